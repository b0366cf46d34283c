# Portofino-PEX own checks

CHECKS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_WORK = $(CHECKS_PROJECT)/build/checks
CHECKS_RESULTS = $(CHECKS_PROJECT)/build/flow/results/asap7/portofino_pex/base
CHECKS_REPAIRED = $(SIGNED_RESULTS)
CHECKS_CASES = $(CHECKS_PROJECT)/tests/cases
FLOW_HOME ?= /opt/orfs/flow
CHECKS_THREADS ?= 4
CHECKS_OPENROAD = openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS)
CHECKS_ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CHECKS_PROJECT)/flow/config.mk \
	WORK_HOME=$(CHECKS_WORK)/orfs \
	NUM_CORES=$(CHECKS_THREADS)
CHECKS_LOGS = $(CHECKS_WORK)/orfs/logs/asap7/portofino_pex/base

# Return the first of the named databases that exists, the signed block's
# ahead of the flow's own, or else the last one
latest_database = $(firstword $(wildcard $(addprefix $(CHECKS_REPAIRED)/,$(1)) $(addprefix $(CHECKS_RESULTS)/,$(1))) \
	$(CHECKS_RESULTS)/$(lastword $(1)))

# Databases checked by default. The M7 check fails on an unrouted database. The clock
# report reads the routed database with the parasitics that the sign-off run extracted
# from it, one corner a session.
SCAN_FLUSH_DB ?= $(call latest_database,6_final.odb 3_place.odb)
CELL_MIX_DB ?= $(call latest_database,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)
CLOCK_REPORT_DB ?= $(call latest_database,6_final.odb)
CLOCK_REPORT_SDC ?= $(CHECKS_PROJECT)/constraints/portofino_pex_func.sdc
CLOCK_REPORT_PARASITICS ?= $(CHECKS_PROJECT)/build/signoff/portofino_pex/parasitics
CLOCK_REPORT_CORNERS = SS TT FF
M7_RESERVED_DB ?= $(call latest_database,6_final.odb 5_route.odb 3_place.odb)

.PHONY: checks scan-flush cell-mix clock-report m7-reserved drain-end drain-flood mutant-proof \
	checks-bad scan-flush-bad cell-mix-bad clock-report-bad m7-reserved-bad

checks: scan-flush cell-mix clock-report m7-reserved

# Shift a pattern through every scan chain of the netlist
scan-flush:
	SCAN_FLUSH_THREADS=$(CHECKS_THREADS) $(CHECKS_PROJECT)/scripts/scan_flush.sh $(abspath $(SCAN_FLUSH_DB)) $(CHECKS_WORK)/scan_flush

# Report the threshold voltage mix and the utilization
cell-mix:
	CELL_MIX_DB=$(abspath $(CELL_MIX_DB)) $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/scripts/cell_mix.tcl

# Report the clock tree at the port registers and the macros, at every corner
clock-report:
	mkdir -p $(CHECKS_WORK)
	for corner in $(CLOCK_REPORT_CORNERS); do \
	    test -f $(abspath $(CLOCK_REPORT_PARASITICS))/$$corner.spef || \
	        { echo "FAIL parasitics: no $(abspath $(CLOCK_REPORT_PARASITICS))/$$corner.spef"; exit 1; }; \
	done
	status=0; \
	for corner in $(CLOCK_REPORT_CORNERS); do \
	    $(CHECKS_ORFS) run RUN_SCRIPT=$(CHECKS_PROJECT)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$corner \
	        CLOCK_REPORT_DB=$(abspath $(CLOCK_REPORT_DB)) CLOCK_REPORT_SDC=$(abspath $(CLOCK_REPORT_SDC)) \
	        CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_SPEF=$(abspath $(CLOCK_REPORT_PARASITICS))/$$corner.spef || status=1; \
	    grep -q '^CLOCK REPORT PASSED' $(CHECKS_LOGS)/clock_report_$$corner.log || status=1; \
	done; \
	exit $$status

# Run the model case M-1 alone
drain-end:
	$(CHECKS_PROJECT)/scripts/drain_end.sh

# Hold the drain's end to its bound while the device sends a READY in every cycle
drain-flood:
	$(CHECKS_PROJECT)/scripts/drain_end.sh drain_flood

# Prove that the arbiter's grant_write implies grant_valid, which makes mutant 95 change
# no output, and fail the reversed invariant
mutant-proof:
	$(CHECKS_PROJECT)/scripts/mutant_proof.sh

# Check the routed shapes against the reserved M7 tracks
m7-reserved:
	M7_RESERVED_DB=$(abspath $(M7_RESERVED_DB)) $(CHECKS_OPENROAD) $(CHECKS_PROJECT)/scripts/m7_reserved.tcl

# Every bad case must fail its check with the expected message
checks-bad: scan-flush-bad cell-mix-bad clock-report-bad m7-reserved-bad
	@echo "checks-bad: every check failed its bad case as expected"

# A chain opened after its 300th flip-flop must fail the flush
scan-flush-bad:
	mkdir -p $(CHECKS_WORK)
	CASE_SOURCE_DB=$(abspath $(SCAN_FLUSH_DB)) CASE_DB=$(CHECKS_WORK)/scan_chain_broken.odb \
	    $(CHECKS_OPENROAD) $(CHECKS_CASES)/scan_chain_broken.tcl
	if SCAN_FLUSH_THREADS=$(CHECKS_THREADS) $(CHECKS_PROJECT)/scripts/scan_flush.sh $(CHECKS_WORK)/scan_chain_broken.odb \
	    $(CHECKS_WORK)/scan_flush_bad > $(CHECKS_WORK)/scan_flush_bad.log 2>&1; \
	    then echo "scan-flush-bad: the flush passed a broken chain"; exit 1; fi
	grep '^FAIL chain 5: no walking one' $(CHECKS_WORK)/scan_flush_bad.log
	@echo "scan-flush-bad: the flush failed as expected"

# Four SLVT cells of ten must fail the 32% limit
cell-mix-bad:
	mkdir -p $(CHECKS_WORK)
	if CELL_MIX_DB=$(CHECKS_CASES)/cell_mix_slvt_heavy.def $(CHECKS_OPENROAD) \
	    $(CHECKS_PROJECT)/scripts/cell_mix.tcl > $(CHECKS_WORK)/cell_mix_bad.log 2>&1; \
	    then echo "cell-mix-bad: the check passed 40% SLVT"; exit 1; fi
	grep '^FAIL SLVT share: 40.0%' $(CHECKS_WORK)/cell_mix_bad.log
	@echo "cell-mix-bad: the check failed as expected"

# A clock that drives its registers with no buffer must fail as having no tree, and a
# parasitics folder without SPEF must fail before any session starts
clock-report-bad:
	mkdir -p $(CHECKS_WORK)
	if $(CHECKS_ORFS) run RUN_SCRIPT=$(CHECKS_PROJECT)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_bad \
	    CLOCK_REPORT_DB=$(CHECKS_CASES)/clock_no_tree.def CLOCK_REPORT_SDC=$(CHECKS_CASES)/clock_no_tree.sdc \
	    CLOCK_REPORT_CORNER=TT CLOCK_REPORT_SPEF=$(CHECKS_CASES)/clock_no_tree.spef \
	    > $(CHECKS_WORK)/clock_report_bad.log 2>&1; \
	    then echo "clock-report-bad: the report passed a design without a clock tree"; exit 1; fi
	grep '^FAIL clock tree: no clock tree' $(CHECKS_WORK)/clock_report_bad.log
	mkdir -p $(CHECKS_WORK)/clock_report_no_parasitics
	if $(MAKE) --no-print-directory clock-report CLOCK_REPORT_PARASITICS=$(CHECKS_WORK)/clock_report_no_parasitics \
	    > $(CHECKS_WORK)/clock_report_no_parasitics.log 2>&1; \
	    then echo "clock-report-bad: the report passed without parasitics"; exit 1; fi
	grep '^FAIL parasitics: no .*/SS.spef' $(CHECKS_WORK)/clock_report_no_parasitics.log
	@echo "clock-report-bad: the report failed as expected"

# A signal wire, its via and a supply stripe on reserved tracks must fail
m7-reserved-bad:
	mkdir -p $(CHECKS_WORK)
	if M7_RESERVED_DB=$(CHECKS_CASES)/m7_reserved_overlap.def $(CHECKS_OPENROAD) \
	    $(CHECKS_PROJECT)/scripts/m7_reserved.tcl > $(CHECKS_WORK)/m7_reserved_bad.log 2>&1; \
	    then echo "m7-reserved-bad: the check passed shapes on reserved tracks"; exit 1; fi
	grep '^FAIL special shapes: 1 of 1' $(CHECKS_WORK)/m7_reserved_bad.log
	grep '^FAIL signal shapes: 2 of 3' $(CHECKS_WORK)/m7_reserved_bad.log
	@echo "m7-reserved-bad: the check failed as expected"
