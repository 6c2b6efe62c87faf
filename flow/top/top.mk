# Top flow

TOP_DESIGN ?= design.json
TOP_BUILD := build/rodingite
TOP_WORK := build/work-top-be
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_LOGS := $(TOP_BUILD)/logs
TOP_UTILIZATION ?= 0.52
TOP_SPARE_GROUPS ?= 15
TOP_SDC := constraints/rodingite.sdc
TOP_SIGNOFF_OUT := build/signoff/rodingite

TOP_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN))

# Kit views beyond the common ones
KIT_IO_LEF := $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef
KIT_IO_LIB_SLOW := $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
KIT_IO_LIB_FAST := $(KIT_REF)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
LB_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
LB_SRAM_LEF := $(KIT_SRAM_DIR)/lef/$(LB_SRAM).lef

LB_SRAM_LIB_SLOW := $(KIT_SRAM_DIR)/lib/$(LB_SRAM)_slow_1p08V_125C.lib
LB_SRAM_LIB_FAST := $(KIT_SRAM_DIR)/lib/$(LB_SRAM)_fast_1p32V_m55C.lib

# Cell Liberty from the platform's copy, which sign-off reads
# The kit's own copy is a later revision whose delays differ slightly. The line buffers keep the
# kit's view, because the platform's copy gives A_DOUT a limit of 6.4e-14 pF where it means 64 fF.
TOP_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
TOP_CELL_LIB_SLOW := $(TOP_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
TOP_CELL_LIB_FAST := $(TOP_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib
TOP_CELL_LIB_TYP := $(TOP_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
AFE_LEF := views/cis_afe/cis_afe.lef
AFE_LIB_SLOW := views/cis_afe/cis_afe_slow.lib
AFE_LIB_FAST := views/cis_afe/cis_afe_fast.lib
# Bond pad of the flow's platform, with its passivation opening
BOND_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
BOND_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds
KIT_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_io/gds/sg13g2_io.gds \
  $(KIT_SRAM_DIR)/gds/$(LB_SRAM).gds $(BOND_GDS)

# Element views: the element flow's once they exist, else the planned outline
# The views are read by content, so a rewrite of them by the element flow reruns the top from
# the floorplan on.
TOP_PE_VIEWS ?= build/pe/views
ifeq ($(words $(wildcard $(TOP_PE_VIEWS)/pe.lef $(TOP_PE_VIEWS)/pe_slow_1p08V_125C.lib $(TOP_PE_VIEWS)/pe_fast_1p32V_m40C.lib)),3)
TOP_PE_LEF := $(TOP_PE_VIEWS)/pe.lef
TOP_PE_LIB_SLOW := $(TOP_PE_VIEWS)/pe_slow_1p08V_125C.lib
TOP_PE_LIB_FAST := $(TOP_PE_VIEWS)/pe_fast_1p32V_m40C.lib
TOP_PE_CLOCK := $(TOP_PE_VIEWS)/pe_slow_1p08V_125C_clock.txt
else
TOP_PE_LEF := $(TOP_WORK)/pe_outline/pe.lef
TOP_PE_LIB_SLOW := $(TOP_WORK)/pe_outline/pe_slow.lib
TOP_PE_LIB_FAST := $(TOP_WORK)/pe_outline/pe_fast.lib
endif

# Element layout and chain length, from the element flow
TOP_PE_GDS ?= $(wildcard build/pe/6_final.gds)
TOP_PE_NETLIST ?= $(firstword $(wildcard $(TOP_PE_VIEWS)/pe.v) build/pe/1_synth.v)

TOP_LEFS := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_IO_LEF) $(LB_SRAM_LEF) $(AFE_LEF) $(TOP_PE_LEF) $(BOND_LEF)
TOP_LIBS_SLOW := $(TOP_CELL_LIB_SLOW) $(KIT_IO_LIB_SLOW) $(LB_SRAM_LIB_SLOW) $(AFE_LIB_SLOW) $(TOP_PE_LIB_SLOW)
TOP_LIBS_FAST := $(TOP_CELL_LIB_FAST) $(KIT_IO_LIB_FAST) $(LB_SRAM_LIB_FAST) $(AFE_LIB_FAST) $(TOP_PE_LIB_FAST)

export TOP_REPORT_DIR := $(TOP_BUILD)/reports
export TOP_SDC TOP_UTILIZATION TOP_CELL_LIB_SLOW KIT_IO_LIB_SLOW LB_SRAM_LIB_SLOW AFE_LIB_SLOW
export TOP_LEFS TOP_LIBS_SLOW TOP_LIBS_FAST TOP_PE_LIB_SLOW TOP_PE_CLOCK LB_SRAM

STAMP ?= python3 flow/common/stamp.py $@ $(filter-out FORCE,$^)
# The top runs on eight threads and the element on THREADS, each pinned, since a stage repeats
# exactly only at a fixed thread count and both stamp it
TOP_THREADS ?= 8
TOP_OPENROAD = openroad -no_init -exit -threads $(TOP_THREADS)
TOP_OPENROAD_PYTHON = openroad -python -exit -threads $(TOP_THREADS)

# Run one stage with its log and its time
# $(1) stage name, $(2) command
define top_stage
	@mkdir -p $(TOP_LOGS) $(TOP_REPORT_DIR)
	@echo "top: $(1) started"
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(TOP_LOGS)/$(1).log; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1) $$seconds s" >> $(TOP_REPORT_DIR)/runtime.txt; \
	echo "top: $(1) finished in $$seconds s"
endef

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-route top-gds top-check top-early ci-top \
  ci-floorplan-pe signoff-top top-clean

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_2_scan_replace.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/4_place.odb $(TOP_REPORT_DIR)/4_place.png
top-cts: $(TOP_BUILD)/5_cts.odb

# Planned element outline
$(TOP_STAMPS)/pe_outline: flow/top/pe_outline.py FORCE
	@$(STAMP)

$(TOP_WORK)/pe_outline/pe.lef $(TOP_WORK)/pe_outline/pe_slow.lib $(TOP_WORK)/pe_outline/pe_fast.lib &: $(TOP_STAMPS)/pe_outline
	python3 flow/top/pe_outline.py $(TOP_WORK)/pe_outline

# Synthesis
$(TOP_STAMPS)/1_synth: $(TOP_RTL) flow/top/synth.tcl $(TOP_CELL_LIB_SLOW) $(KIT_IO_LIB_SLOW) $(LB_SRAM_LIB_SLOW) \
  $(UCODE_SRAM_LIB_SLOW) FORCE
	@$(STAMP) --value "rtl $(TOP_RTL)"

$(TOP_BUILD)/1_synth.v: $(TOP_STAMPS)/1_synth
	$(call top_stage,1_synth,TOP_RTL="$(TOP_RTL)" TOP_SYNTH_NETLIST=$@ TOP_ABC_PERIOD_PS=8333 yosys -c flow/top/synth.tcl)

# Floorplan, pads and macros
$(TOP_STAMPS)/2_1_floorplan: $(TOP_BUILD)/1_synth.v flow/top/floorplan.py flow/top/pad_order.py $(TOP_LEFS) FORCE
	@$(STAMP) --value "utilization $(TOP_UTILIZATION)"

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_STAMPS)/2_1_floorplan
	$(call top_stage,2_1_floorplan,TOP_SYNTH_NETLIST=$(TOP_BUILD)/1_synth.v TOP_FLOORPLAN_ODB=$@ $(TOP_OPENROAD_PYTHON) flow/top/floorplan.py)

# Scan flops, ahead of the grid
$(TOP_STAMPS)/2_2_scan_replace: $(TOP_BUILD)/2_1_floorplan.odb flow/top/scan_replace.tcl flow/top/top.tcl \
  $(TOP_LIBS_SLOW) FORCE
	@$(STAMP)

$(TOP_BUILD)/2_2_scan_replace.odb: $(TOP_STAMPS)/2_2_scan_replace
	$(call top_stage,2_2_scan_replace,TOP_IN_ODB=$(TOP_BUILD)/2_1_floorplan.odb TOP_OUT_ODB=$@ $(TOP_OPENROAD) flow/top/scan_replace.tcl)

# Power grid
$(TOP_STAMPS)/3_pdn: $(TOP_BUILD)/2_2_scan_replace.odb flow/top/pdn.tcl FORCE
	@$(STAMP)

$(TOP_BUILD)/3_pdn.odb: $(TOP_STAMPS)/3_pdn
	$(call top_stage,3_pdn,TOP_FLOORPLAN_ODB=$(TOP_BUILD)/2_2_scan_replace.odb TOP_PDN_ODB=$@ $(TOP_OPENROAD) flow/top/pdn.tcl)

# Global placement, scan stitching by location, then repair and legalization
$(TOP_STAMPS)/4_1_global_place: $(TOP_BUILD)/3_pdn.odb $(TOP_SDC) flow/top/global_place.tcl flow/top/top.tcl \
  $(TOP_LIBS_SLOW) FORCE
	@$(STAMP) --value "threads $(TOP_THREADS)"

$(TOP_BUILD)/4_1_global_place.odb: $(TOP_STAMPS)/4_1_global_place
	$(call top_stage,4_1_global_place,TOP_IN_ODB=$(TOP_BUILD)/3_pdn.odb TOP_OUT_ODB=$@ $(TOP_OPENROAD) flow/top/global_place.tcl)

# Spare cell groups by the logic regions, then the revision's tie cells by their readers
$(TOP_STAMPS)/4_1_1_spares: $(TOP_BUILD)/4_1_global_place.odb flow/common/spares.py FORCE
	@$(STAMP) --value "groups $(TOP_SPARE_GROUPS)"

$(TOP_BUILD)/4_1_1_spares.odb: $(TOP_STAMPS)/4_1_1_spares
	$(call top_stage,4_1_1_spares,$(TOP_OPENROAD_PYTHON) flow/common/spares.py --level top --groups $(TOP_SPARE_GROUPS) --report $(TOP_REPORT_DIR)/4_1_1_spares.txt $(TOP_BUILD)/4_1_global_place.odb $@)

$(TOP_STAMPS)/4_1_2_revision: $(TOP_BUILD)/4_1_1_spares.odb flow/top/revision.py FORCE
	@$(STAMP)

$(TOP_BUILD)/4_1_2_revision.odb: $(TOP_STAMPS)/4_1_2_revision
	$(call top_stage,4_1_2_revision,TOP_IN_ODB=$(TOP_BUILD)/4_1_1_spares.odb TOP_OUT_ODB=$@ $(TOP_OPENROAD_PYTHON) flow/top/revision.py)

$(TOP_STAMPS)/4_2_scan_stitch: $(TOP_BUILD)/4_1_2_revision.odb flow/top/scan_stitch.py $(wildcard $(TOP_PE_NETLIST)) FORCE
	@$(STAMP)

$(TOP_BUILD)/4_2_scan_stitch.odb: $(TOP_STAMPS)/4_2_scan_stitch
	$(call top_stage,4_2_scan_stitch,TOP_PE_NETLIST=$(TOP_PE_NETLIST) TOP_IN_ODB=$(TOP_BUILD)/4_1_2_revision.odb TOP_OUT_ODB=$@ $(TOP_OPENROAD_PYTHON) flow/top/scan_stitch.py)

$(TOP_STAMPS)/4_3_detail_place: $(TOP_BUILD)/4_2_scan_stitch.odb $(TOP_SDC) flow/top/detail_place.tcl flow/top/top.tcl \
  $(TOP_LIBS_SLOW) FORCE
	@$(STAMP) --value "threads $(TOP_THREADS)"

$(TOP_BUILD)/4_place.odb: $(TOP_STAMPS)/4_3_detail_place
	$(call top_stage,4_3_detail_place,TOP_IN_ODB=$(TOP_BUILD)/4_2_scan_stitch.odb TOP_OUT_ODB=$@ TOP_OUT_DEF=$(TOP_WORK)/4_place.def $(TOP_OPENROAD) flow/top/detail_place.tcl)

$(TOP_STAMPS)/4_place_picture: $(TOP_BUILD)/4_place.odb flow/top/picture.py FORCE
	@$(STAMP)

$(TOP_REPORT_DIR)/4_place.png: $(TOP_STAMPS)/4_place_picture
	$(call top_stage,4_place_picture,TOP_PLACE_DEF=$(TOP_WORK)/4_place.def TOP_PICTURE=$@ python3 flow/top/picture.py)

# Clock trunk by script, the tree below its tap, then repair in both modes
$(TOP_STAMPS)/5_1_clock_trunk: $(TOP_BUILD)/4_place.odb flow/top/clock_trunk.py FORCE
	@$(STAMP)

$(TOP_BUILD)/5_1_clock_trunk.odb: $(TOP_STAMPS)/5_1_clock_trunk
	$(call top_stage,5_1_clock_trunk,TOP_IN_ODB=$(TOP_BUILD)/4_place.odb TOP_OUT_ODB=$@ $(TOP_OPENROAD_PYTHON) flow/top/clock_trunk.py)

$(TOP_STAMPS)/5_2_cts: $(TOP_BUILD)/5_1_clock_trunk.odb $(TOP_SDC) flow/top/cts.tcl flow/top/top.tcl \
  $(TOP_LIBS_SLOW) $(TOP_LIBS_FAST) $(TOP_PE_CLOCK) FORCE
	@$(STAMP) --value "threads $(TOP_THREADS)"

$(TOP_BUILD)/5_2_cts.odb: $(TOP_STAMPS)/5_2_cts
	$(call top_stage,5_2_cts,TOP_IN_ODB=$(TOP_BUILD)/5_1_clock_trunk.odb TOP_OUT_ODB=$@ $(TOP_OPENROAD) flow/top/cts.tcl)

# Repair sessions of one mode at one corner: setup at the slow corner, hold at the fast one,
# and shift hold at the slow one too, where the elements' own trees are at their longest
# $(1) stage, $(2) input, $(3) output, $(4) mode, $(5) corner, $(6) setup or hold
define top_repair
$(TOP_STAMPS)/$(1): $(2) $(TOP_SDC) flow/top/repair.tcl flow/top/top.tcl $(TOP_LIBS_SLOW) $(TOP_LIBS_FAST) FORCE
	@$$(STAMP) --value "threads $(TOP_THREADS)"

$(3): $(TOP_STAMPS)/$(1)
	$$(call top_stage,$(1),TOP_STAGE=$(1) TOP_MODE=$(4) TOP_CORNER=$(5) TOP_REPAIR=$(6) TOP_IN_ODB=$(2) TOP_OUT_ODB=$(3) $(TOP_OPENROAD) flow/top/repair.tcl)
endef

$(eval $(call top_repair,5_3_setup_shift,$(TOP_BUILD)/5_2_cts.odb,$(TOP_BUILD)/5_3_setup_shift.odb,shift,slow,setup))
$(eval $(call top_repair,5_4_hold_func,$(TOP_BUILD)/5_3_setup_shift.odb,$(TOP_BUILD)/5_4_hold_func.odb,func,fast,hold))
$(eval $(call top_repair,5_5_hold_shift,$(TOP_BUILD)/5_4_hold_func.odb,$(TOP_BUILD)/5_5_hold_shift.odb,shift,fast,hold))
$(eval $(call top_repair,5_6_hold_shift_slow,$(TOP_BUILD)/5_5_hold_shift.odb,$(TOP_BUILD)/5_cts.odb,shift,slow,hold))

# Global route with the element's antenna cells, then detailed route and fill
$(TOP_STAMPS)/6_1_global_route: $(TOP_BUILD)/5_cts.odb $(TOP_SDC) flow/top/global_route.tcl flow/top/top.tcl \
  $(TOP_LIBS_SLOW) $(TOP_LIBS_FAST) $(TOP_PE_CLOCK) FORCE
	@$(STAMP) --value "threads $(TOP_THREADS)"

$(TOP_BUILD)/6_1_global_route.odb: $(TOP_STAMPS)/6_1_global_route
	$(call top_stage,6_1_global_route,TOP_IN_ODB=$(TOP_BUILD)/5_cts.odb TOP_OUT_ODB=$@ $(TOP_OPENROAD) flow/top/global_route.tcl)

# Hold repair on the global routes, one mode at one corner a session, with antenna repair and
# fill cells in the last
# $(1) stage, $(2) input, $(3) output, $(4) mode, $(5) corner, $(6) 1 to place fill cells
define top_route_hold
$(TOP_STAMPS)/$(1): $(2) $(TOP_SDC) flow/top/route_hold.tcl flow/top/top.tcl flow/common/decap.tcl $(TOP_LIBS_SLOW) \
  $(TOP_LIBS_FAST) FORCE
	@$$(STAMP) --value "threads $(TOP_THREADS)"

$(3): $(TOP_STAMPS)/$(1)
	$$(call top_stage,$(1),TOP_STAGE=$(1) TOP_MODE=$(4) TOP_CORNER=$(5) TOP_FILL=$(6) TOP_IN_ODB=$(2) TOP_OUT_ODB=$(3) $(TOP_OPENROAD) flow/top/route_hold.tcl)
endef

$(eval $(call top_route_hold,6_1_2_hold_shift_slow,$(TOP_BUILD)/6_1_global_route.odb,$(TOP_BUILD)/6_1_2_hold_shift_slow.odb,shift,slow,0))
$(eval $(call top_route_hold,6_1_3_hold_func,$(TOP_BUILD)/6_1_2_hold_shift_slow.odb,$(TOP_BUILD)/6_1_3_hold_func.odb,func,fast,0))
$(eval $(call top_route_hold,6_1_4_hold_shift,$(TOP_BUILD)/6_1_3_hold_func.odb,$(TOP_BUILD)/6_1_route.odb,shift,fast,1))

$(TOP_STAMPS)/6_2_detail_route: $(TOP_BUILD)/6_1_route.odb $(TOP_SDC) flow/top/detail_route.tcl flow/top/routing.tcl flow/top/top.tcl \
  flow/common/decap.tcl $(TOP_LIBS_SLOW) $(TOP_LIBS_FAST) $(TOP_PE_CLOCK) FORCE
	@$(STAMP) --value "threads $(TOP_THREADS)"

$(TOP_BUILD)/6_2_detail_route.odb: $(TOP_STAMPS)/6_2_detail_route
	$(call top_stage,6_2_detail_route,TOP_IN_ODB=$(TOP_BUILD)/6_1_route.odb TOP_OUT_ODB=$(TOP_BUILD)/6_2_detail_route.odb TOP_OUT_SPEF_PREFIX=$(TOP_WORK)/6_2_detail_route $(TOP_OPENROAD) flow/top/detail_route.tcl)

# Timing ECO on the routed database, one mode at one corner a session, each on the extraction
# of the stage before: drivers over or within 10% of their capacitance or slew limit sized up
# or buffered first, then the core clock's early registers and elements delayed into the skew
# budget, then setup in func at the slow corner three times, since the nets routed again come
# out longer than the repair saw them (a trial on the top-run-4 database read +0.051 ns after
# sizing and -0.253 ns once routed and extracted), then hold in shift at the slow corner, where
# the scan inputs into the elements are closest, and in func at the fast corner, and last the
# drivers over their limits once more, with no margin, since every round routes nets again
# $(1) stage, $(2) input stage, $(3) mode, $(4) corner, $(5) electrical, clock, setup or hold,
# $(6) the electrical rounds' margin as a fraction of each limit
define top_eco
$(TOP_STAMPS)/$(1): $(TOP_BUILD)/$(2).odb $(TOP_SDC) flow/top/eco.tcl flow/top/supplies.tcl flow/top/routing.tcl \
  flow/common/decap.tcl flow/top/top.tcl $(TOP_LIBS_SLOW) $(TOP_LIBS_FAST) $(TOP_PE_CLOCK) FORCE
	@$$(STAMP) --value "threads $(TOP_THREADS) margin $(6)"

$(TOP_BUILD)/$(1).odb: $(TOP_STAMPS)/$(1)
	$$(call top_stage,$(1),TOP_STAGE=$(1) TOP_MODE=$(3) TOP_CORNER=$(4) TOP_REPAIR=$(5) TOP_ELECTRICAL_MARGIN=$(6) TOP_IN_ODB=$(TOP_BUILD)/$(2).odb TOP_IN_SPEF_PREFIX=$(TOP_WORK)/$(2) TOP_OUT_ODB=$$@ TOP_OUT_SPEF_PREFIX=$(TOP_WORK)/$(1) $(TOP_OPENROAD) flow/top/eco.tcl)
endef

$(eval $(call top_eco,6_2_0_eco_electrical,6_2_detail_route,func,slow,electrical,0.1))
$(eval $(call top_eco,6_2_1_eco_clock,6_2_0_eco_electrical,func,slow,clock,0))
$(eval $(call top_eco,6_2_2_eco_setup,6_2_1_eco_clock,func,slow,setup,0))
$(eval $(call top_eco,6_2_3_eco_setup,6_2_2_eco_setup,func,slow,setup,0))
$(eval $(call top_eco,6_2_4_eco_setup,6_2_3_eco_setup,func,slow,setup,0))
$(eval $(call top_eco,6_2_5_eco_hold_shift,6_2_4_eco_setup,shift,slow,hold,0))
$(eval $(call top_eco,6_2_6_eco_hold_func,6_2_5_eco_hold_shift,func,fast,hold,0))
$(eval $(call top_eco,6_2_7_eco_electrical,6_2_6_eco_hold_func,func,slow,electrical,0))
TOP_ECO_LAST := 6_2_7_eco_electrical

# Fill cells only near the logic, leaving the open rows to the chip's Activ fill
$(TOP_STAMPS)/6_3_trim_fill: $(TOP_BUILD)/$(TOP_ECO_LAST).odb flow/top/trim_fill.py FORCE
	@$(STAMP)

TOP_FINAL_SPEFS := $(foreach corner,slow typ fast,$(TOP_BUILD)/6_final_$(corner).spef)

$(TOP_WORK)/6_3_trim_fill.odb: $(TOP_STAMPS)/6_3_trim_fill
	$(call top_stage,6_3_trim_fill,TOP_IN_ODB=$(TOP_BUILD)/$(TOP_ECO_LAST).odb TOP_OUT_ODB=$@ TOP_OUT_DEF=$(TOP_WORK)/6_3_trim_fill.def $(TOP_OPENROAD_PYTHON) flow/top/trim_fill.py)

# Bond pads on the pads' outer edges, once the chip is routed
# A bond pad's pin is covered by its own obstruction on every layer, so the router cannot reach
# it, and the pad net needs no wire to it: the bond pad abuts the pad's bond pin. Placed with the
# floorplan, the bond pads left global routing 306 gcells over capacity and it stopped (GRT-0232).
$(TOP_STAMPS)/6_3_1_bond_pads: $(TOP_WORK)/6_3_trim_fill.odb flow/top/bond_pads.py flow/common/cell_count.py FORCE
	@$(STAMP)

$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_FINAL_SPEFS) &: $(TOP_STAMPS)/6_3_1_bond_pads
	$(call top_stage,6_3_1_bond_pads,TOP_IN_ODB=$(TOP_WORK)/6_3_trim_fill.odb TOP_OUT_ODB=$(TOP_BUILD)/6_final.odb TOP_OUT_DEF=$(TOP_BUILD)/6_final.def $(TOP_OPENROAD_PYTHON) flow/top/bond_pads.py)
	for corner in slow typ fast; do cp $(TOP_WORK)/$(TOP_ECO_LAST)_$$corner.spef $(TOP_BUILD)/6_final_$$corner.spef; done
	$(TOP_OPENROAD_PYTHON) flow/common/cell_count.py --odb --liberty $(TOP_CELL_LIB_TYP) --report $(TOP_REPORT_DIR)/6_final_cells.txt \
	  $(TOP_BUILD)/6_final.odb

# Routed timing in each mode at each corner, on the extracted parasitics
TOP_TIMING_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(TOP_REPORT_DIR)/6_4_timing_$(mode)_$(corner).txt))

$(TOP_STAMPS)/6_4_timing_%: $(TOP_BUILD)/6_final.odb $(TOP_FINAL_SPEFS) $(TOP_SDC) flow/top/timing_report.tcl \
  flow/top/top.tcl $(TOP_LIBS_SLOW) $(TOP_LIBS_FAST) $(TOP_PE_CLOCK) FORCE
	@$(STAMP)

$(TOP_REPORT_DIR)/6_4_timing_%.txt: $(TOP_STAMPS)/6_4_timing_%
	$(call top_stage,6_4_timing_$*,TOP_MODE=$(firstword $(subst _, ,$*)) TOP_CORNER=$(lastword $(subst _, ,$*)) TOP_IN_ODB=$(TOP_BUILD)/6_final.odb TOP_IN_SPEF=$(TOP_BUILD)/6_final_$(lastword $(subst _, ,$*)).spef TOP_OUT_REPORT=$@ $(TOP_OPENROAD) flow/top/timing_report.tcl)

.PRECIOUS: $(TOP_STAMPS)/6_4_timing_%

top-route: $(TOP_BUILD)/6_final.odb $(TOP_REPORT_DIR)/6_final.png $(TOP_TIMING_REPORTS)

$(TOP_STAMPS)/6_final_picture: $(TOP_BUILD)/6_final.def flow/top/picture.py FORCE
	@$(STAMP)

$(TOP_REPORT_DIR)/6_final.png: $(TOP_STAMPS)/6_final_picture
	$(call top_stage,6_final_picture,TOP_PLACE_DEF=$(TOP_BUILD)/6_final.def TOP_PICTURE=$@ TOP_PICTURE_SIZE=600 TOP_PICTURE_ROUTED=1 python3 flow/top/picture.py)

# Layout: the routed database streamed with the cells' layouts, then seal ring and fill
$(TOP_STAMPS)/7_1_stream: $(TOP_BUILD)/6_final.def flow/top/stream.py $(TOP_LEFS) $(KIT_GDS) $(TOP_PE_GDS) FORCE
	@$(STAMP) --value "element $(TOP_PE_GDS)"

$(TOP_WORK)/7_1_stream.gds: $(TOP_STAMPS)/7_1_stream
	$(call top_stage,7_1_stream,TOP_IN_DEF=$(TOP_BUILD)/6_final.def TOP_PE_GDS="$(TOP_PE_GDS)" TOP_KIT_GDS="$(KIT_GDS)" TOP_OUT_GDS=$@ python3 flow/top/stream.py)

$(TOP_STAMPS)/7_2_seal_fill: $(TOP_WORK)/7_1_stream.gds flow/top/seal_fill.sh flow/top/fill.py $(AFE_LEF) FORCE
	@$(STAMP)

$(TOP_BUILD)/rodingite.gds: $(TOP_STAMPS)/7_2_seal_fill
	$(call top_stage,7_2_seal_fill,TOP_IN_GDS=$(TOP_WORK)/7_1_stream.gds TOP_IN_DEF=$(TOP_BUILD)/6_final.def TOP_AFE_LEF=$(AFE_LEF) TOP_OUT_GDS=$@ TOP_WORK=$(TOP_WORK) flow/top/seal_fill.sh)

# The whole chip, the element first
# The element's own targets run in a make of their own, so that the top reads the views and
# the layout that they leave.
top-gds:
	$(MAKE) --no-print-directory pe-views pe-gds
	$(MAKE) --no-print-directory $(TOP_BUILD)/rodingite.gds top-route

# Full sign-off of the top
signoff-top: top-gds
	signoff run signoff/rodingite.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(TOP_SIGNOFF_OUT)

# Floorplan and scan targets on the placed top
top-check: $(TOP_BUILD)/4_place.odb
	$(TOP_OPENROAD_PYTHON) scripts/check_floorplan.py --level top $<

# Early sign-off of the placed top
top-early: $(TOP_BUILD)/4_place.odb
	signoff run signoff/rodingite.toml --early $< --out $(TOP_WORK)/early

# CI: the top through placement, its floorplan check and its early sign-off
ci-top: $(TOP_BUILD)/4_place.odb
	$(TOP_OPENROAD_PYTHON) scripts/check_floorplan.py --level top $<
	signoff run signoff/rodingite.toml --early $< --out $(TOP_WORK)/early-ci
	@echo "ci: rodingite passed"

# CI: the element's floorplan and scan targets, on the database that its own CI target places
ci-floorplan-pe: build/pe/4_2_scan_stitch.odb
	$(TOP_OPENROAD_PYTHON) scripts/check_floorplan.py --level pe $<

top-clean:
	rm -rf $(TOP_BUILD) $(TOP_STAMPS)

CI_TARGETS += ci-top ci-floorplan-pe
