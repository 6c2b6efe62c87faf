# Rodingite-IPU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

THREADS ?= 4
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include flow/common/kit.mk
include flow/pe/pe.mk
-include flow/top/top.mk
-include flow/checks/checks.mk
-include flow/top/bonding.mk
-include flow/handoff/handoff.mk

.PHONY: help ci FORCE
help:
	@echo "make pe-place    synthesize, floorplan, grid and place the element"
	@echo "make pe-cts      build the element's clock tree and repair its timing"
	@echo "make pe-route    route and fill the element and report its routed timing"
	@echo "make pe-gds      stream the routed element's GDS"
	@echo "make pe-views    write the routed element's LEF, netlist and Liberty views"
	@echo "make pe-early    run the early sign-off on the placed element"
	@echo "make signoff-pe  run the whole sign-off on the routed element"
	@echo "make ci-pe       run the element through global placement and check it"
	@echo "make ci          run every level's CI target"
	@echo "make signoff     build every level to GDS, sign each off and run the own checks"
	@echo "make bonding     write the bonding diagram from the final chip database"
	@echo "make handoff     write every level's hand-off views and their manifest into build/handoff"

# Lock, design, bench, coverage and mutants at each level
.PHONY: ci-function
ci-function:
	signoff run signoff/rodingite.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/ci/rodingite-function
	signoff run signoff/pe.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/ci/pe-function

CI_TARGETS := ci-function check-fourstate $(CI_TARGETS)

ci: $(CI_TARGETS)

# Every level to GDS, the whole sign-off of each, then the project's own checks
# Each step runs whatever the one before it gave, since a level that is not signed off still
# has results to check; the target fails at the end if any step failed.
.PHONY: signoff
signoff:
	@status=0; \
	for target in signoff-pe signoff-top checks; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

FORCE:
