# Hand-off views of the base, the three ECO revisions and the 1.2 GHz grade, included by the top Makefile

# Each revision's views come from its own routed database and go to
# build/views/REVISION: the GDS and netlist as routed, the abstract, SPEF and
# Liberty at SS, TT and FF, and the SDC of each mode.
#
# The Liberty is a model of the routed timing in the functional mode. Its
# input checks and minimum period carry the block's derates (5%, and 10% on
# the SRAMs), its clock-to-output arcs carry none, and only the minimum period
# holds the clock uncertainty. The SRAMs have a typical view only, so every
# figure of a path through a macro is an estimate. scan_en and test_mode are
# held by case analysis in that mode and have no arcs, nor have the unread
# inputs mg_in_tkeep[14:0].

VIEWS_ROOT = build/views
VIEW_REVISIONS = smse smse_eco1 smse_eco2 smse_eco3 smse_1200
VIEW_LAYOUT_smse = $(PNR_DIR)
VIEW_LAYOUT_smse_eco1 = build/eco1/pnr
VIEW_LAYOUT_smse_eco2 = build/eco2/pnr
VIEW_LAYOUT_smse_eco3 = build/eco3/pnr
VIEW_LAYOUT_smse_1200 = build/smse_1200/pnr

# The grade has constraints and settings of its own; the other revisions take the base's.
VIEW_FUNC_SDC_smse_1200 = constraints/smse_1200_func.sdc
VIEW_SHIFT_SDC_smse_1200 = constraints/smse_1200_shift.sdc
VIEW_SETTINGS_smse_1200 = flow/smse_1200.tcl
view_func_sdc = $(or $(VIEW_FUNC_SDC_$(1)),$(FUNC_SDC))
view_shift_sdc = $(or $(VIEW_SHIFT_SDC_$(1)),$(SHIFT_SDC))
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
VIEW_STEPS = abstract $(VIEW_CORNERS) $(VIEW_MODES)

view_files = $(addprefix $(VIEWS_ROOT)/$(1)/$(1),.gds .v .lef \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).spef _$(corner).lib) $(addprefix _,$(addsuffix .sdc,$(VIEW_MODES))))

.PHONY: views views-all views-base views-eco1 views-eco2 views-eco3 views-grade lef-check lef-check-bad

views: views-all
views-all: views-base views-eco1 views-eco2 views-eco3 views-grade
views-base: $(call view_files,smse)
views-eco1: $(call view_files,smse_eco1)
views-eco2: $(call view_files,smse_eco2)
views-eco3: $(call view_files,smse_eco3)
views-grade: $(call view_files,smse_1200)

# One layout session a step, each timed. The SDC steps read the SPEF files
# that the corner steps wrote.
define view_rules
INPUTS_views_$(1) = $(VIEW_LAYOUT_$(1))/final.def $(VIEW_LAYOUT_$(1))/final.gds \
  flow/views.tcl flow/settings.tcl $(call view_func_sdc,$(1)) $(call view_shift_sdc,$(1)) /opt/signoff/sdc.tcl \
  $(VIEW_SETTINGS_$(1))
SETTINGS_views_$(1) = $(VIEW_STEPS) $(LIB_SLOW) $(LIB_TYPICAL) $(LIB_FAST)

$(call view_files,$(1)) &: $(STAMP_DIR)/views_$(1).sha256
	rm -rf $(VIEWS_ROOT)/$(1) $(VIEWS_ROOT)/work/$(1)
	mkdir -p $(VIEWS_ROOT)/$(1) $(VIEWS_ROOT)/work/$(1)
	grep -v set_driving_cell $(call view_func_sdc,$(1)) > $(VIEWS_ROOT)/work/$(1)/func_undriven.sdc
	for step in $(VIEW_STEPS); do \
	  start=$$$$(date +%s); \
	  PNR_DIR=$(VIEW_LAYOUT_$(1)) VIEW=$$$$step VIEW_REVISION=$(1) VIEWS_DIR=$(VIEWS_ROOT)/$(1) \
	    SDC_FUNC=$(call view_func_sdc,$(1)) SDC_SHIFT=$(call view_shift_sdc,$(1)) GRADE_SETTINGS=$(VIEW_SETTINGS_$(1)) \
	    VIEW_WORK_DIR=$(VIEWS_ROOT)/work/$(1) \
	    $(PNR) -log $(VIEWS_ROOT)/work/$(1)/$$$$step.log flow/views.tcl > /dev/null || \
	    { tail -20 $(VIEWS_ROOT)/work/$(1)/$$$$step.log; exit 1; }; \
	  echo "$(1) $$$$step: $$$$(($$$$(date +%s) - start)) s"; \
	done
	cp $(VIEW_LAYOUT_$(1))/final.v $(VIEWS_ROOT)/$(1)/$(1).v
	cp $(VIEW_LAYOUT_$(1))/final.gds $(VIEWS_ROOT)/$(1)/$(1).gds
endef

$(foreach revision,$(VIEW_REVISIONS),$(eval $(call view_rules,$(revision))))

# abstract against the routed DEF and the frozen outline, for every revision
lef-check: $(foreach revision,$(VIEW_REVISIONS),$(VIEWS_ROOT)/$(revision)/$(revision).lef)
	@failed=0; \
	for pair in $(foreach revision,$(VIEW_REVISIONS),$(revision):$(VIEW_LAYOUT_$(revision))); do \
	  revision=$${pair%%:*}; layout=$${pair#*:}; \
	  echo "--- $$revision"; \
	  $(PYTHON) flow/check_lef.py $(VIEWS_ROOT)/$$revision/$$revision.lef $$layout/final.def \
	    --outline flow/outline.toml > $(VIEWS_ROOT)/work/lef_check_$$revision.log 2>&1 || failed=1; \
	  grep -E "^FAIL|^[0-9]+ passed, [0-9]+ failed$$" $(VIEWS_ROOT)/work/lef_check_$$revision.log || \
	    { tail -5 $(VIEWS_ROOT)/work/lef_check_$$revision.log; failed=1; }; \
	done; \
	test $$failed -eq 0

# The bad case has one pin moved, one pin on another layer, a pin missing, a
# wrong outline, no obstruction on M3, one M8 strap that is no pin and an
# obstruction on M9. Each must fail for its own reason, and nothing else.
LEF_BAD = tests/cases/lef_bad

lef-check-bad:
	@mkdir -p $(VIEWS_ROOT)/work
	@if $(PYTHON) flow/check_lef.py $(LEF_BAD)/smse.lef $(LEF_BAD)/smse.def --outline flow/outline.toml \
	    > $(VIEWS_ROOT)/work/lef_check_bad.log 2>&1; then \
	  echo "the LEF check passed the bad case"; exit 1; fi
	@grep -qE "^[0-9]+ passed, [1-9][0-9]* failed$$" $(VIEWS_ROOT)/work/lef_check_bad.log || \
	  { echo "the LEF check did not finish on the bad case"; tail -5 $(VIEWS_ROOT)/work/lef_check_bad.log; exit 1; }
	@while read -r pattern; do \
	  grep -qE "^FAIL  $$pattern" $(VIEWS_ROOT)/work/lef_check_bad.log || \
	    { echo "no failure on the bad case matches: $$pattern"; exit 1; }; \
	done < $(LEF_BAD)/expected.txt
	@test $$(grep -c "^FAIL" $(VIEWS_ROOT)/work/lef_check_bad.log) -eq $$(grep -c . $(LEF_BAD)/expected.txt) || \
	  { grep "^FAIL" $(VIEWS_ROOT)/work/lef_check_bad.log; echo "the bad case failed other items than expected.txt lists"; exit 1; }
	@echo "the LEF check fails the bad case for each of its faults: $$(tail -1 $(VIEWS_ROOT)/work/lef_check_bad.log)"

OWN_CHECKS += lef-check lef-check-bad
