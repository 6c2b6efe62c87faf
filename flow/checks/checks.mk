# Project checks beside sign-off

CHECKS_LOGS := build/checks
CHECKS_WORK := build/work-checks

# Sign-off's exports of each level: final netlists and extracted parasitics
CHECKS_SIGNOFF ?= build/signoff
SCAN_PE ?= $(CHECKS_SIGNOFF)/pe/layout/final.v
SCAN_TOP ?= $(CHECKS_SIGNOFF)/rodingite/layout/final.v

.PHONY: checks check-fourstate check-scan check-flat check-targets

# Run every check to its end, and fail if any failed
checks:
	@status=0; \
	for target in check-fourstate check-scan check-flat check-targets; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# Four-state reset simulation of the RTL
check-fourstate:
	@mkdir -p $(CHECKS_LOGS)
	python3 scripts/four_state/four_state.py --work $(CHECKS_WORK)/four_state --log $(CHECKS_LOGS)/four_state.log

# Scan shift through the element's chain and the top's eight chains
check-scan:
	@mkdir -p $(CHECKS_LOGS)
	@status=0; \
	python3 scripts/scan_shift.py --level pe --pe $(SCAN_PE) --work $(CHECKS_WORK)/scan \
	  --log $(CHECKS_LOGS)/scan_pe.log || status=1; \
	python3 scripts/scan_shift.py --level top --pe $(SCAN_PE) --top $(SCAN_TOP) --work $(CHECKS_WORK)/scan \
	  --log $(CHECKS_LOGS)/scan_top.log || status=1; \
	exit $$status

# Flat timing in both modes at both corners, then flat clock insertion and skew
# The cell views are the flow's, which sign-off reads too
FLAT_LIBS = FLAT_CELL_LIB_SLOW=$(TOP_CELL_LIB_SLOW) FLAT_CELL_LIB_FAST=$(TOP_CELL_LIB_FAST)
check-flat:
	@mkdir -p $(CHECKS_LOGS)
	@status=0; \
	FLAT_SIGNOFF_DIR=$(CHECKS_SIGNOFF) $(FLAT_LIBS) sta -no_init -exit scripts/flat_timing.tcl 2>&1 \
	  | tee $(CHECKS_LOGS)/flat_timing.log || status=1; \
	FLAT_SIGNOFF_DIR=$(CHECKS_SIGNOFF) $(FLAT_LIBS) sta -no_init -exit scripts/clock_insertion.tcl 2>&1 \
	  | tee $(CHECKS_LOGS)/clock_insertion.log || status=1; \
	exit $$status

# Targets on the final database and GDS, and on the flat timing reports
check-targets:
	@mkdir -p $(CHECKS_LOGS)
	openroad -python -exit -threads $(THREADS) scripts/check_targets.py --log $(CHECKS_LOGS)/check_targets.log
