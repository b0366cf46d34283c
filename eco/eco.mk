# Byte-lane mask ECO: the patch applied to a copy of the frozen sources

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_EDIT := $(ECO_BUILD)/edit
ECO_PATCH := eco/bytelane.patch
ECO_CONFIG := signoff/portofino_pex_eco.toml

.PHONY: eco-src eco-edit eco-patch eco-bench eco-synth eco-cells eco-match eco-slew-watch eco-layout eco-route \
	eco-final eco-boundary eco-boundary-bad eco-except eco-rectify eco-equiv eco-equiv-bad eco-checks eco-picture eco-netlist

# Apply the patch to a fresh copy, whole or not at all. Only files whose content
# changed are written over the last copy, so that the ECO's stages below are redone
# only when their inputs change.
ECO_SRC_NEW := $(ECO_BUILD)/src.new

eco-src:
	rm -rf $(ECO_SRC_NEW)
	mkdir -p $(ECO_SRC_NEW)
	cp -r rtl tb model $(ECO_SRC_NEW)/
	@if ! patch -d $(ECO_SRC_NEW) -p1 -F0 --batch --forward --dry-run --quiet < $(ECO_PATCH); then \
	    echo "eco: $(ECO_PATCH) does not apply to the frozen files; rebase the edited copy and run make eco-patch"; \
	    exit 1; \
	fi
	patch -d $(ECO_SRC_NEW) -p1 -F0 --batch --forward --no-backup-if-mismatch < $(ECO_PATCH)
	python3 eco/sync_changed.py $(ECO_SRC_NEW) $(ECO_SRC)
	rm -rf $(ECO_SRC_NEW)
	python3 eco/design_json.py design.json $(ECO_SRC) tb/pex_mask_test_pkg.sv > $(ECO_BUILD)/design.json.new
	cmp -s $(ECO_BUILD)/design.json.new $(ECO_BUILD)/design.json || cp $(ECO_BUILD)/design.json.new $(ECO_BUILD)/design.json
	rm -f $(ECO_BUILD)/design.json.new
	@echo "eco: patched sources in $(ECO_SRC), design in $(ECO_BUILD)/design.json"

# Make the copy to edit; an existing one is kept, since it may hold work
eco-edit:
	@if [ -e $(ECO_EDIT) ]; then echo "eco: $(ECO_EDIT) exists; remove it first to start again from the patch"; exit 1; fi
	mkdir -p $(ECO_EDIT)
	cp -r rtl tb model $(ECO_EDIT)/
	patch -d $(ECO_EDIT) -p1 -F0 --batch --forward --no-backup-if-mismatch < $(ECO_PATCH)

# Regenerate the patch from the edited copy
eco-patch:
	eco/make_patch.sh $(ECO_EDIT)

# Check the design description and run the bench, the mask cases included, on the patched copy
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 3 --out $(SIGNOFF_OUT)/eco_bench

# Synthesize the patched RTL as the flow does, on three cores
ECO_FLOW := $(ECO_BUILD)/flow

eco-synth: eco-src
	$(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
	    WORK_HOME=$(abspath $(ECO_FLOW)) \
	    NUM_CORES=3 \
	    DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	    MAKE_TRACKS=$(PROJECT)/flow/tracks.tcl \
	    VERILOG_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_BUILD)/design.json | sed 's|build/|$(PROJECT)/build/|g')" \
	    synth

# Count the cells and flip-flops that the ECO adds against the frozen netlist
ECO_FROZEN_SYNTH ?= $(FLOW_RESULTS)/1_2_yosys.v

eco-cells:
	python3 eco/cell_delta.py $(ECO_FROZEN_SYNTH) $(ECO_FLOW)/results/asap7/portofino_pex/base/1_2_yosys.v

# Physical ECO on the frozen routed block, in $(ECO_FLOW)
ECO_START ?= $(SIGNED_RESULTS)/6_final.odb
ECO_START_SDC ?= $(dir $(ECO_START))6_final.sdc
# The timing ECO keeps the synthesized netlist, so the start netlist is the flow's own.
ECO_START_SYNTH ?= $(FLOW_RESULTS)/1_2_yosys.v
ECO_START_BOUNDARY ?= $(dir $(ECO_START))portofino_pex_boundary.def
ECO_RESULTS = $(abspath $(ECO_FLOW))/results/asap7/portofino_pex/base
ECO_REPORTS = $(abspath $(ECO_FLOW))/reports/asap7/portofino_pex/base
ECO_SYNTH ?= $(ECO_RESULTS)/1_2_yosys.v
ECO_MATCH = $(abspath $(ECO_BUILD))/match
ECO_THREADS ?= 4
# The detailed route passes over the whole die (about 45 GB at 8 threads), so it runs
# alone on the machine, at the flow's thread count
ECO_ROUTE_THREADS ?= 8
ECO_ROUTE_MEMORY_GB ?= 40
ECO_ROUTE_FRESH ?= 1

# OpenMP takes every core unless told, whatever -threads says
ECO_ORFS_AT = OMP_NUM_THREADS=$(1) $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
	WORK_HOME=$(abspath $(ECO_FLOW)) \
	NUM_CORES=$(1) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	MAKE_TRACKS=$(PROJECT)/flow/tracks.tcl
ECO_ORFS = $(call ECO_ORFS_AT,$(ECO_THREADS))

# Two layout settings. ECO_FEED_TAP at 1 lets the held-net rule give the new gates' feed
# buffer a tap, and ECO_REPAIR_SLEW_MARGIN is the new logic's repair slew margin (%). The
# layout database does not depend on them, so a change needs a layout of its own. Run e15
# took 1 and 15, and a new tap net read 26% more slew once routed than on the placement
# estimates. Run e16 took 0 and 30: its slew margin grew, but without the tap its shadow
# macro clocks and control input hold moved (record e16_eco_feed_margin). The margin of
# 30 with the tap is the default from run e17 on.
ECO_FEED_TAP ?= 1
ECO_REPAIR_SLEW_MARGIN ?= 30
ECO_LAYOUT_RUN = $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT)/eco/eco_layout.tcl \
	ECO_START_DB=$(abspath $(ECO_START)) ECO_START_SDC=$(abspath $(ECO_START_SDC)) \
	ECO_PLAN=$(ECO_MATCH)/plan.tcl ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) \
	ECO_THREADS=$(ECO_THREADS) ECO_FEED_TAP=$(ECO_FEED_TAP) ECO_REPAIR_SLEW_MARGIN=$(ECO_REPAIR_SLEW_MARGIN)

# Map the rectification, the masks' gate stage at the changed registers, for area, since
# each of its cells is an added cell
ECO_RECTIFY = $(ECO_BUILD)/rectify/bytelane_rectify.v
ECO_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_RECTIFY_LIBS = AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz \
	SIMPLE_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz

eco-rectify: $(ECO_RECTIFY)

$(ECO_RECTIFY): eco/bytelane_rectify.sv eco/bytelane_rectify.abc
	mkdir -p $(dir $(ECO_RECTIFY))
	yosys -q -l $(dir $(ECO_RECTIFY))synth.log -p "read_verilog -sv eco/bytelane_rectify.sv; \
	    synth -top bytelane_rectify -flatten; \
	    abc -script eco/bytelane_rectify.abc $(foreach lib,$(ECO_RECTIFY_LIBS),-liberty $(ECO_LIBERTY)/asap7sc7p5t_$(lib)) \
	        -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*; \
	    opt_clean -purge; stat; write_verilog -noattr -noexpr $(ECO_RECTIFY)"
	grep -E '^ +[0-9]+ cells$$' $(dir $(ECO_RECTIFY))synth.log | tail -1

# Match the patched netlist against the start's, and list the cells to add and the pins to move
ECO_PLAN = $(ECO_MATCH)/plan.tcl
eco-match: $(ECO_PLAN)

$(ECO_PLAN): $(ECO_START_SYNTH) $(ECO_SYNTH) $(ECO_RECTIFY) eco/cone_match.py
	python3 eco/cone_match.py $(ECO_START_SYNTH) $(ECO_SYNTH) $(ECO_LIBERTY) $(ECO_MATCH) $(ECO_RECTIFY)

$(ECO_SYNTH):
	@echo "eco: no $(ECO_SYNTH); run make eco-synth first"; exit 1

# Prove the start netlist with the plan applied equal to the patched synthesis, and
# write it as the ECO's netlist, which its sign-off reads as the synthesized netlist
ECO_NETLIST = $(ECO_BUILD)/netlist/portofino_pex_eco.v
eco-equiv eco-netlist: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_PLAN) $(ECO_START_SYNTH) $(ECO_SYNTH) eco/eco_equiv.py eco/cone_match.py
	mkdir -p $(dir $(ECO_NETLIST))
	python3 eco/eco_equiv.py $(ECO_START_SYNTH) $(ECO_SYNTH) $(ECO_LIBERTY) $(ECO_MATCH)/plan.json $(ECO_BUILD)/equiv \
	    $(ECO_NETLIST).new
	mv $(ECO_NETLIST).new $(ECO_NETLIST)

# A plan whose first two mismatch_mask pins swap their sources must fail the proof
eco-equiv-bad:
	mkdir -p $(ECO_BUILD)/cases
	python3 -c 'import json, sys; plan = json.load(open(sys.argv[1])); \
	    pins = [item for item in plan["reconnect"] if "mismatch_mask" in item[0]][:2]; \
	    pins[0][3], pins[1][3] = pins[1][3], pins[0][3]; \
	    json.dump(plan, open(sys.argv[2], "w"))' $(ECO_MATCH)/plan.json $(ECO_BUILD)/cases/plan_swapped.json
	if python3 eco/eco_equiv.py $(ECO_START_SYNTH) $(ECO_SYNTH) $(ECO_LIBERTY) $(ECO_BUILD)/cases/plan_swapped.json \
	    $(ECO_BUILD)/cases/equiv_swapped > $(ECO_BUILD)/cases/equiv_swapped.log 2>&1; \
	    then echo "eco-equiv-bad: the proof passed two swapped pins"; exit 1; fi
	grep '^FAIL eco equivalence: abc cec did not prove' $(ECO_BUILD)/cases/equiv_swapped.log
	@echo "eco-equiv-bad: the proof failed as expected"

# List the start nets with a load pin within ECO_SLEW_WATCH_MARGIN (ps) of the slew limit
# on the start's own route and extraction (eco/eco_slew_watch.tcl), for the layout
ECO_SLEW_WATCH_MARGIN = 20
ECO_SLEW_WATCH_LIST = $(ECO_REPORTS)/eco_slew_watch.txt
ECO_START_SPEF ?= $(dir $(ECO_START))6_final.spef
eco-slew-watch: $(ECO_SLEW_WATCH_LIST)

$(ECO_SLEW_WATCH_LIST): $(ECO_START) $(ECO_START_SPEF) eco/eco_slew_watch.tcl flow/eco_session.tcl \
    constraints/portofino_pex_func.sdc constraints/portofino_pex_shift.sdc
	mkdir -p $(ECO_REPORTS)
	ECO_SOURCE_DB=$(abspath $(ECO_START)) ECO_SPEF=$(abspath $(ECO_START_SPEF)) \
	ECO_SHIFT_SDC_FILE=$(PROJECT)/constraints/portofino_pex_shift.sdc \
	ECO_SLEW_WATCH_MARGIN=$(ECO_SLEW_WATCH_MARGIN) ECO_SLEW_WATCH_LIST=$@.new \
	    $(ECO_ORFS) FLOW_VARIANT=watch $(MEND_CORNERS) run RUN_SCRIPT=$(PROJECT)/eco/eco_slew_watch.tcl \
	    RUN_LOG_NAME_STEM=eco_slew_watch
	mv $@.new $@

# Edit, place and route globally, then route in detail and fill in a session of its own
ECO_LAYOUT_DB = $(ECO_RESULTS)/eco_global_route.odb
eco-layout: $(ECO_LAYOUT_DB)

$(ECO_LAYOUT_DB): $(ECO_PLAN) $(ECO_START) $(ECO_START_SDC) $(ECO_SLEW_WATCH_LIST) eco/eco_layout.tcl
	$(ECO_LAYOUT_RUN) ECO_SLEW_WATCH_LIST=$(ECO_SLEW_WATCH_LIST) RUN_LOG_NAME_STEM=eco_layout

# The route routes every signal net from its guide (eco/eco_route.tcl, 75 to 91 minutes
# at 45 GB in runs e11, e13 and e14). With ECO_ROUTE_HELD at 1 it holds every wire that
# the ECO left instead (flow/eco_held_route.py), routes the unrouted nets among them and
# routes again, pass by pass, the nets at every marker that its check finds; on the
# ECO's 1,624 nets the router's own violations did not converge (run e06), and the
# passes do not reach zero markers on fewer nets either (run r26).
ECO_ROUTE_HELD ?= 0
ECO_LOGS = $(abspath $(ECO_FLOW))/logs/asap7/portofino_pex/base
eco-route: $(ECO_RESULTS)/6_1_fill.odb

ifeq ($(ECO_ROUTE_HELD),1)
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_LAYOUT_DB) flow/eco_held_route.py
	mkdir -p $(ECO_LOGS)
	fill_cells="$$($(ECO_ORFS) -s print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')"; \
	test -n "$$fill_cells" || { echo "eco-route: no FILL_CELLS from the flow"; exit 1; }; \
	RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) LOG_DIR=$(ECO_LOGS) NUM_CORES=$(ECO_ROUTE_THREADS) \
	ECO_ROUTE_SDC=$(abspath $(ECO_START_SDC)) ECO_FILL_PREFIX=ECO_FILL_ ECO_FILL_CELLS="$$fill_cells" ECO_ROUTE_OUT=6_1_fill \
	ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) \
	    openroad -python -no_splash $(PROJECT)/flow/eco_held_route.py eco_global_route \
	    2>&1 | tee $(ECO_LOGS)/eco_route.log; test $${PIPESTATUS[0]} -eq 0
else
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_LAYOUT_DB) eco/eco_route.tcl
	$(call ECO_ORFS_AT,$(ECO_ROUTE_THREADS)) run RUN_SCRIPT=$(PROJECT)/eco/eco_route.tcl RUN_LOG_NAME_STEM=eco_route \
	    ECO_START_SDC=$(abspath $(ECO_START_SDC)) ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) \
	    ECO_THREADS=$(ECO_ROUTE_THREADS) ECO_ROUTE_MEMORY_GB=$(ECO_ROUTE_MEMORY_GB) ECO_ROUTE_FRESH=$(ECO_ROUTE_FRESH)
endif

# The final report and the GDS, then the boundary comparison
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds

# The threshold voltage round on the routed ECO, variant vt: faster cells on the setup
# paths short of ECO_VT_SETUP_MARGIN (ps, eco/eco_vt_setup.tcl), a slower capturing leaf
# buffer where no faster cell is left, slower cells on port hold paths and faster drivers
# of pins over the slew limit, then the frozen block's own round for hold
# (flow/eco_vt_hold.tcl) on the result, with no wire changed. ECO_VT_RETRY=1 tries each
# cell again for each endpoint and at each faster voltage, and ECO_VT_HOLD_LEAF=1 gives
# the capturing leaf of a port hold miss with no slower data path cell a faster voltage
# (eco/eco_vt_setup.tcl). Its
# database is the ECO's signed one. In run e11's sign-off, setup read -89 ps at SS where
# its placement estimates had read -5 ps.
ECO_VT_SETUP_MARGIN = 3
ECO_VT_RESULTS = $(abspath $(ECO_FLOW))/results/asap7/portofino_pex/vt
ECO_VT_REPORTS = $(abspath $(ECO_FLOW))/reports/asap7/portofino_pex/vt
ECO_SIGNED_RESULTS = $(ECO_VT_RESULTS)
ECO_VT_SESSION = ECO_SPEF=$(ECO_RESULTS)/6_final.spef ECO_SHIFT_SDC_FILE=$(PROJECT)/constraints/portofino_pex_shift.sdc

$(ECO_VT_RESULTS)/6_0_vt_setup.odb: $(ECO_RESULTS)/6_final.odb eco/eco_vt_setup.tcl flow/vt_swap.tcl flow/eco_session.tcl \
    constraints/portofino_pex_func.sdc constraints/portofino_pex_shift.sdc
	mkdir -p $(ECO_VT_RESULTS) $(ECO_VT_REPORTS)
	ECO_SOURCE_DB=$(ECO_RESULTS)/6_final.odb $(ECO_VT_SESSION) ECO_VT_SETUP_MARGIN=$(ECO_VT_SETUP_MARGIN) ECO_VT_HOLD_MARGIN=$(ECO_VT_HOLD_MARGIN) \
	ECO_VT_OUT=$(ECO_VT_RESULTS)/6_0_vt_setup.odb ECO_VT_LIST=$(ECO_VT_REPORTS)/eco_vt_setup_swapped.txt ECO_VT_RETRY=1 ECO_VT_HOLD_LEAF=1 \
	    $(ECO_ORFS) FLOW_VARIANT=vt $(MEND_CORNERS) run RUN_SCRIPT=$(PROJECT)/eco/eco_vt_setup.tcl RUN_LOG_NAME_STEM=6_0_vt_setup

# The cells' wires are unchanged, so the routed ECO's extraction still serves
$(ECO_VT_RESULTS)/6_1_fill.odb: $(ECO_VT_RESULTS)/6_0_vt_setup.odb flow/eco_vt_hold.tcl flow/vt_swap.tcl
	ECO_SOURCE_DB=$(ECO_VT_RESULTS)/6_0_vt_setup.odb $(ECO_VT_SESSION) ECO_VT_HOLD_MARGIN=$(ECO_VT_HOLD_MARGIN) \
	ECO_VT_SDC=$(ECO_RESULTS)/6_1_fill.sdc \
	    $(ECO_ORFS) FLOW_VARIANT=vt $(MEND_CORNERS) run RUN_SCRIPT=$(PROJECT)/flow/eco_vt_hold.tcl RUN_LOG_NAME_STEM=6_0_vt_hold

$(ECO_VT_RESULTS)/6_final.odb: $(ECO_VT_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) FLOW_VARIANT=vt do-6_report
	cp $(ECO_VT_RESULTS)/6_1_fill.sdc $(ECO_VT_RESULTS)/6_final.sdc

$(ECO_VT_RESULTS)/6_final.gds: $(ECO_VT_RESULTS)/6_final.odb
	$(ECO_ORFS) FLOW_VARIANT=vt do-gds

eco-final: $(ECO_SIGNED_RESULTS)/6_final.gds $(ECO_NETLIST)
	$(MAKE) --no-print-directory eco-boundary

# Write the ECO's boundary DEF and hold it to the start's
eco-boundary:
	cd $(PROJECT) && BOUNDARY_DB=$(ECO_SIGNED_RESULTS)/6_final.odb \
	    BOUNDARY_DEF=$(ECO_SIGNED_RESULTS)/portofino_pex_boundary.def \
	    openroad -no_init -no_splash -exit -threads 1 scripts/boundary_def.tcl
	python3 eco/boundary_compare.py $(ECO_START_BOUNDARY) $(ECO_SIGNED_RESULTS)/portofino_pex_boundary.def

# A copy of the start's boundary with ctl_check_fail moved by one M3 pitch must fail
eco-boundary-bad:
	mkdir -p $(ECO_BUILD)/cases
	perl -pe 's/FIXED \( (\d+) /"FIXED ( " . ($$1 + 72) . " "/e if /^- ctl_check_fail /../^  ;/' \
	    $(ECO_START_BOUNDARY) > $(ECO_BUILD)/cases/boundary_pin_moved.def
	if python3 eco/boundary_compare.py $(ECO_START_BOUNDARY) $(ECO_BUILD)/cases/boundary_pin_moved.def \
	    > $(ECO_BUILD)/cases/boundary_pin_moved.log 2>&1; \
	    then echo "eco-boundary-bad: the comparison passed a moved pin"; exit 1; fi
	grep '^FAIL pin ctl_check_fail:' $(ECO_BUILD)/cases/boundary_pin_moved.log
	@echo "eco-boundary-bad: the comparison failed as expected"

# Probe, outside make signoff: the ECO layout with the settings given on the command line,
# up to the incremental global route, in a folder of its own (build/eco/probe/NAME), so
# that the layout of the signed ECO stays as it is
ECO_PROBE_NAME ?= e16p
ECO_PROBE = $(abspath $(ECO_BUILD))/probe/$(ECO_PROBE_NAME)
.PHONY: eco-layout-probe
eco-layout-probe: $(ECO_PLAN) $(ECO_SLEW_WATCH_LIST)
	mkdir -p $(ECO_PROBE)/results $(ECO_PROBE)/reports
	$(ECO_ORFS) FLOW_VARIANT=$(ECO_PROBE_NAME) run RUN_SCRIPT=$(PROJECT)/eco/eco_layout.tcl RUN_LOG_NAME_STEM=eco_layout \
	    ECO_START_DB=$(abspath $(ECO_START)) ECO_START_SDC=$(abspath $(ECO_START_SDC)) ECO_PLAN=$(ECO_PLAN) \
	    ECO_RESULTS=$(ECO_PROBE)/results ECO_REPORTS=$(ECO_PROBE)/reports ECO_THREADS=$(ECO_THREADS) \
	    ECO_FEED_TAP=$(ECO_FEED_TAP) ECO_REPAIR_SLEW_MARGIN=$(ECO_REPAIR_SLEW_MARGIN) ECO_SLEW_WATCH_LIST=$(ECO_SLEW_WATCH_LIST)

# List the start cells that the ECO removed under [frozen] except in the ECO's sign-off file
eco-except:
	python3 eco/frozen_except.py $(ECO_REPORTS)/eco_removed.txt $(ECO_CONFIG)

# The project's own checks on the ECO's routed database, with the parasitics of its own
# sign-off run, in a work folder of their own
ECO_CHECKS = scan-flush cell-mix clock-report m7-reserved
ECO_CHECKS_DB = $(ECO_SIGNED_RESULTS)/6_final.odb

eco-checks:
	@test -f $(ECO_CHECKS_DB) || { echo "FAIL eco-checks: no $(ECO_CHECKS_DB)"; exit 1; }
	status=0; \
	for check in $(ECO_CHECKS); do \
	    echo "eco-checks: make $$check"; \
	    $(MAKE) --no-print-directory $$check CHECKS_WORK=$(abspath $(ECO_BUILD))/checks \
	        SCAN_FLUSH_DB=$(ECO_CHECKS_DB) CELL_MIX_DB=$(ECO_CHECKS_DB) CLOCK_REPORT_DB=$(ECO_CHECKS_DB) \
	        M7_RESERVED_DB=$(ECO_CHECKS_DB) \
	        CLOCK_REPORT_PARASITICS=$(abspath $(SIGNOFF_OUT))/portofino_pex_eco/parasitics || status=1; \
	done; \
	exit $$status

# Draw the ECO's routed layout by unit, with the cells that the ECO added in a colour
# of their own
eco-picture:
	PICTURE_DB=$(ECO_SIGNED_RESULTS)/6_final.odb PICTURE_BOXES=$(ECO_REPORTS)/6_final_boxes.txt \
	    PICTURE_MARKED=$(ECO_REPORTS)/eco_added.txt \
	    openroad -no_init -no_splash -exit -threads 4 $(PROJECT)/scripts/layout_picture.tcl
	$(PYTHON_EXE) $(PROJECT)/scripts/layout_picture.py $(ECO_REPORTS)/6_final_boxes.txt $(ECO_REPORTS)/6_final.png
