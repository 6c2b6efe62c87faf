# Element partition flow

PE_DESIGN ?= designs/pe.json
PE_BUILD := build/pe
PE_WORK := build/work-pe-flow
PE_STAMPS := $(PE_WORK)/stamps
PE_LOGS := $(PE_BUILD)/logs
PE_UTILIZATION ?= 0.52
# Core held at its size at RTL freeze, the outline that the top is planned around; left empty,
# the core follows from the utilization
PE_CORE_UM ?= 524.16 472.50
PE_PLACE_DENSITY ?= 0.60
PE_CAP_MARGIN ?= 20
PE_SPARE_GROUPS ?= 9
PE_SDC := constraints/pe.sdc

PE_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PE_DESIGN))

# Cell Liberty in every stage from synthesis on: the platform's copy, which sign-off reads
PE_CELL_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
PE_CELL_LIB_SLOW := $(PE_CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
PE_CELL_LIB_TYP := $(PE_CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
PE_CELL_LIB_FAST := $(PE_CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib
PE_TIMING_VIEWS := $(PE_CELL_LIB_SLOW) $(PE_CELL_LIB_TYP) $(PE_CELL_LIB_FAST) \
  $(UCODE_SRAM_LIB_SLOW) $(UCODE_SRAM_LIB_TYP) $(UCODE_SRAM_LIB_FAST)
PE_TIMING_SCRIPTS := flow/pe/corners.tcl flow/common/kit.tcl
export PE_CELL_LIB_SLOW PE_CELL_LIB_TYP PE_CELL_LIB_FAST
PE_KIT_VIEWS := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(PE_CELL_LIB_SLOW) $(UCODE_SRAM_LEF) $(UCODE_SRAM_LIB_SLOW)

export PE_TOP := pe
export PE_REPORT_DIR := $(PE_BUILD)/reports
export PE_SDC PE_UTILIZATION PE_CORE_UM PE_PLACE_DENSITY PE_CAP_MARGIN

STAMP = python3 flow/common/stamp.py $@ $(filter-out FORCE,$^)
OPENROAD = openroad -no_init -exit -threads $(THREADS)
OPENROAD_PYTHON = openroad -python -exit -threads $(THREADS)

# Run one stage with its log and its time
# $(1) stage name, $(2) command
define pe_stage
	@mkdir -p $(PE_LOGS) $(PE_REPORT_DIR)
	@echo "pe: $(1) started"
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(PE_LOGS)/$(1).log; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1) $$seconds s" >> $(PE_REPORT_DIR)/runtime.txt; \
	echo "pe: $(1) finished in $$seconds s"
endef

.PHONY: pe-synth pe-floorplan pe-pdn pe-place pe-views pe-early ci-pe pe-clean

pe-synth: $(PE_BUILD)/1_synth.v
pe-floorplan: $(PE_BUILD)/2_3_pins.odb
pe-pdn: $(PE_BUILD)/3_pdn.odb
pe-place: $(PE_BUILD)/4_place.odb $(PE_REPORT_DIR)/4_place_func.txt $(PE_REPORT_DIR)/4_place_shift.txt \
  $(PE_REPORT_DIR)/4_place.png

# Synthesis
$(PE_STAMPS)/1_synth: $(PE_RTL) flow/pe/synth.tcl flow/pe/abc.script $(PE_CELL_LIB_SLOW) $(UCODE_SRAM_LIB_SLOW) FORCE
	@$(STAMP) --value "rtl $(PE_RTL)"

$(PE_BUILD)/1_synth.v: $(PE_STAMPS)/1_synth
	$(call pe_stage,1_synth,PE_RTL="$(PE_RTL)" PE_SYNTH_NETLIST=$@ PE_ABC_SCRIPT=flow/pe/abc.script PE_ABC_PERIOD_PS=8333 yosys -c flow/pe/synth.tcl)
	@python3 flow/common/cell_count.py $(PE_REPORT_DIR)/1_synth_stat.txt | tee -a $(PE_REPORT_DIR)/1_synth_stat.txt

# Floorplan, scan flops and pins
$(PE_STAMPS)/2_1_floorplan: $(PE_BUILD)/1_synth.v flow/pe/floorplan.py $(PE_KIT_VIEWS) FORCE
	@$(STAMP) --value "utilization $(PE_UTILIZATION) core $(PE_CORE_UM)"

$(PE_BUILD)/2_1_floorplan.odb: $(PE_STAMPS)/2_1_floorplan
	$(call pe_stage,2_1_floorplan,PE_SYNTH_NETLIST=$(PE_BUILD)/1_synth.v PE_OUT_ODB=$@ $(OPENROAD_PYTHON) flow/pe/floorplan.py)

$(PE_STAMPS)/2_2_scan_replace: $(PE_BUILD)/2_1_floorplan.odb flow/pe/scan_replace.tcl flow/common/kit.tcl FORCE
	@$(STAMP)

$(PE_BUILD)/2_2_scan_replace.odb: $(PE_STAMPS)/2_2_scan_replace
	$(call pe_stage,2_2_scan_replace,PE_IN_ODB=$(PE_BUILD)/2_1_floorplan.odb PE_OUT_ODB=$@ $(OPENROAD) flow/pe/scan_replace.tcl)

$(PE_STAMPS)/2_3_pins: $(PE_BUILD)/2_2_scan_replace.odb flow/pe/pins.py FORCE
	@$(STAMP)

$(PE_BUILD)/2_3_pins.odb: $(PE_STAMPS)/2_3_pins
	$(call pe_stage,2_3_pins,PE_IN_ODB=$(PE_BUILD)/2_2_scan_replace.odb PE_OUT_ODB=$@ $(OPENROAD_PYTHON) flow/pe/pins.py)

# Power grid
$(PE_STAMPS)/3_pdn: $(PE_BUILD)/2_3_pins.odb flow/pe/pdn.tcl flow/common/kit.tcl FORCE
	@$(STAMP)

$(PE_BUILD)/3_pdn.odb: $(PE_STAMPS)/3_pdn
	$(call pe_stage,3_pdn,PE_IN_ODB=$(PE_BUILD)/2_3_pins.odb PE_OUT_ODB=$@ $(OPENROAD) flow/pe/pdn.tcl)

# Placement
$(PE_STAMPS)/4_1_global_place: $(PE_BUILD)/3_pdn.odb $(PE_SDC) flow/pe/global_place.tcl $(PE_TIMING_SCRIPTS) $(PE_TIMING_VIEWS) FORCE
	@$(STAMP) --value "density $(PE_PLACE_DENSITY) threads $(THREADS)"

$(PE_BUILD)/4_1_global_place.odb: $(PE_STAMPS)/4_1_global_place
	$(call pe_stage,4_1_global_place,PE_MODE=flow PE_IN_ODB=$(PE_BUILD)/3_pdn.odb PE_OUT_ODB=$@ $(OPENROAD) flow/pe/global_place.tcl)

# Spare cell groups along the data path
$(PE_STAMPS)/4_1_1_spares: $(PE_BUILD)/4_1_global_place.odb flow/common/spares.py FORCE
	@$(STAMP) --value "groups $(PE_SPARE_GROUPS)"

$(PE_BUILD)/4_1_1_spares.odb: $(PE_STAMPS)/4_1_1_spares
	$(call pe_stage,4_1_1_spares,$(OPENROAD_PYTHON) flow/common/spares.py --level pe --groups $(PE_SPARE_GROUPS) --report $(PE_REPORT_DIR)/4_1_1_spares.txt $(PE_BUILD)/4_1_global_place.odb $@)

$(PE_STAMPS)/4_2_scan_stitch: $(PE_BUILD)/4_1_1_spares.odb flow/pe/scan_stitch.py FORCE
	@$(STAMP)

$(PE_BUILD)/4_2_scan_stitch.odb: $(PE_STAMPS)/4_2_scan_stitch
	$(call pe_stage,4_2_scan_stitch,PE_IN_ODB=$(PE_BUILD)/4_1_1_spares.odb PE_OUT_ODB=$@ $(OPENROAD_PYTHON) flow/pe/scan_stitch.py)

$(PE_STAMPS)/4_3_detail_place: $(PE_BUILD)/4_2_scan_stitch.odb $(PE_SDC) flow/pe/detail_place.tcl $(PE_TIMING_SCRIPTS) $(PE_TIMING_VIEWS) FORCE
	@$(STAMP) --value "cap margin $(PE_CAP_MARGIN) threads $(THREADS)"

$(PE_BUILD)/4_place.odb: $(PE_STAMPS)/4_3_detail_place
	$(call pe_stage,4_3_detail_place,PE_MODE=flow PE_IN_ODB=$(PE_BUILD)/4_2_scan_stitch.odb PE_OUT_ODB=$@ PE_OUT_DEF=$(PE_WORK)/4_place.def $(OPENROAD) flow/pe/detail_place.tcl)

$(PE_STAMPS)/4_place_%: $(PE_BUILD)/4_place.odb $(PE_SDC) flow/pe/timing_report.tcl $(PE_TIMING_SCRIPTS) $(PE_TIMING_VIEWS) FORCE
	@$(STAMP)

$(PE_REPORT_DIR)/4_place_%.txt: $(PE_STAMPS)/4_place_%
	$(call pe_stage,4_place_$*,PE_MODE=$* PE_REPORT_NAME=4_place_$* PE_IN_ODB=$(PE_BUILD)/4_place.odb $(OPENROAD) flow/pe/timing_report.tcl)

$(PE_STAMPS)/4_place_picture: $(PE_BUILD)/4_place.odb flow/pe/picture.py FORCE
	@$(STAMP)

$(PE_REPORT_DIR)/4_place.png: $(PE_STAMPS)/4_place_picture
	$(call pe_stage,4_place_picture,PE_IN_DEF=$(PE_WORK)/4_place.def PE_OUT_PNG=$@ python3 flow/pe/picture.py)

.PRECIOUS: $(PE_STAMPS)/4_place_%

pe-clean:
	rm -rf $(PE_BUILD) $(PE_WORK)/stamps build/work-pe-be/stamps

# Back end: clock tree, routing, fill, GDS and views
PE_BE_STAMPS := build/work-pe-be/stamps
PE_SETUP_MARGIN ?= 0.05
PE_HOLD_MARGIN ?= 0.05
PE_FINAL_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(PE_REPORT_DIR)/6_final_$(mode)_$(corner).txt))
export PE_SETUP_MARGIN PE_HOLD_MARGIN

.PHONY: pe-cts pe-route pe-gds signoff-pe

pe-cts: $(PE_BUILD)/5_cts.odb
pe-route: $(PE_BUILD)/6_final.odb $(PE_FINAL_REPORTS) $(PE_REPORT_DIR)/6_final.png
pe-gds: $(PE_BUILD)/6_final.gds

# Clock tree, then timing repair at the slow and fast corners in a fresh session
$(PE_BE_STAMPS)/5_1_cts: $(PE_BUILD)/4_place.odb $(PE_SDC) flow/pe/cts.tcl $(PE_TIMING_SCRIPTS) $(PE_TIMING_VIEWS) FORCE
	@$(STAMP) --value "margins $(PE_SETUP_MARGIN) threads $(THREADS)"

$(PE_BUILD)/5_1_cts.odb: $(PE_BE_STAMPS)/5_1_cts
	$(call pe_stage,5_1_cts,PE_MODE=flow PE_IN_ODB=$(PE_BUILD)/4_place.odb PE_OUT_ODB=$@ $(OPENROAD) flow/pe/cts.tcl)

$(PE_BE_STAMPS)/5_2_cts_repair: $(PE_BUILD)/5_1_cts.odb $(PE_SDC) flow/pe/cts_repair.tcl $(PE_TIMING_SCRIPTS) $(PE_TIMING_VIEWS) FORCE
	@$(STAMP) --value "margins $(PE_SETUP_MARGIN) $(PE_HOLD_MARGIN) threads $(THREADS)"

$(PE_BUILD)/5_cts.odb: $(PE_BE_STAMPS)/5_2_cts_repair
	$(call pe_stage,5_2_cts_repair,PE_MODE=flow PE_IN_ODB=$(PE_BUILD)/5_1_cts.odb PE_OUT_ODB=$@ $(OPENROAD) flow/pe/cts_repair.tcl)

# Boundary antenna diodes
$(PE_BE_STAMPS)/6_1_diodes: $(PE_BUILD)/5_cts.odb flow/pe/diodes.py FORCE
	@$(STAMP)

$(PE_BUILD)/6_1_diodes.odb: $(PE_BE_STAMPS)/6_1_diodes
	$(call pe_stage,6_1_diodes,PE_IN_ODB=$(PE_BUILD)/5_cts.odb PE_OUT_ODB=$@ $(OPENROAD_PYTHON) flow/pe/diodes.py)

# Global routing, repair and antennas
$(PE_BE_STAMPS)/6_2_global_route: $(PE_BUILD)/6_1_diodes.odb $(PE_SDC) flow/pe/global_route.tcl $(PE_TIMING_SCRIPTS) $(PE_TIMING_VIEWS) FORCE
	@$(STAMP) --value "margins $(PE_SETUP_MARGIN) $(PE_HOLD_MARGIN) cap margin $(PE_CAP_MARGIN) threads $(THREADS)"

$(PE_BUILD)/6_2_global_route.odb: $(PE_BE_STAMPS)/6_2_global_route
	$(call pe_stage,6_2_global_route,PE_MODE=flow PE_IN_ODB=$(PE_BUILD)/6_1_diodes.odb PE_OUT_ODB=$@ $(OPENROAD) flow/pe/global_route.tcl)

# Detailed routing
$(PE_BE_STAMPS)/6_3_detail_route: $(PE_BUILD)/6_2_global_route.odb flow/pe/detail_route.tcl flow/common/kit.tcl \
  flow/common/decap.tcl FORCE
	@$(STAMP) --value "threads $(THREADS)"

$(PE_BUILD)/6_3_detail_route.odb: $(PE_BE_STAMPS)/6_3_detail_route
	$(call pe_stage,6_3_detail_route,PE_IN_ODB=$(PE_BUILD)/6_2_global_route.odb PE_OUT_ODB=$@ $(OPENROAD) flow/pe/detail_route.tcl)

# Fill and the final database, with its cells counted by kind
$(PE_BE_STAMPS)/6_4_fill: $(PE_BUILD)/6_3_detail_route.odb flow/pe/fill.tcl flow/common/kit.tcl flow/common/decap.tcl \
  flow/common/cell_count.py FORCE
	@$(STAMP)

$(PE_BUILD)/6_final.odb $(PE_BUILD)/6_final.def &: $(PE_BE_STAMPS)/6_4_fill
	$(call pe_stage,6_4_fill,PE_IN_ODB=$(PE_BUILD)/6_3_detail_route.odb PE_OUT_ODB=$(PE_BUILD)/6_final.odb PE_OUT_DEF=$(PE_BUILD)/6_final.def $(OPENROAD) flow/pe/fill.tcl)
	$(OPENROAD_PYTHON) flow/common/cell_count.py --odb --liberty $(PE_CELL_LIB_TYP) --report $(PE_REPORT_DIR)/6_4_fill.txt \
	  $(PE_BUILD)/6_final.odb

# Routed timing, one session for each mode and corner
$(PE_BE_STAMPS)/6_final_%: $(PE_BUILD)/6_final.odb $(PE_SDC) flow/pe/final_report.tcl $(PE_TIMING_SCRIPTS) $(PE_TIMING_VIEWS) FORCE
	@$(STAMP)

$(PE_REPORT_DIR)/6_final_%.txt: $(PE_BE_STAMPS)/6_final_%
	$(call pe_stage,6_final_$*,PE_MODE=$(firstword $(subst _, ,$*)) PE_CORNER=$(lastword $(subst _, ,$*)) PE_REPORT_NAME=6_final_$* PE_IN_ODB=$(PE_BUILD)/6_final.odb PE_OUT_SPEF=$(PE_WORK)/6_final_$*.spef $(OPENROAD) flow/pe/final_report.tcl)

.PRECIOUS: $(PE_BE_STAMPS)/6_final_%

$(PE_BE_STAMPS)/6_final_picture: $(PE_BUILD)/6_final.def flow/pe/picture.py FORCE
	@$(STAMP)

$(PE_REPORT_DIR)/6_final.png: $(PE_BE_STAMPS)/6_final_picture
	$(call pe_stage,6_final_picture,PE_IN_DEF=$(PE_BUILD)/6_final.def PE_OUT_PNG=$@ PE_PICTURE_ROUTED=1 python3 flow/pe/picture.py)

# GDS from the routed DEF and the kit's layouts
$(PE_BE_STAMPS)/7_gds: $(PE_BUILD)/6_final.def flow/pe/gds.py FORCE
	@$(STAMP)

$(PE_BUILD)/6_final.gds: $(PE_BE_STAMPS)/7_gds
	$(call pe_stage,7_gds,PE_IN_DEF=$(PE_BUILD)/6_final.def PE_OUT_GDS=$@ python3 flow/pe/gds.py)

# Views of the routed element for the top, one session for each corner
PE_VIEWS := $(PE_BUILD)/views
PE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PE_VIEW_LIBS := $(foreach corner,$(PE_CORNERS),$(PE_VIEWS)/pe_$(corner).lib $(PE_VIEWS)/pe_$(corner)_clock.txt)

pe-views: $(PE_VIEWS)/pe.lef $(PE_VIEWS)/pe.v $(PE_VIEW_LIBS)

$(PE_BE_STAMPS)/views: $(PE_BUILD)/6_final.odb $(PE_SDC) flow/pe/views.tcl flow/pe/abstract.tcl $(PE_TIMING_SCRIPTS) $(PE_TIMING_VIEWS) FORCE
	@$(STAMP)

$(PE_VIEWS)/pe.lef $(PE_VIEWS)/pe.v &: $(PE_BE_STAMPS)/views
	@mkdir -p $(PE_VIEWS)
	$(call pe_stage,8_abstract,PE_IN_ODB=$(PE_BUILD)/6_final.odb PE_OUT_LEF=$(PE_VIEWS)/pe.lef PE_OUT_NETLIST=$(PE_VIEWS)/pe.v $(OPENROAD) flow/pe/abstract.tcl)

$(PE_VIEWS)/pe_%.lib $(PE_VIEWS)/pe_%_clock.txt: $(PE_BE_STAMPS)/views
	@mkdir -p $(PE_VIEWS)
	$(call pe_stage,8_view_$*,PE_IN_ODB=$(PE_BUILD)/6_final.odb PE_CORNER=$(firstword $(subst _, ,$*)) PE_CORNER_NAME=$* PE_OUT_LIB=$(PE_VIEWS)/pe_$*.lib PE_OUT_CLOCK=$(PE_VIEWS)/pe_$*_clock.txt PE_OUT_SPEF=$(PE_WORK)/view_$*.spef $(OPENROAD) flow/pe/views.tcl)

# Whole sign-off of the routed element
signoff-pe: $(PE_BUILD)/6_final.gds pe-route pe-views
	signoff run signoff/pe.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/pe

# CI: the flow through global placement and scan stitching, then the constraint, layout and early checks
# OpenSTA only warns about a query that matches nothing, so the log is searched for it.
ci-pe: $(PE_BUILD)/4_2_scan_stitch.odb
	@mkdir -p $(PE_LOGS)
	@for mode in func shift; do \
	  PE_MODE=$$mode PE_IN_ODB=$< $(OPENROAD) flow/pe/ci_constraints.tcl 2>&1 | tee $(PE_LOGS)/ci_$$mode.log; \
	  if grep -E '\[WARNING STA-[0-9]+\] .* not found' $(PE_LOGS)/ci_$$mode.log; then \
	    echo "ci: FAIL the constraints of mode $$mode name objects that do not exist"; exit 1; \
	  fi; \
	done
	PE_IN_ODB=$< $(OPENROAD_PYTHON) flow/pe/ci_layout.py 2>&1 | tee $(PE_LOGS)/ci_layout.log
	signoff run signoff/pe.toml --early $< --out $(PE_WORK)/early-ci
	@echo "ci: pe passed"

# Early sign-off of the placed element
pe-early: $(PE_BUILD)/4_place.odb
	signoff run signoff/pe.toml --early $< --out $(PE_WORK)/early

CI_TARGETS += ci-pe
