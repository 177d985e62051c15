# The 1.2 GHz speed grade, smse_1200, included by the top Makefile
#
# The grade is the function of ECO 3 (the base RTL with the three ECO patches applied to a
# copy) with clk_core at 833 ps, laid out afresh on the die of the 1.1 GHz block. It is the
# same flow as the base's: this Makefile runs again on the grade's copy of the sources, with
# the grade's constraints, its own settings file read after flow/settings.tcl, and every
# result under build/smse_1200. So `make grade-place` is the base's `make place` for the grade.

GRADE = smse_1200
GRADE_DIR = build/$(GRADE)
GRADE_PATCHES = eco/eco1.patch eco/eco2.patch eco/eco3.patch eco/smse_1200.patch
GRADE_SETTINGS_FILE = flow/$(GRADE).tcl
GRADE_FUNC_SDC = constraints/$(GRADE)_func.sdc
GRADE_SHIFT_SDC = constraints/$(GRADE)_shift.sdc
GRADE_CONFIG = signoff/$(GRADE).toml
GRADE_PERIOD_NS = 0.833

# A trial of the grade's layout (GRADE_TRIAL=NAME) builds in a folder of its own, so that the
# grade's layout stays as it is meanwhile.
GRADE_BUILD = $(if $(GRADE_TRIAL),$(GRADE_DIR)/$(GRADE_TRIAL),$(GRADE_DIR))

# the names that the grade's run of this Makefile takes on its command line
GRADE_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(GRADE_DIR)/design.json \
  PACKAGE=$(GRADE_DIR)/src/rtl/smse_pkg.sv GRADE_SETTINGS=$(GRADE_SETTINGS_FILE) \
  FUNC_SDC=$(GRADE_FUNC_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) SIGNOFF_CONFIG=$(GRADE_CONFIG) \
  SYNTH_DIR=$(GRADE_BUILD)/synth PNR_DIR=$(GRADE_BUILD)/pnr EQUIV_DIR=$(GRADE_BUILD)/equiv \
  STAMP_DIR=$(GRADE_BUILD)/stamps VIEWS_DIR=$(GRADE_BUILD)/views TARGETS_DIR=$(GRADE_BUILD)/targets \
  GATE_DIR=$(GRADE_BUILD)/gate

# patched copy of the tree; a hunk that does not apply exactly stops here
INPUTS_grade_src = $(GRADE_PATCHES) $(ECO_TREE_FILES) flow/grade_design.py
SETTINGS_grade_src = $(GRADE_PERIOD_NS) $(GRADE_FUNC_SDC)

.PHONY: grade grade-src grade-unit grade-bench grade-cells signoff-$(GRADE) grade-class-timing

grade-src: $(GRADE_DIR)/design.json

$(GRADE_DIR)/design.json: $(STAMP_DIR)/grade_src.sha256
	rm -rf $(GRADE_DIR)/src
	mkdir -p $(GRADE_DIR)/src
	cp -r $(ECO_TREE) $(GRADE_DIR)/src/
	for patch in $(GRADE_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(GRADE_DIR)/src < $$patch || exit 1; \
	done
	test -z "$$(find $(GRADE_DIR)/src -name '*.rej' -o -name '*.orig')"
# sign-off reads the paths of design.json from the project's root, and runs the bench at the
# grade's period
	$(PYTHON) flow/grade_design.py $(GRADE_DIR)/src/design.json $(GRADE_DIR)/design.json \
	  --prefix $(GRADE_DIR)/src --clock clk_core $(GRADE_PERIOD_NS) --sdc $(GRADE_FUNC_SDC)

# the unit testbenches of tb/unit on the grade's RTL
grade-unit: $(GRADE_DIR)/design.json
	@failed=0; \
	for script in run.sh run_control.sh run_lane.sh run_dataplane.sh; do \
	  echo "--- tb/unit/$$script"; \
	  sh $(GRADE_DIR)/src/tb/unit/$$script || failed=1; \
	done; \
	test $$failed -eq 0

# the top-level testbench, its mutants and coverage on the grade's RTL, through sign-off
grade-bench: $(GRADE_DIR)/design.json
	signoff run $(GRADE_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/$(GRADE)-bench

# The stages and checks of the base, run for the grade: grade-synth, grade-place, grade-flow and
# the rest do what synth, place and flow do for the base.
GRADE_STEPS = synth floorplan pdn place cts route closure final flow floorplan-ir early equiv \
  floorplan-check target-check scan-sim reset-x-sim signoff-run class-timing
GRADE_TARGETS = $(addprefix grade-,$(GRADE_STEPS))
.PHONY: $(GRADE_TARGETS)

$(GRADE_TARGETS): grade-%: $(GRADE_DIR)/design.json
	+$(GRADE_MAKE) $*

# first synthesis against the machine's fit (DR-20 of the design review)
GRADE_FIT = 110000

grade-cells: grade-synth
	@cells=$$(awk '/^cells, macros aside/ { print $$NF }' $(GRADE_DIR)/synth/counts.txt); \
	  echo "$(GRADE) synthesis: $$cells cells, macros aside (fit of the machine: $(GRADE_FIT))"; \
	  test -n "$$cells" && test $$cells -le $(GRADE_FIT)

# whole sign-off of the grade: its copy, synthesis, layout and GDS
signoff-$(GRADE): $(GRADE_DIR)/design.json
	+$(GRADE_MAKE) signoff-run

# Poly1305 held off SLVT (design review DR-19): each unit's cells by threshold on the grade's
# routed netlist. The bad case puts one Poly1305 register of that netlist on SLVT.
GRADE_VT_ARGS = --lef $(LEF_CELLS) $(LEF_MACROS) --no-slvt poly1305

.PHONY: grade-vt-check grade-vt-check-bad

grade-vt-check: $(GRADE_DIR)/design.json
	@$(PYTHON) flow/vt_by_unit.py $(GRADE_DIR)/pnr/final.v $(GRADE_VT_ARGS) > $(GRADE_DIR)/vt_by_unit.txt; \
	  status=$$?; cat $(GRADE_DIR)/vt_by_unit.txt; exit $$status

grade-vt-check-bad: $(GRADE_DIR)/design.json
	@mkdir -p $(GRADE_DIR)/bad
	@sed -E '0,/^( *[A-Za-z0-9]+_ASAP7_75t_)(R|L)( +\\u_lane\[0\]\.u_lane\.u_poly1305\.)/s//\1SL\3/' \
	  $(GRADE_DIR)/pnr/final.v > $(GRADE_DIR)/bad/final_slvt.v
	@if $(PYTHON) flow/vt_by_unit.py $(GRADE_DIR)/bad/final_slvt.v $(GRADE_VT_ARGS) > $(GRADE_DIR)/bad/vt_by_unit.txt; then \
	  cat $(GRADE_DIR)/bad/vt_by_unit.txt; echo "the threshold check passed the bad case"; exit 1; fi
	@grep -E "^VT FAIL poly1305 holds 1 SLVT cells$$" $(GRADE_DIR)/bad/vt_by_unit.txt || \
	  { cat $(GRADE_DIR)/bad/vt_by_unit.txt; echo "the bad case failed, but not on its one Poly1305 register"; exit 1; }

# the grade's routed layout against signoff/pending, as the base's is held in CI
.PHONY: grade-layout-check

grade-layout-check: $(GRADE_DIR)/design.json
	$(PYTHON) flow/check_layout.py $(GRADE_DIR)/pnr/reports signoff/pending --name $(GRADE)

grade: grade-unit grade-bench grade-cells grade-flow

SIGNOFF_REVISIONS += signoff-$(GRADE)
OWN_CHECKS += grade-unit grade-target-check grade-scan-sim grade-reset-x-sim grade-vt-check grade-vt-check-bad
CI_STEPS += grade-unit grade-bench grade-cells grade-flow grade-layout-check grade-early grade-equiv grade-vt-check \
  grade-vt-check-bad
