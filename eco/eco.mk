# Byte-lane mask ECO: the patch applied to a copy of the frozen sources

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_EDIT := $(ECO_BUILD)/edit
ECO_PATCH := eco/bytelane.patch
ECO_CONFIG := signoff/portofino_pex_eco.toml

.PHONY: eco-src eco-edit eco-patch eco-bench eco-synth eco-cells

# Apply the patch to a fresh copy, whole or not at all
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	@if ! patch -d $(ECO_SRC) -p1 -F0 --batch --forward --dry-run --quiet < $(ECO_PATCH); then \
	    echo "eco: $(ECO_PATCH) does not apply to the frozen files; rebase the edited copy and run make eco-patch"; \
	    exit 1; \
	fi
	patch -d $(ECO_SRC) -p1 -F0 --batch --forward --no-backup-if-mismatch < $(ECO_PATCH)
	python3 eco/design_json.py design.json $(ECO_SRC) tb/pex_mask_test_pkg.sv > $(ECO_BUILD)/design.json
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
