# Hand-off views

HANDOFF_OUT ?= build/handoff
HANDOFF_WORK ?= build/work-handoff
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_PE_BUILD ?= $(PE_BUILD)
HANDOFF_TOP_BUILD ?= $(TOP_BUILD)
HANDOFF_PE := $(HANDOFF_OUT)/pe
HANDOFF_TOP := $(HANDOFF_OUT)/rodingite
HANDOFF_AFE := $(HANDOFF_OUT)/cis_afe
HANDOFF_CORNERS := $(PE_CORNERS)
HANDOFF_SLOW := $(filter slow_%,$(HANDOFF_CORNERS))
HANDOFF_MODES := func shift
KIT_RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export KIT_RCX_RULES

# Short corner name (slow, typ, fast), as the flows' files and variables use it
corner_key = $(firstword $(subst _, ,$(1)))

# Liberty of each corner
# The chip flow times at the slow and fast corners alone, so the typical set is named here
# from the same sources: the platform's cells, the kit's pads and line buffers, the AFE's
# view and the element's.
HANDOFF_TOP_LIBS_slow := $(TOP_LIBS_SLOW)
HANDOFF_TOP_LIBS_typ := $(TOP_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(KIT_SRAM_DIR)/lib/$(LB_SRAM)_typ_1p20V_25C.lib \
  views/cis_afe/cis_afe_typ.lib \
  $(TOP_PE_VIEWS)/pe_typ_1p20V_25C.lib
HANDOFF_TOP_LIBS_fast := $(TOP_LIBS_FAST)
HANDOFF_PE_LIBS_slow := $(PE_CELL_LIB_SLOW) $(UCODE_SRAM_LIB_SLOW)

# Inputs from the finished flows
# They are named by absolute path, so that make takes them as they stand and never starts a
# flow for them.
HANDOFF_PE_ODB := $(abspath $(HANDOFF_PE_BUILD)/6_final.odb)
HANDOFF_PE_GDS := $(abspath $(HANDOFF_PE_BUILD)/6_final.gds)
HANDOFF_PE_VIEWS := $(abspath $(TOP_PE_VIEWS))
HANDOFF_TOP_ODB := $(abspath $(HANDOFF_TOP_BUILD)/6_final.odb)
HANDOFF_TOP_GDS := $(abspath $(HANDOFF_TOP_BUILD)/rodingite.gds)
HANDOFF_AFE_VIEWS := $(abspath views/cis_afe)
HANDOFF_AFE_FILES := cis_afe.lef cis_afe_slow.lib cis_afe_typ.lib cis_afe_fast.lib cis_afe_model.sv
HANDOFF_TOP_LIBS := $(abspath $(foreach corner,slow typ fast,$(HANDOFF_TOP_LIBS_$(corner))))

HANDOFF_INPUTS := $(sort $(HANDOFF_PE_ODB) $(HANDOFF_PE_GDS) $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_GDS) \
  $(HANDOFF_PE_VIEWS)/pe.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PE_VIEWS)/pe_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(abspath $(HANDOFF_TOP_BUILD)/6_final_$(call corner_key,$(corner)).spef)) \
  $(addprefix $(HANDOFF_AFE_VIEWS)/,$(HANDOFF_AFE_FILES)) \
  $(HANDOFF_TOP_LIBS) $(abspath $(HANDOFF_PE_LIBS_slow)) $(KIT_RCX_RULES))

# Check the inputs before any work
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
HANDOFF_MISSING := $(filter-out $(wildcard $(HANDOFF_INPUTS)),$(HANDOFF_INPUTS))
ifneq ($(HANDOFF_MISSING),)
$(foreach file,$(HANDOFF_MISSING),$(info handoff: missing $(file)))
$(error handoff: $(words $(HANDOFF_MISSING)) inputs are missing, so the levels must be built first (make signoff))
endif
endif

$(HANDOFF_INPUTS):
	@echo "handoff: $@ is missing, so the levels must be built first (make signoff)"
	@exit 1

# Views written into the hand-off folder
HANDOFF_FILES := $(addprefix $(HANDOFF_PE)/,pe.gds pe.lef pe.v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PE)/pe_$(corner).lib $(HANDOFF_PE)/pe_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_PE)/pe_$(mode).sdc) \
  $(addprefix $(HANDOFF_TOP)/,rodingite.gds rodingite.lef rodingite.v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/rodingite_$(corner).lib $(HANDOFF_TOP)/rodingite_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/rodingite_$(mode).sdc) \
  $(addprefix $(HANDOFF_AFE)/,$(HANDOFF_AFE_FILES))

# Copy one file under a temporary name and move it in place
define handoff_copy
	@mkdir -p $(@D)
	@echo "handoff: copying $< to $@"
	@cp $< $@.partial && mv $@.partial $@
endef

# Run one OpenROAD session with its log, and print its progress lines
# $(1) log name, $(2) environment and script
define handoff_run
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo "handoff: $(1) started"
	@if ! $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1; then \
	  tail -n 20 $(HANDOFF_LOGS)/$(1).log; \
	  echo "handoff: $(1) failed, see $(HANDOFF_LOGS)/$(1).log"; \
	  exit 1; \
	fi; \
	grep '^handoff:' $(HANDOFF_LOGS)/$(1).log || true
endef

.PHONY: handoff

handoff: $(HANDOFF_OUT)/manifest.csv
	@echo "handoff: $(words $(HANDOFF_FILES)) views in $(HANDOFF_OUT)"

# Element layout, and the abstract and Liberty that the chip was built on
$(HANDOFF_PE)/pe.gds: $(HANDOFF_PE_GDS)
	$(handoff_copy)

$(HANDOFF_PE)/pe.lef: $(HANDOFF_PE_VIEWS)/pe.lef
	$(handoff_copy)

$(HANDOFF_PE)/pe_%.lib: $(HANDOFF_PE_VIEWS)/pe_%.lib
	$(handoff_copy)

# Element netlist
$(HANDOFF_PE)/pe.v: $(HANDOFF_PE_ODB) flow/handoff/netlist.tcl
	$(call handoff_run,pe_netlist,HANDOFF_IN_ODB=$< HANDOFF_OUT_NETLIST=$@ $(OPENROAD) flow/handoff/netlist.tcl)

# Element parasitics, one session for each corner
$(HANDOFF_PE)/pe_%.spef: $(HANDOFF_PE_ODB) $(KIT_RCX_RULES) flow/handoff/extract.tcl flow/pe/corners.tcl flow/top/top.tcl
	$(call handoff_run,pe_spef_$*,HANDOFF_CORNER=$(call corner_key,$*) HANDOFF_IN_ODB=$< HANDOFF_OUT_SPEF=$@ $(OPENROAD) flow/handoff/extract.tcl)

# Element constraints of each mode, read at the slow corner
$(HANDOFF_PE)/pe_%.sdc: $(HANDOFF_PE_ODB) $(HANDOFF_PE)/pe_$(HANDOFF_SLOW).spef $(PE_SDC) $(abspath $(HANDOFF_PE_LIBS_slow)) \
  flow/handoff/sdc.tcl
	$(call handoff_run,pe_sdc_$*,PE_MODE=$* HANDOFF_SDC=$(PE_SDC) HANDOFF_LIBS="$(HANDOFF_PE_LIBS_slow)" HANDOFF_IN_ODB=$(HANDOFF_PE_ODB) HANDOFF_IN_SPEF=$(HANDOFF_PE)/pe_$(HANDOFF_SLOW).spef HANDOFF_OUT_SDC=$@ $(OPENROAD) flow/handoff/sdc.tcl)

# Chip layout with seal ring and fill
$(HANDOFF_TOP)/rodingite.gds: $(HANDOFF_TOP_GDS)
	$(handoff_copy)

# Chip abstract and netlist
$(HANDOFF_TOP)/rodingite.lef: $(HANDOFF_TOP_ODB) flow/handoff/abstract.tcl
	$(call handoff_run,rodingite_abstract,HANDOFF_IN_ODB=$< HANDOFF_OUT_LEF=$@ $(OPENROAD) flow/handoff/abstract.tcl)

$(HANDOFF_TOP)/rodingite.v: $(HANDOFF_TOP_ODB) flow/handoff/netlist.tcl
	$(call handoff_run,rodingite_netlist,HANDOFF_IN_ODB=$< HANDOFF_OUT_NETLIST=$@ $(OPENROAD) flow/handoff/netlist.tcl)

# Chip parasitics from the flow's extraction at each corner
# $(1) corner, $(2) its short name
define handoff_top_spef
$(HANDOFF_TOP)/rodingite_$(1).spef: $(abspath $(HANDOFF_TOP_BUILD)/6_final_$(2).spef)
	$$(handoff_copy)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_spef,$(corner),$(call corner_key,$(corner)))))

# Chip timing model, one session for each corner
# Each corner gets a session of its own, because with several corners loaded the timer gives
# the fast model the slow delays.
$(HANDOFF_TOP)/rodingite_%.lib: $(HANDOFF_TOP_ODB) $(HANDOFF_TOP)/rodingite_%.spef $(HANDOFF_TOP_LIBS) $(TOP_SDC) \
  flow/handoff/timing_model.tcl
	$(call handoff_run,rodingite_lib_$*,HANDOFF_CORNER_NAME=$* HANDOFF_LIBS="$(HANDOFF_TOP_LIBS_$(call corner_key,$*))" HANDOFF_IN_ODB=$(HANDOFF_TOP_ODB) HANDOFF_IN_SPEF=$(HANDOFF_TOP)/rodingite_$*.spef HANDOFF_OUT_LIB=$@ $(OPENROAD) flow/handoff/timing_model.tcl)

# Chip constraints of each mode, read at the slow corner
$(HANDOFF_TOP)/rodingite_%.sdc: $(HANDOFF_TOP_ODB) $(HANDOFF_TOP)/rodingite_$(HANDOFF_SLOW).spef $(TOP_SDC) \
  $(abspath $(HANDOFF_TOP_LIBS_slow)) flow/handoff/sdc.tcl
	$(call handoff_run,rodingite_sdc_$*,RODINGITE_MODE=$* HANDOFF_SDC=$(TOP_SDC) HANDOFF_LIBS="$(HANDOFF_TOP_LIBS_slow)" HANDOFF_IN_ODB=$(HANDOFF_TOP_ODB) HANDOFF_IN_SPEF=$(HANDOFF_TOP)/rodingite_$(HANDOFF_SLOW).spef HANDOFF_OUT_SDC=$@ $(OPENROAD) flow/handoff/sdc.tcl)

# AFE views as written
$(HANDOFF_AFE)/%: $(HANDOFF_AFE_VIEWS)/%
	$(handoff_copy)

# Manifest of every view with its source and the checkout's commit
$(HANDOFF_OUT)/manifest.csv: $(HANDOFF_FILES) flow/handoff/manifest.py FORCE
	@echo "handoff: writing the manifest"
	@HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_PE_BUILD=$(HANDOFF_PE_BUILD) HANDOFF_TOP_BUILD=$(HANDOFF_TOP_BUILD) \
	  TOP_PE_VIEWS=$(TOP_PE_VIEWS) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" python3 flow/handoff/manifest.py
