# Targets of the specification that sign-off does not measure, checked on the built layout

TARGETS_DIR ?= build/targets
TARGETS_BAD = tests/cases/targets_bad

# SDC files that limit the slew on clock paths. The trees of each such mode are measured at
# both corners before the check reads them; the check fails a limited mode without them.
CLOCK_SLEW_SDC = $(shell grep -lE -- '^[^#]*set_max_transition[^#]*-clock_path' $(FUNC_SDC) $(SHIFT_SDC))

OWN_CHECKS += target-check target-check-bad

.PHONY: target-check target-check-bad

# on the routed layout, which make first brings up to date with its sources
target-check: $(PNR_DIR)/2_2_scan.def $(PNR_DIR)/final.def
	@mkdir -p $(TARGETS_DIR)
	@rm -f $(TARGETS_DIR)/clock_slew_*.rpt
	@for sdc in $(CLOCK_SLEW_SDC); do \
	  mode=$${sdc##*_}; mode=$${mode%.sdc}; \
	  for corner in slow fast; do \
	    echo "clock slew of $$mode at $$corner"; \
	    TARGET_MODE=$$mode TARGET_CORNER=$$corner TARGET_SDC=$$sdc \
	      TARGET_REPORT=$(TARGETS_DIR)/clock_slew_$${mode}_$$corner.rpt \
	      $(PNR) -log $(TARGETS_DIR)/clock_slew_$${mode}_$$corner.log flow/clock_slew.tcl > /dev/null; \
	  done; \
	done
	@$(PYTHON) flow/check_targets.py --slew $(TARGETS_DIR) --sdc $(FUNC_SDC) $(SHIFT_SDC) > $(TARGETS_DIR)/target_check.log; \
	  status=$$?; cat $(TARGETS_DIR)/target_check.log; exit $$status

# Every item must fail on the bad case, each for the reason that expected.txt gives it, and
# nothing else may fail there.
TARGETS_BAD_ARGS = --start $(TARGETS_BAD)/layout.def --final $(TARGETS_BAD)/layout.def \
  --netlist $(TARGETS_BAD)/final.v --reports $(TARGETS_BAD)/reports \
  --constraints $(TARGETS_BAD)/constraints --outline $(TARGETS_BAD)/outline.toml --slew $(TARGETS_BAD)

target-check-bad:
	@mkdir -p $(TARGETS_DIR)
	@if $(PYTHON) flow/check_targets.py $(TARGETS_BAD_ARGS) > $(TARGETS_DIR)/target_check_bad.log 2>&1; then \
	  echo "the target check passed the bad case"; exit 1; fi
	@if grep -vE '[|] +FAIL$$|^0 passed, [0-9]+ failed$$' $(TARGETS_DIR)/target_check_bad.log; then \
	  echo "the lines above did not fail on the bad case"; exit 1; fi
	@while read -r pattern; do \
	  grep -qE "$$pattern.*[|] +FAIL$$" $(TARGETS_DIR)/target_check_bad.log || \
	    { echo "no failure on the bad case matches: $$pattern"; exit 1; }; \
	done < $(TARGETS_BAD)/expected.txt
	@test $$(grep -cE '[|] +FAIL$$' $(TARGETS_DIR)/target_check_bad.log) -eq $$(grep -c . $(TARGETS_BAD)/expected.txt) || \
	  { echo "the bad case failed other items than expected.txt lists"; exit 1; }
	@echo "the target check fails every item of the bad case for its own reason: $$(tail -1 $(TARGETS_DIR)/target_check_bad.log)"
