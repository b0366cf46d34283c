# Portofino-PEX flow settings

export PLATFORM = asap7
export DESIGN_NAME = portofino_pex
export DESIGN_NICKNAME = portofino_pex

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR := $(PROJECT_DIR)/flow
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeregfile_64x64

# sources and constraints
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/portofino_pex_func.sdc
export SCAN_ENABLE_FREE = 1

# macros
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# cells and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# synthesis
# Synthesis maps against the slow corner, because the platform's default corner is the fast one.
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# floorplan
# DIE_AREA is the outline fixed at RTL freeze, sized in the implementation plan for 52%
# starting utilization. The core is inset by at least four sites at the sides and one
# row at the top and bottom, so that the row-end taps and the M1 and M2 rails stay
# clear of the die edge, and pin shapes (0.144 um deep) overhang no row. The core is
# a whole number of sites (6,121) and rows (820).
export DIE_AREA = 0 0 331 222
export CORE_AREA = 0.216 0.27 330.75 221.67
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl

# timing repair
# The final report reads the extracted parasitics at each corner, which leaves its hold
# within a few ps of sign-off, so 10 ps of margin covers it. A larger margin puts a
# hold buffer on most of the 14,000 scan paths from QN to SI.
export HOLD_SLACK_MARGIN = 10
# Setup is repaired to 15 ps past zero. In run r16 the detailed route left 17.3 ps of
# setup misses after a repair on the global routes to zero, and in runs r18 and r20 a
# route moved slack by about 20 ps against the estimate it was repaired on.
export SETUP_SLACK_MARGIN = 15

# A delay buffer for a clock gate's clock pin, at the tree's threshold voltage
export GATE_DELAY_CELL = BUFx2_ASAP7_75t_L

# clock tree
# The repair that the flow runs after the tree is replaced by cts_repair.tcl, which
# first reads the constraints again so that the port budgets follow the built tree.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE = $(SDC_FILE)

# routing
# Repair runs again on the global routes. Run r10 had skipped it, because hold repair on
# the unbalanced r09 tree had not converged after 25 minutes, and so repair_design never
# ran after the tree (slews up to 487 ps on scan_mode and scan_en in run full1).
# The slew and capacitance margins leave room for the routed wires. In sign-off run
# full2 the routed wires of one buffer tree gave 391 ps against the 320 ps limit after a
# repair with a 15% slew margin, 22% over, so the slew margin is 25%.
# The repair on the global routes runs in post_global_route.tcl, after the constraints
# are read again, so the flow's own is skipped.
export SKIP_INCREMENTAL_REPAIR = 1
export SLEW_MARGIN = 25
export CAP_MARGIN = 15
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route.tcl

# finishing
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
