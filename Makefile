# Portofino-PEX build

SHELL := /bin/bash
PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CONFIG := signoff/portofino_pex.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include model/model.mk
include scripts/checks.mk
include eco/eco.mk
include scripts/handoff.mk

.PHONY: all ci ci-floorplan bench early reset-xcheck signoff clean

all: place

# Run what CI runs on every landing
ci: bench flow-ci early ci-floorplan floorplan-check-bad reset-xcheck mutant-proof

# Hold the floorplan and the globally placed design to the floorplan and scan targets
ci-floorplan: flow-ci
	$(MAKE) --no-print-directory floorplan-check FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb
	FLOORPLAN_CHECK_GLOBAL=1 $(MAKE) --no-print-directory floorplan-check FLOORPLAN_DB=$(FLOW_RESULTS)/3_3_place_gp.odb

# The crowded case is made from the flow's floorplan
floorplan-check-bad: flow-ci

# Check the design description, the testbench, its coverage and mutants on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/bench

# Hold the placed design's constraints and taps to the limits
early: flow-ci
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/early

# Check that no control output is unknown after reset
reset-xcheck:
	scripts/reset_xcheck.sh

# Rebuild everything from a clean checkout to GDS, sign off, then run the project's own
# checks; then build the byte-lane mask ECO on the signed database, sign it off and run
# the project's checks on its layout. The frozen block's sign-off and checks run beside
# the ECO's synthesis and layout, and the ECO's detailed route starts only once they are
# done, since it takes about 45 GB alone.
# Every step runs, and the target fails if any one failed.
SIGNOFF_CHECKS = floorplan-check reset-xcheck scan-flush cell-mix clock-report m7-reserved drain-end drain-flood
SIGNOFF_FROZEN_LOG = $(SIGNOFF_OUT)/frozen_signoff.log

signoff: $(SIGNED_RESULTS)/6_final.gds boundary-def final-picture
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	echo "signoff: the frozen block, logged in $(SIGNOFF_FROZEN_LOG)"; \
	( frozen=0; \
	  signoff run $(CONFIG) -j 8 --record || frozen=1; \
	  for check in $(SIGNOFF_CHECKS); do \
	      echo "signoff: make $$check"; \
	      $(MAKE) --no-print-directory $$check || frozen=1; \
	  done; \
	  exit $$frozen ) > $(SIGNOFF_FROZEN_LOG) 2>&1 & frozen_job=$$!; \
	echo "signoff: the byte-lane mask ECO's synthesis and layout"; \
	layout=0; \
	$(MAKE) --no-print-directory eco-synth && $(MAKE) --no-print-directory eco-layout || layout=1; \
	wait $$frozen_job || status=1; \
	cat $(SIGNOFF_FROZEN_LOG); \
	echo "signoff: the byte-lane mask ECO"; \
	if [ $$layout -eq 0 ] && $(MAKE) --no-print-directory eco-final; then \
	    signoff run $(ECO_CONFIG) -j 8 --record || status=1; \
	    $(MAKE) --no-print-directory eco-checks || status=1; \
	else \
	    echo "signoff: the ECO's layout did not build, so its sign-off was not run"; status=1; \
	fi; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/tb build/model
