# Portofino-PEX hand-off views

HANDOFF_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow

# Source layout, by default the frozen block's signed database (the routed run after
# its timing ECO) and its sign-off parasitics
HANDOFF_NAME ?= frozen
HANDOFF_RESULTS ?= $(SIGNED_RESULTS)
HANDOFF_DB ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_NETLIST ?= $(HANDOFF_RESULTS)/6_final.v
HANDOFF_BOUNDARY ?= $(HANDOFF_RESULTS)/portofino_pex_boundary.def
HANDOFF_PARASITICS ?= $(HANDOFF_PROJECT)/build/signoff/portofino_pex/parasitics

HANDOFF_OUT = $(HANDOFF_PROJECT)/build/handoff/$(HANDOFF_NAME)
HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_THREADS ?= 3
HANDOFF_OPENROAD = env -u SCAN_ENABLE_FREE openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_MODES = func shift

# Ask the flow for a corner's libraries, macros included
handoff_libs = $$($(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(HANDOFF_PROJECT)/flow/config.mk \
	WORK_HOME=$(HANDOFF_WORK)/orfs print-$(1) | sed -n 's/^$(1): //p')

# Fail unless the file exists
require = test -f $(1) || { echo "FAIL handoff: no $(2) at $(1)"; exit 1; }

.PHONY: handoff handoff-one handoff-inputs handoff-gds handoff-boundary handoff-netlist handoff-spef \
	handoff-liberty handoff-lef handoff-sdc handoff-check handoff-check-bad

# The frozen block's views, then the byte-lane mask ECO's from its routed database and
# its own sign-off parasitics
handoff:
	$(MAKE) --no-print-directory -j 1 handoff-one
	$(MAKE) --no-print-directory -j 1 handoff-one HANDOFF_NAME=eco HANDOFF_RESULTS=$(ECO_SIGNED_RESULTS) \
	    HANDOFF_PARASITICS=$(HANDOFF_PROJECT)/build/signoff/portofino_pex_eco/parasitics

# The views of one layout
handoff-one:
	$(MAKE) --no-print-directory -j 1 handoff-inputs handoff-gds handoff-boundary handoff-netlist \
	    handoff-spef handoff-liberty handoff-lef handoff-sdc handoff-check

handoff-inputs:
	@$(call require,$(HANDOFF_DB),database)
	@$(call require,$(HANDOFF_GDS),GDS)
	@$(call require,$(HANDOFF_NETLIST),netlist)
	@$(call require,$(HANDOFF_BOUNDARY),boundary DEF)
	@$(call require,$(HANDOFF_PARASITICS)/SS.spef,slow-corner SPEF)
	@$(call require,$(HANDOFF_PARASITICS)/FF.spef,fast-corner SPEF)
	mkdir -p $(HANDOFF_OUT) $(HANDOFF_WORK)
	@echo "handoff: $(HANDOFF_NAME) from $(HANDOFF_DB)"

handoff-gds: handoff-inputs
	cp $(HANDOFF_GDS) $(HANDOFF_OUT)/portofino_pex.gds

handoff-boundary: handoff-inputs
	cp $(HANDOFF_BOUNDARY) $(HANDOFF_OUT)/portofino_pex_boundary.def

handoff-netlist: handoff-inputs
	cp $(HANDOFF_NETLIST) $(HANDOFF_OUT)/portofino_pex.v

# ASAP7 has one extraction rule set, so the corners' SPEF files are normally the same
# and one is handed off. A fast corner that differs is handed off beside it.
handoff-spef: handoff-inputs
	cp $(HANDOFF_PARASITICS)/SS.spef $(HANDOFF_OUT)/portofino_pex.spef
	rm -f $(HANDOFF_OUT)/portofino_pex_fast.spef
	cmp -s $(HANDOFF_PARASITICS)/SS.spef $(HANDOFF_PARASITICS)/FF.spef || \
	    cp $(HANDOFF_PARASITICS)/FF.spef $(HANDOFF_OUT)/portofino_pex_fast.spef

# Each corner's model is written in a session of its own, from the functional
# constraints without set_driving_cell. SCAN_ENABLE_FREE leaves scan_en free and
# launches it and the scan ports from the clock edge, as in the flow, so that the
# model has scan_en's setup and hold arcs, which shift and capture depend on.
handoff-liberty: handoff-inputs
	sed '/^[[:space:]]*set_driving_cell/d' $(HANDOFF_PROJECT)/constraints/portofino_pex_func.sdc \
	    > $(HANDOFF_WORK)/portofino_pex_func_undriven.sdc
	if grep -n set_driving_cell $(HANDOFF_WORK)/portofino_pex_func_undriven.sdc; then \
	    echo "FAIL handoff: set_driving_cell is left in the model's constraints"; exit 1; fi
	set -o pipefail; \
	for corner in slow fast; do \
	    case $$corner in slow) libs="$(call handoff_libs,SLOW_LIB_FILES)"; spef=SS;; \
	                     fast) libs="$(call handoff_libs,FAST_LIB_FILES)"; spef=FF;; esac; \
	    test -n "$$libs" || { echo "FAIL handoff: the flow gave no $$corner libraries"; exit 1; }; \
	    SCAN_ENABLE_FREE=1 HANDOFF_CORNER=$$corner HANDOFF_LIBS="$$libs" HANDOFF_DB=$(HANDOFF_DB) \
	        HANDOFF_SPEF=$(HANDOFF_PARASITICS)/$$spef.spef \
	        HANDOFF_SDC=$(HANDOFF_WORK)/portofino_pex_func_undriven.sdc \
	        HANDOFF_LIB=$(HANDOFF_OUT)/portofino_pex_$$corner.lib \
	        openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) $(HANDOFF_PROJECT)/scripts/handoff_liberty.tcl \
	        2>&1 | tee $(HANDOFF_WORK)/liberty_$$corner.log || exit 1; \
	done

handoff-lef: handoff-inputs
	set -o pipefail; HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LEF=$(HANDOFF_OUT)/portofino_pex.lef \
	    $(HANDOFF_OPENROAD) $(HANDOFF_PROJECT)/scripts/handoff_lef.tcl 2>&1 | tee $(HANDOFF_WORK)/lef.log

handoff-sdc: handoff-inputs
	set -o pipefail; \
	slow="$(call handoff_libs,SLOW_LIB_FILES)"; fast="$(call handoff_libs,FAST_LIB_FILES)"; \
	test -n "$$slow" -a -n "$$fast" || { echo "FAIL handoff: the flow gave no libraries"; exit 1; }; \
	for mode in $(HANDOFF_MODES); do \
	    HANDOFF_SLOW_LIBS="$$slow" HANDOFF_FAST_LIBS="$$fast" HANDOFF_DB=$(HANDOFF_DB) \
	        HANDOFF_SLOW_SPEF=$(HANDOFF_PARASITICS)/SS.spef HANDOFF_FAST_SPEF=$(HANDOFF_PARASITICS)/FF.spef \
	        HANDOFF_MODE_SDC=$(HANDOFF_PROJECT)/constraints/portofino_pex_$$mode.sdc \
	        HANDOFF_SDC=$(HANDOFF_OUT)/portofino_pex_$$mode.sdc \
	        $(HANDOFF_OPENROAD) $(HANDOFF_PROJECT)/scripts/handoff_sdc.tcl \
	        2>&1 | tee $(HANDOFF_WORK)/sdc_$$mode.log || exit 1; \
	done

# Check the views against each other and the boundary DEF, then list them
handoff-check:
	$(PYTHON_EXE) $(HANDOFF_PROJECT)/scripts/handoff_check.py $(HANDOFF_OUT)

# A fast model no faster than the slow one, an abstract that covers the reserved
# tracks, constraints left unresolved, a model without scan_en's arcs and shift
# constraints that hold scan_en must each fail the check
define handoff_case
if $(PYTHON_EXE) $(HANDOFF_PROJECT)/scripts/handoff_check.py $(HANDOFF_WORK)/bad/$(1) \
    > $(HANDOFF_WORK)/bad/$(1).log 2>&1; \
    then echo "handoff-check-bad: the check passed the $(1) case"; exit 1; fi
grep '$(2)' $(HANDOFF_WORK)/bad/$(1).log
endef

handoff-check-bad:
	rm -rf $(HANDOFF_WORK)/bad
	$(PYTHON_EXE) $(HANDOFF_PROJECT)/tests/cases/handoff_bad.py $(HANDOFF_OUT) $(HANDOFF_WORK)/bad \
	    $(HANDOFF_PROJECT)/constraints/portofino_pex_func.sdc
	$(call handoff_case,corners,^FAIL liberty corners: fast clock-to-output below slow on 0 of)
	$(call handoff_case,tracks,^FAIL lef reserved tracks: 0 of)
	$(call handoff_case,unresolved,^FAIL sdc func: unresolved)
	$(call handoff_case,scan_arcs,^FAIL liberty slow scan_en: no setup)
	$(call handoff_case,scan_held,^FAIL sdc shift scan_en: held)
	@echo "handoff-check-bad: the check failed every bad case as expected"
