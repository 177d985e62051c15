# ECO layouts on the routed database, included by the top Makefile
#
# ECO 1 is applied to the base layout (PNR_DIR), ECO 2 to ECO 1's layout and ECO 3 to ECO 2's.
# Each ECO has its patched RTL in build/ECO-pnr/src and that RTL's synthesis in
# build/ECO-pnr/synth, which give the new registers their names and the
# equivalence check its reference. The layout goes to build/ECO/pnr, laid out
# as the base's final stage lays out PNR_DIR.

ECO_PNR_TREE = rtl tb model tests doc constraints signoff tools design.json
ECO_PNR_PATCHES_eco1 = eco/eco1.patch
ECO_PNR_PATCHES_eco2 = eco/eco1.patch eco/eco2.patch
ECO_PNR_PATCHES_eco3 = eco/eco1.patch eco/eco2.patch eco/eco3.patch
ECO_PNR_BASE_eco1 = $(PNR_DIR)
ECO_PNR_BASE_eco2 = build/eco1/pnr
ECO_PNR_BASE_eco3 = build/eco2/pnr

# ECO 3 changes ECO 2's routed layout in metal alone, so its synthesis keeps the registers
# that layout holds where the RTL still has them. ECO 2's does the same with ECO 1's layout,
# since without it the equivalence check found no relation between the registers.
ECO_REGISTERS_LIKE_eco2 = build/eco1/pnr/final.v
ECO_REGISTERS_LIKE_eco3 = build/eco2/pnr/final.v

# ECO 3 puts spare flops to use, whose names its layout script maps to the registers of the RTL
# for the equivalence check
ECO_EQUIV_NAMES_eco3 = build/eco3/pnr/reports/spare_registers.txt

# ECO 3 changes metal alone, so it takes no threshold swaps after routing
ECO_PNR_CLOSURE_eco1 = yes
ECO_PNR_CLOSURE_eco2 = yes
ECO_PNR_CLOSURE_eco3 =
ECO_PNR_SCRIPTS = eco/edit.tcl eco/layout.tcl $(FLOW_SCRIPTS) flow/timing.tcl flow/clock_report.tcl \
  flow/closure.tcl flow/closure_apply.tcl

# The layout scripts take PNR_DIR from the environment, and make leaves a private value that is
# set through a pattern out of the environment, so the ECO's folders are set on these names.
ECO_PNR_OUTPUTS = final.def final.odb final.v final.spef reports/scan_chains.rpt

.PHONY: eco1-pnr eco2-pnr eco3-pnr eco1-equiv eco2-equiv eco3-equiv eco1-scan-sim eco2-scan-sim eco3-scan-sim \
  eco-disturbance eco-disturbance-bad

define eco_pnr_rules
$(1)-pnr: build/$(1)/pnr/final.def build/$(1)/pnr/final.gds

# patched copy of the tree and its synthesis
INPUTS_$(1)_pnr_synth = $(ECO_PNR_PATCHES_$(1)) $(ECO_REGISTERS_LIKE_$(1)) $$(INPUTS_synth)
SETTINGS_$(1)_pnr_synth = $$(SETTINGS_synth)

build/$(1)-pnr/synth/smse.v build/$(1)-pnr/synth/registers.tsv: private SYNTH_DIR = build/$(1)-pnr/synth
build/$(1)-pnr/synth/smse.v build/$(1)-pnr/synth/registers.tsv: \
    private FUNC_SDC = build/$(1)-pnr/src/constraints/smse_func.sdc
build/$(1)-pnr/synth/smse.v build/$(1)-pnr/synth/registers.tsv: \
    private SYNTH_REGISTERS_LIKE = $(ECO_REGISTERS_LIKE_$(1))
build/$(1)-pnr/synth/smse.v build/$(1)-pnr/synth/registers.tsv &: $(STAMP_DIR)/$(1)_pnr_synth.sha256
	rm -rf build/$(1)-pnr/src build/$(1)-pnr/synth
	mkdir -p build/$(1)-pnr/src build/$(1)-pnr/synth
	cp -r $(ECO_PNR_TREE) build/$(1)-pnr/src/
	for patch in $(ECO_PNR_PATCHES_$(1)); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d build/$(1)-pnr/src < $$$$patch || exit 1; \
	done
	$(PYTHON) -c 'import json; print("\n".join("build/$(1)-pnr/src/" + name for name in json.load(open("build/$(1)-pnr/src/design.json"))["files"]))' \
	  > build/$(1)-pnr/synth/files.f
	$$(synthesize)

# layout, timing in both modes at SS and FF, GDS
INPUTS_$(1)_pnr = $(ECO_PNR_BASE_$(1))/final.odb $(ECO_PNR_BASE_$(1))/reports/scan_chains.rpt \
  build/$(1)-pnr/synth/registers.tsv eco/$(1).tcl $(ECO_PNR_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC)
SETTINGS_$(1)_pnr = $$(FLOW_SETTINGS)
INPUTS_$(1)_gds = build/$(1)/pnr/final.def flow/gds.py
SETTINGS_$(1)_gds = $$(GDS_SETTINGS)

$(addprefix build/$(1)/pnr/,$(ECO_PNR_OUTPUTS)): private PNR_DIR = build/$(1)/pnr
$(addprefix build/$(1)/pnr/,$(ECO_PNR_OUTPUTS)): private VIEWS_DIR = build/$(1)/views
$(addprefix build/$(1)/pnr/,$(ECO_PNR_OUTPUTS)) &: $(STAMP_DIR)/$(1)_pnr.sha256
	mkdir -p build/$(1)/pnr/reports build/$(1)/views
	ECO_BASE=$(ECO_PNR_BASE_$(1))/final.odb ECO_REGISTERS=build/$(1)-pnr/synth/registers.tsv \
	  $$(call pnr_script,eco/$(1).tcl)
	$(if $(ECO_PNR_CLOSURE_$(1)),CLOSURE_DB=build/$(1)/pnr/final.odb $$(call pnr_stage,closure))
	$(if $(ECO_PNR_CLOSURE_$(1)),$$(call pnr_stage,closure_apply))
	TIMING_MODE=func $$(call pnr_stage,timing)
	mv build/$(1)/pnr/timing.log build/$(1)/pnr/timing_func.log
	TIMING_MODE=shift $$(call pnr_stage,timing)
	mv build/$(1)/pnr/timing.log build/$(1)/pnr/timing_shift.log
	cat build/$(1)/pnr/reports/final_timing_func.rpt build/$(1)/pnr/reports/final_timing_shift.rpt

build/$(1)/pnr/final.gds: $(STAMP_DIR)/$(1)_gds.sha256
	$(PYTHON) flow/gds.py build/$(1)/pnr/final.def $$@ $$(GDS_SETTINGS)

# the routed netlist against the patched RTL, scan enable held at 0
$(1)-equiv: private EQUIV_NETLIST = build/$(1)/pnr/final.v
$(1)-equiv: private SYNTH_DIR = build/$(1)-pnr/synth
$(1)-equiv: private EQUIV_DIR = build/$(1)-pnr/equiv
$(1)-equiv: private EQUIV_NAMES = $(ECO_EQUIV_NAMES_$(1))
$(1)-equiv: build/$(1)/pnr/final.v build/$(1)-pnr/synth/smse.v
	$$(equivalence)

# scan shift through every chain of the ECO's netlist
$(1)-scan-sim: build/$(1)/pnr/final.v build/$(1)/pnr/reports/scan_chains.rpt
	$$(MAKE) --no-print-directory scan-sim GATE_PNR_DIR=build/$(1)/pnr GATE_DIR=build/$(1)/gate
endef

$(foreach eco,eco1 eco2 eco3,$(eval $(call eco_pnr_rules,$(eco))))

# Cells added, removed, resized and moved, nets rerouted, timing before and
# after and the die and macros, for each ECO against the layout below it
ECO_PNR_DISTURBANCE = $(PYTHON) eco/disturbance.py --limit 400

eco-disturbance: build/eco1/pnr/final.def build/eco2/pnr/final.def build/eco3/pnr/final.def
	$(ECO_PNR_DISTURBANCE) --name "ECO 1" $(PNR_DIR) build/eco1/pnr > build/eco1/disturbance.txt; \
	  first=$$?; cat build/eco1/disturbance.txt; \
	  $(ECO_PNR_DISTURBANCE) --name "ECO 2" build/eco1/pnr build/eco2/pnr > build/eco2/disturbance.txt; \
	  second=$$?; cat build/eco2/disturbance.txt; \
	  $(ECO_PNR_DISTURBANCE) --metal-only --name "ECO 3" build/eco2/pnr build/eco3/pnr > build/eco3/disturbance.txt; \
	  third=$$?; cat build/eco3/disturbance.txt; \
	  test $$first -eq 0 -a $$second -eq 0 -a $$third -eq 0

# Bad case: ECO 1 with one macro shifted, against a limit of ten cells, must
# fail for both.
eco-disturbance-bad: build/eco1/pnr/final.def
	rm -rf build/eco1/bad
	mkdir -p build/eco1/bad
	cp -r build/eco1/pnr/reports build/eco1/bad/
	sed -E '0,/^( *- \S+ fakeram_\S+ .*\+ [A-Z]+ \( )([0-9]+)/s//\1999\2/' build/eco1/pnr/final.def > build/eco1/bad/final.def
	@if $(PYTHON) eco/disturbance.py --limit 10 --name "ECO 1, macro shifted" $(PNR_DIR) build/eco1/bad \
	    > build/eco1/bad/disturbance.txt; then \
	  echo "the disturbance check passed the bad case"; exit 1; fi
	@grep "^DISTURBANCE FAIL" build/eco1/bad/disturbance.txt
	@grep -q "more than 10" build/eco1/bad/disturbance.txt && grep -q "macros changed" build/eco1/bad/disturbance.txt || \
	  { echo "the disturbance check failed the bad case, but not for both reasons"; exit 1; }

# Bad cases of the metal-only check: ECO 3 with one cell moved, and ECO 3 with the
# first 300 nets renamed, which rewires more than 400 cells. Each must fail for
# its own reason.
eco-disturbance-bad-metal: build/eco3/pnr/final.def
	rm -rf build/eco3/bad
	mkdir -p build/eco3/bad/moved build/eco3/bad/rewired
	cp -r build/eco3/pnr/reports build/eco3/bad/moved/
	cp -r build/eco3/pnr/reports build/eco3/bad/rewired/
	awk '/^COMPONENTS / { section = 1 } section && !done && match($$0, /\+ PLACED \( [0-9]+ /) { \
	    x = substr($$0, RSTART + 11, RLENGTH - 12); \
	    $$0 = substr($$0, 1, RSTART + 10) (x + 1080) " " substr($$0, RSTART + RLENGTH); done = 1 } { print }' \
	  build/eco3/pnr/final.def > build/eco3/bad/moved/final.def
	awk '/^NETS / { section = 1 } /^END NETS/ { section = 0 } \
	    section && renamed < 300 && /^ *- / { sub(/^ *- [^ ]+/, "&_renamed"); renamed++ } { print }' \
	  build/eco3/pnr/final.def > build/eco3/bad/rewired/final.def
	@for case in moved rewired; do \
	  if $(PYTHON) eco/disturbance.py --limit 400 --metal-only --name "ECO 3, $$case" build/eco2/pnr \
	      build/eco3/bad/$$case > build/eco3/bad/$$case/disturbance.txt; then \
	    echo "the disturbance check passed the bad case $$case"; exit 1; fi; \
	  grep "^DISTURBANCE FAIL" build/eco3/bad/$$case/disturbance.txt; \
	done
	@grep -q "cells moved" build/eco3/bad/moved/disturbance.txt || \
	  { echo "the moved cell was not found"; exit 1; }
	@grep -q "cells rewired, more than 400" build/eco3/bad/rewired/disturbance.txt || \
	  { echo "the rewired cells were not counted"; exit 1; }

# The ECO layouts against the pending list, as the base layout is held in CI
define eco_check_rules
$(1)-layout-check: build/$(1)/pnr/final.def
	$(PYTHON) flow/check_layout.py build/$(1)/pnr/reports signoff/pending --name smse_$(1) --markers eco_drt_check.rpt

# whole sign-off of the revision: patched copy, its synthesis, the ECO layout and GDS
signoff-$(1): build/$(1)/design.json build/$(1)/synth/smse.v build/$(1)/pnr/final.def build/$(1)/pnr/final.gds
	signoff run signoff/smse_$(1).toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS)
endef

$(foreach eco,eco1 eco2 eco3,$(eval $(call eco_check_rules,$(eco))))

.PHONY: eco1-layout-check eco2-layout-check eco3-layout-check signoff-eco1 signoff-eco2 signoff-eco3 \
  eco-disturbance-bad-metal

CI_STEPS += eco1-bench eco2-bench eco3-bench eco1-layout-check eco2-layout-check eco3-layout-check eco1-equiv eco2-equiv \
  eco3-equiv eco-disturbance
SIGNOFF_REVISIONS += signoff-eco1 signoff-eco2 signoff-eco3
OWN_CHECKS += eco1-scan-sim eco2-scan-sim eco3-scan-sim eco-disturbance eco-disturbance-bad eco-disturbance-bad-metal
