# Portofino-PEX flow targets

FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_PROJECT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/portofino_pex/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/portofino_pex/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/portofino_pex/base
# The flow's own routed database is the one signed off (run r23): the timing ECO's
# rounds (below) are stages on it, run when it misses.
SIGNED_RESULTS = $(FLOW_RESULTS)
SIGNED_REPORTS = $(FLOW_REPORTS)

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

.PHONY: eco-repair

# The timing ECO on the routed block, its repair round (variant eco) and its mend round
# (variant mend), gives the signed database.
REPAIR_RESULTS = $(FLOW_WORK)/results/asap7/portofino_pex/eco
REPAIR_REPORTS = $(FLOW_WORK)/reports/asap7/portofino_pex/eco
MEND_RESULTS = $(FLOW_WORK)/results/asap7/portofino_pex/mend
MEND_REPORTS = $(FLOW_WORK)/reports/asap7/portofino_pex/mend
# The ECO runs alone on the machine, with its thread count pinned so that it repeats.
REPAIR_ORFS = $(ORFS) FLOW_VARIANT=eco NUM_CORES=8
MEND_ORFS = $(ORFS) FLOW_VARIANT=mend NUM_CORES=8
# The sign-off command's clock slew limit at ASAP7, and the hold buffer that the flow uses.
ECO_CLOCK_SLEW_LIMIT = 60
ECO_HOLD_CELL = HB4xp67_ASAP7_75t_R
ECO_SCAN_IN_HOLD_MARGIN = 20
# Setup is repaired to a margin, because the rerouted nets can come out longer.
ECO_SETUP_MARGIN = 10
# DR-11 holds each shadow macro's clock pin within 20 ps of the flip-flop mean. A pin
# more than 15 ps from it has its clock driver sized, which leaves room for the spread
# between corners that this session does not time (TT).
ECO_MACRO_BAND = 15

# The finished database and its extraction come from one step, which ORFS judges.
$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef &: $(FLOW_RESULTS)/4_cts.odb flow-always
	$(ORFS) finish

# Repair timing on the finished database and route the edits globally, then route
# them in detail in a session of its own, as the eco variant's filled database. The
# flow's final report and GDS steps then run on it.
$(REPAIR_RESULTS)/6_0_eco_global_route.odb: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef \
    $(FLOW_PROJECT)/flow/eco_repair.tcl $(FLOW_PROJECT)/flow/eco_session.tcl \
    $(FLOW_PROJECT)/constraints/portofino_pex_func.sdc $(FLOW_PROJECT)/constraints/portofino_pex_shift.sdc
	ECO_SOURCE_DB=$(FLOW_RESULTS)/6_final.odb ECO_SPEF=$(FLOW_RESULTS)/6_final.spef \
	ECO_SHIFT_SDC_FILE=$(FLOW_PROJECT)/constraints/portofino_pex_shift.sdc \
	ECO_CLOCK_SLEW_LIMIT=$(ECO_CLOCK_SLEW_LIMIT) ECO_HOLD_CELL=$(ECO_HOLD_CELL) \
	ECO_SCAN_IN_HOLD_MARGIN=$(ECO_SCAN_IN_HOLD_MARGIN) \
	ECO_MACRO_BAND=$(ECO_MACRO_BAND) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	    $(REPAIR_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_repair

# A pin that loses its access point stops the route (DRT-1231). The retry unroutes the
# signal nets of every cell within this distance of it.
ECO_ROUTE_FREE_UM = 5
# 1 routes every signal net from its guide (see flow/eco_repair_route.tcl); 0 keeps the
# wires of the nets that the repair did not touch.
ECO_ROUTE_FRESH = 1

$(REPAIR_RESULTS)/6_1_fill.odb: $(REPAIR_RESULTS)/6_0_eco_global_route.odb $(FLOW_PROJECT)/flow/eco_repair_route.tcl
	ECO_ROUTE_FREE_UM=$(ECO_ROUTE_FREE_UM) ECO_ROUTE_FRESH=$(ECO_ROUTE_FRESH) ECO_ROUTE_STEM=6_0_eco_global_route \
	    $(REPAIR_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco_repair_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route

$(REPAIR_RESULTS)/6_final.odb: $(REPAIR_RESULTS)/6_1_fill.odb
	$(REPAIR_ORFS) do-6_report
	cp $(REPAIR_RESULTS)/6_1_fill.sdc $(REPAIR_RESULTS)/6_final.sdc

$(REPAIR_RESULTS)/6_final.gds: $(REPAIR_RESULTS)/6_final.odb
	$(REPAIR_ORFS) do-gds

# The mend round sizes on the repaired block's own extraction (flow/eco_mend.tcl) and
# routes from its guides: with the other wires kept, its route of 45 nets stopped on
# DRT-1231 (run r19), as every route that kept the frozen route's wires has.
ECO_MEND_SLEW_LIMIT = 320
# Loads are sized to within this share (percent) below the electrical slew limit.
ECO_MEND_SLEW_MARGIN = 20
ECO_MEND_ROUTE_FRESH = 1
# The rerouted nets of round one moved hold by up to 3 ps at FF.
ECO_MEND_HOLD_MARGIN = 5
# A delay buffer on a clock gate's clock pin, at the tree's threshold voltage
ECO_GATE_DELAY_CELL = BUFx2_ASAP7_75t_L

$(MEND_RESULTS)/6_0_mend_global_route.odb: $(REPAIR_RESULTS)/6_final.odb \
    $(FLOW_PROJECT)/flow/eco_mend.tcl $(FLOW_PROJECT)/flow/eco_session.tcl \
    $(FLOW_PROJECT)/constraints/portofino_pex_func.sdc $(FLOW_PROJECT)/constraints/portofino_pex_shift.sdc
	ECO_SOURCE_DB=$(REPAIR_RESULTS)/6_final.odb ECO_SPEF=$(REPAIR_RESULTS)/6_final.spef \
	ECO_SHIFT_SDC_FILE=$(FLOW_PROJECT)/constraints/portofino_pex_shift.sdc \
	ECO_HOLD_CELL=$(ECO_HOLD_CELL) ECO_SCAN_IN_HOLD_MARGIN=$(ECO_SCAN_IN_HOLD_MARGIN) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_MEND_SLEW_LIMIT=$(ECO_MEND_SLEW_LIMIT) \
	ECO_MEND_SLEW_MARGIN=$(ECO_MEND_SLEW_MARGIN) ECO_CLOCK_SLEW_LIMIT=$(ECO_CLOCK_SLEW_LIMIT) \
	ECO_MACRO_BAND=$(ECO_MACRO_BAND) ECO_MEND_HOLD_MARGIN=$(ECO_MEND_HOLD_MARGIN) \
	ECO_GATE_DELAY_CELL=$(ECO_GATE_DELAY_CELL) \
	    $(MEND_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco_mend.tcl RUN_LOG_NAME_STEM=6_0_mend

$(MEND_RESULTS)/6_1_fill.odb: $(MEND_RESULTS)/6_0_mend_global_route.odb $(FLOW_PROJECT)/flow/eco_repair_route.tcl
	ECO_ROUTE_FREE_UM=$(ECO_ROUTE_FREE_UM) ECO_ROUTE_FRESH=$(ECO_MEND_ROUTE_FRESH) ECO_ROUTE_STEM=6_0_mend_global_route \
	    $(MEND_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco_repair_route.tcl RUN_LOG_NAME_STEM=6_0_mend_route

$(MEND_RESULTS)/6_final.odb: $(MEND_RESULTS)/6_1_fill.odb
	$(MEND_ORFS) do-6_report
	cp $(MEND_RESULTS)/6_1_fill.sdc $(MEND_RESULTS)/6_final.sdc

$(MEND_RESULTS)/6_final.gds: $(MEND_RESULTS)/6_final.odb
	$(MEND_ORFS) do-gds

eco-repair: $(MEND_RESULTS)/6_final.gds
