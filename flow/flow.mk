# Portofino-PEX flow targets

FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_PROJECT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/portofino_pex/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/portofino_pex/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/portofino_pex/base
# The signed database is the timing ECO's second mend round: round one on the flow's
# routed block (run r27, routed from its guides), then threshold voltage swaps only
# (run r28, no wire changed); the rounds are below.
MEND_RESULTS = $(FLOW_WORK)/results/asap7/portofino_pex/mend
MEND2_RESULTS = $(FLOW_WORK)/results/asap7/portofino_pex/mend2
SIGNED_RESULTS = $(MEND2_RESULTS)
SIGNED_REPORTS = $(FLOW_WORK)/reports/asap7/portofino_pex/mend2

# The platform overwrites DONT_USE_CELLS and MAKE_TRACKS, so both are given on the
# command line. DFFHQx4 has no scan twin, so synthesis must leave it out. The flow's
# own stages run one at a time, even under make -j.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=8 \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	MAKE_TRACKS=$(FLOW_PROJECT)/flow/tracks.tcl

OPENROAD_BATCH = openroad -no_init -no_splash -exit -threads 8
PYTHON_EXE ?= python3

.PHONY: synth floorplan place place-report place-congestion flow-ci floorplan-check \
	floorplan-check-bad flow-always unit-size

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# ORFS decides whether the globally placed database is out of date.
$(FLOW_RESULTS)/3_3_place_gp.odb: flow-always
	$(ORFS) $@

flow-always:

# Run the flow through global placement and hold it to the CI gates.
flow-ci: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/ci_report.tcl RUN_LOG_NAME_STEM=ci_report
	tclsh $(FLOW_PROJECT)/flow/ci_verdict.tcl $(FLOW_LOGS)/ci_report.log

# Report area, slack and the worst paths of the placed design, and draw it.
place-report:
	$(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/place_report.tcl RUN_LOG_NAME_STEM=place_report
	PICTURE_DB=$(FLOW_RESULTS)/3_place.odb PICTURE_BOXES=$(FLOW_REPORTS)/3_place_boxes.txt \
	    $(OPENROAD_BATCH) $(FLOW_PROJECT)/scripts/layout_picture.tcl
	$(PYTHON_EXE) $(FLOW_PROJECT)/scripts/layout_picture.py \
	    $(FLOW_REPORTS)/3_place_boxes.txt $(FLOW_REPORTS)/3_place.png

# Estimate global-route congestion on the placed design, before the clock tree.
place-congestion:
	$(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/place_congestion.tcl RUN_LOG_NAME_STEM=place_congestion

# Synthesize with the unit boundaries kept, only to count cells and flip-flops per unit.
UNIT_SIZE_WORK = $(FLOW_PROJECT)/build/unit_size

unit-size:
	$(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
	    WORK_HOME=$(UNIT_SIZE_WORK) NUM_CORES=2 DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	    MAKE_TRACKS=$(FLOW_PROJECT)/flow/tracks.tcl SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 synth
	python3 $(FLOW_PROJECT)/scripts/unit_size.py \
	    $(UNIT_SIZE_WORK)/reports/asap7/portofino_pex/base/synth_stat.txt

# Check the detailed placement by default; CI gives the global placement
FLOORPLAN_DB ?= $(FLOW_RESULTS)/3_place.odb

floorplan-check:
	cd $(FLOW_PROJECT) && FLOORPLAN_CHECK_DB=$(FLOORPLAN_DB) \
	    $(OPENROAD_BATCH) scripts/floorplan_check.tcl

# Make a floorplan case from the flow's floorplan by tests/cases/floorplan_NAME.tcl, and
# require the check to fail it with the given line
define floorplan_case
cd $(FLOW_PROJECT) && CASE_SOURCE_DB=$(FLOW_RESULTS)/2_floorplan.odb \
    CASE_DB=$(FLOW_RESULTS)/floorplan_$(1).odb \
    $(OPENROAD_BATCH) tests/cases/floorplan_$(1).tcl
cd $(FLOW_PROJECT) && if FLOORPLAN_CHECK_DB=$(FLOW_RESULTS)/floorplan_$(1).odb \
    $(OPENROAD_BATCH) scripts/floorplan_check.tcl >$(FLOW_LOGS)/floorplan_check_$(1).log 2>&1; \
    then echo "floorplan-check-bad: the check passed the $(1) case"; exit 1; fi
grep '$(2)' $(FLOW_LOGS)/floorplan_check_$(1).log
endef

# The wrong orientation case, a crowded floorplan and a tall outline must fail the check.
floorplan-check-bad:
	mkdir -p $(FLOW_LOGS)
	cd $(FLOW_PROJECT) && if FLOORPLAN_CHECK_DB=tests/cases/floorplan_wrong_orientation.def \
	    $(OPENROAD_BATCH) scripts/floorplan_check.tcl >$(FLOW_LOGS)/floorplan_check_bad.log 2>&1; \
	    then echo "floorplan-check-bad: the check passed a wrong orientation"; exit 1; fi
	grep '^FAIL macro orientation' $(FLOW_LOGS)/floorplan_check_bad.log
	$(call floorplan_case,crowded,^FAIL starting utilization)
	$(call floorplan_case,tall,^FAIL outline: .*long side west)
	@echo "floorplan-check-bad: the check failed as expected"

.PHONY: cts grt route final gds boundary-def final-picture

# Build the tree in the flow's stage, balance it, then report and repair it, each in a
# session of its own that reads the edited tree afresh. ORFS alone would make 4_cts.odb
# a copy of the tree without balance or repair, so every target past the clock stage
# comes through this rule.
$(FLOW_RESULTS)/3_place.odb: flow-always
	$(ORFS) $@

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_PROJECT)/flow/clock_balance.tcl \
    $(FLOW_PROJECT)/flow/cts_repair.tcl $(FLOW_PROJECT)/flow/clock_tree.tcl
	$(ORFS) $(FLOW_RESULTS)/4_1_cts.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/clock_balance.tcl RUN_LOG_NAME_STEM=4_2_clock_balance
	$(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/cts_repair.tcl RUN_LOG_NAME_STEM=4_3_cts_repair

cts: $(FLOW_RESULTS)/4_cts.odb

# Route globally and stop, to judge congestion and slack before detailed routing.
grt: $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) grt

route: $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) route

final: $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) finish

gds: final

# Write the boundary for chip assembly from the signed database: die area, pins,
# tracks and the reserved M7 tracks.
boundary-def: $(SIGNED_RESULTS)/6_final.odb
	cd $(FLOW_PROJECT) && BOUNDARY_DB=$(SIGNED_RESULTS)/6_final.odb \
	    BOUNDARY_DEF=$(SIGNED_RESULTS)/portofino_pex_boundary.def \
	    $(OPENROAD_BATCH) scripts/boundary_def.tcl

# Draw the signed design by unit.
final-picture: $(SIGNED_RESULTS)/6_final.odb
	PICTURE_DB=$(SIGNED_RESULTS)/6_final.odb PICTURE_BOXES=$(SIGNED_REPORTS)/6_final_boxes.txt \
	    $(OPENROAD_BATCH) $(FLOW_PROJECT)/scripts/layout_picture.tcl
	$(PYTHON_EXE) $(FLOW_PROJECT)/scripts/layout_picture.py \
	    $(SIGNED_REPORTS)/6_final_boxes.txt $(SIGNED_REPORTS)/6_final.png

.PHONY: eco-repair held-route-bad

# The timing ECO on the flow's routed block: its mend round (variant mend) gives the
# signed database. The repair round that ran ahead of it up to run r20 (commit 91e302c)
# was taken out once the flow's own stages closed within about 20 ps (run r23).
# The sign-off command's clock slew limit at ASAP7, and the hold buffer that the flow uses.
ECO_CLOCK_SLEW_LIMIT = 60
ECO_HOLD_CELL = HB4xp67_ASAP7_75t_R
ECO_SCAN_IN_HOLD_MARGIN = 20
# Setup is repaired to a margin, because the rerouted nets can come out longer.
ECO_SETUP_MARGIN = 10
# DR-11 holds each shadow macro's clock pin within 20 ps of the flip-flop mean. A pin
# more than 15 ps from it has its clock feed sized, which leaves room for the spread
# between the corners.
ECO_MACRO_BAND = 15

# The held route runs at most this many passes; each pass after the first routes again
# the nets that the last one left at a marker, with the held nets that they meet.
ECO_ROUTE_PASSES = 6

# The finished database and its extraction come from one step, which ORFS judges.
$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef $(FLOW_RESULTS)/6_final.gds &: $(FLOW_RESULTS)/4_cts.odb flow-always
	$(ORFS) finish

# The mend round sizes on the flow's routed database and its own extraction
# (flow/eco_mend.tcl), at SS, FF and TT, since sign-off holds hold and clock slew at TT
# too (run full3 missed both there). It reads the flow's database, not the repair
# round's, because the flow's own stages now close within about 20 ps (run r23).
ECO_MEND_SLEW_LIMIT = 320
# Loads are sized to within this share (percent) below the electrical slew limit.
ECO_MEND_SLEW_MARGIN = 20
# A register clock pin within this many ps of the clock slew limit joins a nearer leaf.
ECO_CLOCK_SLEW_MARGIN = 10
# The route holds every untouched wire, so only the edited nets move from the session's
# reading.
ECO_MEND_HOLD_MARGIN = 5
# A delay buffer on a clock gate's clock pin, at the tree's threshold voltage
ECO_GATE_DELAY_CELL = BUFx2_ASAP7_75t_L
# Taking a macro's clock feed out joins its driver to a trunk net of the register tree.
# In run r24's first route, slice 0's bank 0 so joined clknet_2_1_0_clk_port_buffered_regs
# (33.8 fF, 83.6 ps of slew at SS), which made the net's other loads up to 35 ps later:
# setup fell from +11.0 ps in the session to -13.7 ps and hold at FF to -20.8 ps.
ECO_MEND_FEED_BYPASS = 0
MEND_CORNERS = CORNERS='slow fast typ' TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

# One mend round: $(1) its variant, $(2) the results folder it starts from, $(3) its
# hold margin in ps, $(4) its detailed route. A held route (held) keeps every untouched
# wire (flow/eco_held_route.py) and routes again the nets at every marker that its check
# finds, pass by pass; a fresh route (fresh) routes every signal net from its guide
# (eco/eco_route.tcl), about 2.5 hours at 45 GB.
define mend_round
$(FLOW_WORK)/results/asap7/portofino_pex/$(1)/6_0_mend_global_route.odb: $(2)/6_final.odb $(2)/6_final.spef \
    $(FLOW_PROJECT)/flow/eco_mend.tcl $(FLOW_PROJECT)/flow/eco_session.tcl \
    $(FLOW_PROJECT)/constraints/portofino_pex_func.sdc $(FLOW_PROJECT)/constraints/portofino_pex_shift.sdc
	ECO_SOURCE_DB=$(2)/6_final.odb ECO_SPEF=$(2)/6_final.spef \
	ECO_SHIFT_SDC_FILE=$(FLOW_PROJECT)/constraints/portofino_pex_shift.sdc \
	ECO_HOLD_CELL=$(ECO_HOLD_CELL) ECO_SCAN_IN_HOLD_MARGIN=$(ECO_SCAN_IN_HOLD_MARGIN) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_MEND_SLEW_LIMIT=$(ECO_MEND_SLEW_LIMIT) \
	ECO_MEND_SLEW_MARGIN=$(ECO_MEND_SLEW_MARGIN) ECO_CLOCK_SLEW_LIMIT=$(ECO_CLOCK_SLEW_LIMIT) \
	ECO_CLOCK_SLEW_MARGIN=$(ECO_CLOCK_SLEW_MARGIN) \
	ECO_MACRO_BAND=$(ECO_MACRO_BAND) ECO_MEND_HOLD_MARGIN=$(3) \
	ECO_GATE_DELAY_CELL=$(ECO_GATE_DELAY_CELL) ECO_MEND_FEED_BYPASS=$(ECO_MEND_FEED_BYPASS) \
	    $(ORFS) FLOW_VARIANT=$(1) $$(MEND_CORNERS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco_mend.tcl RUN_LOG_NAME_STEM=6_0_mend

ifeq ($(4),held)
$(FLOW_WORK)/results/asap7/portofino_pex/$(1)/6_1_fill.odb: \
    $(FLOW_WORK)/results/asap7/portofino_pex/$(1)/6_0_mend_global_route.odb $(FLOW_PROJECT)/flow/eco_held_route.py
	mkdir -p $(FLOW_WORK)/logs/asap7/portofino_pex/$(1) $(FLOW_WORK)/reports/asap7/portofino_pex/$(1)
	RESULTS_DIR=$(FLOW_WORK)/results/asap7/portofino_pex/$(1) \
	REPORTS_DIR=$(FLOW_WORK)/reports/asap7/portofino_pex/$(1) \
	LOG_DIR=$(FLOW_WORK)/logs/asap7/portofino_pex/$(1) NUM_CORES=8 ECO_ROUTE_OUT=6_1_fill \
	ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) \
	    openroad -python -no_splash $(FLOW_PROJECT)/flow/eco_held_route.py 6_0_mend_global_route \
	    2>&1 | tee $(FLOW_WORK)/logs/asap7/portofino_pex/$(1)/6_0_mend_route.log; test $$$${PIPESTATUS[0]} -eq 0
else
$(FLOW_WORK)/results/asap7/portofino_pex/$(1)/6_1_fill.odb: \
    $(FLOW_WORK)/results/asap7/portofino_pex/$(1)/6_0_mend_global_route.odb $(FLOW_PROJECT)/eco/eco_route.tcl
	mkdir -p $(FLOW_WORK)/reports/asap7/portofino_pex/$(1)
	$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(FLOW_PROJECT)/eco/eco_route.tcl RUN_LOG_NAME_STEM=6_0_mend_route \
	    ECO_ROUTE_STEM=6_0_mend_global_route ECO_RESULTS=$(FLOW_WORK)/results/asap7/portofino_pex/$(1) \
	    ECO_START_SDC=$(FLOW_WORK)/results/asap7/portofino_pex/$(1)/6_0_mend_global_route.sdc \
	    ECO_REPORTS=$(FLOW_WORK)/reports/asap7/portofino_pex/$(1) ECO_THREADS=8 ECO_ROUTE_MEMORY_GB=40 ECO_ROUTE_FRESH=1
endif

$(FLOW_WORK)/results/asap7/portofino_pex/$(1)/6_final.odb $(FLOW_WORK)/results/asap7/portofino_pex/$(1)/6_final.spef &: \
    $(FLOW_WORK)/results/asap7/portofino_pex/$(1)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(1) do-6_report
	cp $(FLOW_WORK)/results/asap7/portofino_pex/$(1)/6_1_fill.sdc $(FLOW_WORK)/results/asap7/portofino_pex/$(1)/6_final.sdc

$(FLOW_WORK)/results/asap7/portofino_pex/$(1)/6_final.gds: $(FLOW_WORK)/results/asap7/portofino_pex/$(1)/6_final.odb
	$(ORFS) FLOW_VARIANT=$(1) do-gds
endef

# Round one (run r24) on the flow's database, round two (run r25) on round one's. In
# run r24, round one's 95 hold buffers and the nets that they split took hold at FF
# from +5.1 ps in the session to -5.4 ps on 8 shadow macro pins once routed. Round two
# mends those with few edits, so that its own route moves little. A margin of 10 ps
# there gave 303 buffers and 616 nets to route (run r25's first session). Round one
# routes from the guides (run r27): its held route with passes still left 36 markers
# after four passes (run r26).
$(eval $(call mend_round,mend,$(FLOW_RESULTS),$(ECO_MEND_HOLD_MARGIN),fresh))

# Round two (run r28) on round one's routed database: only threshold voltage swaps, which
# change no wire and so need no route. Faster cells of the same outline and pins go on
# setup paths short of ECO_VT_SETUP_MARGIN (ps, eco/eco_vt_setup.tcl, as in the ECO's own
# round), then the registers that launch hold misses under ECO_VT_HOLD_MARGIN (ps) take
# slower ones (flow/eco_vt_hold.tcl). Round one left hold at FF -0.4 ps at one macro pin
# (run r27, sign-off full5), and in run r31 setup at SS -3.8 ps on the arbiter's wr_data,
# 12.5 ps below the session's reading.
ECO_VT_HOLD_MARGIN = 2
$(MEND2_RESULTS)/6_0_vt_setup.odb: $(MEND_RESULTS)/6_final.odb $(MEND_RESULTS)/6_final.spef \
    $(FLOW_PROJECT)/eco/eco_vt_setup.tcl $(FLOW_PROJECT)/flow/vt_swap.tcl $(FLOW_PROJECT)/flow/eco_session.tcl \
    $(FLOW_PROJECT)/constraints/portofino_pex_func.sdc $(FLOW_PROJECT)/constraints/portofino_pex_shift.sdc
	mkdir -p $(MEND2_RESULTS) $(SIGNED_REPORTS)
	ECO_SOURCE_DB=$(MEND_RESULTS)/6_final.odb ECO_SPEF=$(MEND_RESULTS)/6_final.spef \
	ECO_SHIFT_SDC_FILE=$(FLOW_PROJECT)/constraints/portofino_pex_shift.sdc \
	ECO_VT_SETUP_MARGIN=$(ECO_VT_SETUP_MARGIN) ECO_VT_HOLD_MARGIN=$(ECO_VT_HOLD_MARGIN) \
	ECO_VT_OUT=$@ ECO_VT_LIST=$(SIGNED_REPORTS)/vt_setup_swapped.txt \
	    $(ORFS) FLOW_VARIANT=mend2 $(MEND_CORNERS) run RUN_SCRIPT=$(FLOW_PROJECT)/eco/eco_vt_setup.tcl RUN_LOG_NAME_STEM=6_0_vt_setup

$(MEND2_RESULTS)/6_1_fill.odb: $(MEND2_RESULTS)/6_0_vt_setup.odb $(MEND_RESULTS)/6_final.spef \
    $(FLOW_PROJECT)/flow/eco_vt_hold.tcl $(FLOW_PROJECT)/flow/vt_swap.tcl $(FLOW_PROJECT)/flow/eco_session.tcl \
    $(FLOW_PROJECT)/constraints/portofino_pex_func.sdc $(FLOW_PROJECT)/constraints/portofino_pex_shift.sdc
	ECO_SOURCE_DB=$(MEND2_RESULTS)/6_0_vt_setup.odb ECO_SPEF=$(MEND_RESULTS)/6_final.spef \
	ECO_SHIFT_SDC_FILE=$(FLOW_PROJECT)/constraints/portofino_pex_shift.sdc \
	ECO_VT_HOLD_MARGIN=$(ECO_VT_HOLD_MARGIN) ECO_VT_SDC=$(MEND_RESULTS)/6_final.sdc \
	    $(ORFS) FLOW_VARIANT=mend2 $(MEND_CORNERS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco_vt_hold.tcl RUN_LOG_NAME_STEM=6_0_vt

$(MEND2_RESULTS)/6_final.odb $(MEND2_RESULTS)/6_final.spef $(MEND2_RESULTS)/6_final.sdc &: $(MEND2_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=mend2 do-6_report
	cp $(MEND2_RESULTS)/6_1_fill.sdc $(MEND2_RESULTS)/6_final.sdc

$(MEND2_RESULTS)/6_final.gds: $(MEND2_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=mend2 do-gds

eco-repair: $(MEND2_RESULTS)/6_final.gds

# The held route's put-back comparison must name a wire put back from another net
held-route-bad: $(SIGNED_RESULTS)/6_final.odb
	mkdir -p $(FLOW_WORK)/cases/held_route
	RESULTS_DIR=$(FLOW_WORK)/cases/held_route REPORTS_DIR=$(FLOW_WORK)/cases/held_route \
	LOG_DIR=$(FLOW_WORK)/cases/held_route NUM_CORES=4 ECO_ROUTE_STEP=bad \
	ECO_ROUTE_ARGS=$(SIGNED_RESULTS)/6_final.odb \
	    openroad -python -no_splash $(FLOW_PROJECT)/flow/eco_held_route.py
