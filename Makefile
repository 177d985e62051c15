# smse: synthesis, layout and checks; every result goes under build/

TOP = smse
THREADS ?= 8
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

comma := ,
empty :=
space := $(empty) $(empty)

.DELETE_ON_ERROR:
.PHONY: all synth flow early equiv bench signoff signoff-run release model test floorplan-check versions clean FORCE
all: synth

# kit
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
VTS = RVT LVT SLVT
MACROS = fakeram_256x64 fakeram_256x128

# Liberty of one corner: the cells of every threshold, then the macros, whose only view is
# the typical one.
corner_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LIB_SLOW = $(strip $(call corner_libs,SS))
LIB_TYPICAL = $(strip $(call corner_libs,TT))
LIB_FAST = $(strip $(call corner_libs,FF))
LEF_TECH = $(LEF_DIR)/asap7_tech_1x_201209.lef
LEF_CELLS = $(foreach tag,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
LEF_MACROS = $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# Cells that neither synthesis nor layout may use: the platform's weak sizes, and the flops
# that have no scan twin. Synthesis also leaves out the scan flops, which come in at the floorplan.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *DFFLQx4*

# design
# A speed grade runs this Makefile again on its own copy of the sources (flow/grade.mk), with
# these names set on make's command line.
DESIGN_JSON ?= design.json
PACKAGE ?= rtl/smse_pkg.sv
GRADE_SETTINGS ?=
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FUNC_SDC = constraints/smse_func.sdc
SHIFT_SDC = constraints/smse_shift.sdc
SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
PNR_DIR = build/pnr
EQUIV_DIR = build/equiv
SIGNOFF_CONFIG = signoff/$(TOP).toml

# What CI runs, in order; included makefiles may add their own checks.
CI_STEPS = model-test bench synth flow layout-check layout-check-bad early equiv floorplan-check floorplan-check-bad

# Stage scripts read these.
export TOP THREADS FLOW_HOME PLATFORM_DIR LIB_SLOW LIB_TYPICAL LIB_FAST LEF_TECH LEF_CELLS LEF_MACROS
export DONT_USE FUNC_SDC SHIFT_SDC PNR_DIR SYNTH_NETLIST PACKAGE GRADE_SETTINGS
export NETLIST = $(SYNTH_NETLIST)

# the same paths under the names that the stage rules use
export SDC_FUNC = $(FUNC_SDC)
export SDC_SHIFT = $(SHIFT_SDC)

include tools/tools.mk

# content stamps
# A stage depends on build/stamps/NAME.sha256, which holds the sums of INPUTS_NAME and the
# words of SETTINGS_NAME, and is rewritten only when these change. So a fresh checkout, whose
# files all have new dates, rebuilds nothing that is already built from the same content.
# A stage lists the checkpoint that it reads among its inputs, never as a prerequisite, so a
# stage that writes the same bytes again leaves the stages after it alone.
STAMP_DIR = build/stamps
.SECONDEXPANSION:
$(STAMP_DIR)/%.sha256: FORCE | $$(INPUTS_$$*)
	+$(update_stamp)

FORCE:

# The stamp is written while make expands the recipe, which it does under make -n too, so
# make -n lists only the stages whose inputs have changed. It can't know whether a rerun stage
# will write the same checkpoint, so it lists the first stage of a chain only.
stamp_sums = { sha256sum $(INPUTS_$*) && echo '$(subst ','\'',$(SETTINGS_$*))'; } < /dev/null > $@.new $(if $(just_print),2> /dev/null)
stamp_write = mkdir -p $(@D) && $(stamp_sums) && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }
stamp_failed = $(shell $(stamp_write) || { rm -f $@.new; echo failed; })
just_print = $(findstring n,$(firstword -$(MAKEFLAGS)))
update_stamp = $(if $(stamp_failed),$(if $(just_print),,$(error the inputs of $* could not be summed)))

# synthesis
INPUTS_synth = design.json $(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
SETTINGS_synth = $(DONT_USE) $(LIB_SLOW) $(LEF_TECH) $(LEF_CELLS) $(LEF_MACROS)

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha256
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL) > $(SYNTH_DIR)/files.f
	$(synthesize)

# place and route
# flow/stages.mk holds the stage rules. It sets FLOW_LAST (the last stage that the flow runs),
# PLACED_DEF (for the early sign-off and the floorplan check), EQUIV_NETLIST (the last
# netlist) and FLOW_FINAL (what sign-off reads).
FLOW_LAST ?=
PLACED_DEF ?=
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
FLOW_FINAL ?=
-include flow/stages.mk

# the project's own sign-off checks: gate-level simulations and the targets that sign-off
# does not measure
-include tb/gate/gate.mk
-include flow/checks.mk

# ECO layouts on the routed database
-include eco/pnr.mk
-include flow/views.mk

ifeq ($(wildcard flow/stages.mk),)
floorplan place cts route final:
	@echo "flow/stages.mk is not in this checkout, so the layout stages can't run"; exit 1
endif

flow: $(if $(FLOW_LAST),$(FLOW_LAST),no-flow)

no-flow:
	@echo "no layout stage is defined (FLOW_LAST in flow/stages.mk)"; exit 1

FLOORPLAN_CHECK_ARGS ?= $(PLACED_DEF)
FLOORPLAN_CHECK_INPUTS ?=

floorplan-check: $(PLACED_DEF) $(FLOORPLAN_CHECK_INPUTS)
	@test -f flow/check_floorplan.py || { echo "flow/check_floorplan.py is not in this checkout"; exit 1; }
	@test -n "$(PLACED_DEF)" || { echo "no placed DEF is defined (PLACED_DEF in flow/stages.mk)"; exit 1; }
	$(PYTHON) flow/check_floorplan.py $(FLOORPLAN_CHECK_ARGS)

# equivalence of the last netlist with the RTL
equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	$(equivalence)

# sign-off
EARLY_DATABASE = $(if $(PLACED_DEF),$(PLACED_DEF),$(SYNTH_NETLIST))

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/bench

early: $(EARLY_DATABASE)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DATABASE)

# The project's own checks add their targets to OWN_CHECKS, and the ECO revisions their
# sign-off runs to SIGNOFF_REVISIONS. SIGNOFF_FLAGS goes to the whole run of every revision.
OWN_CHECKS ?=
SIGNOFF_REVISIONS ?=
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 10

# Each part runs on its own, so a sign-off failure does not hide the checks after it.
signoff:
	@passed=0; failed=0; \
	for step in signoff-run $(SIGNOFF_REVISIONS) $(OWN_CHECKS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-run: $(SYNTH_NETLIST) $(FLOW_FINAL)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# sign-off under the release bars, then the hand-off views of every revision
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
	$(MAKE) --no-print-directory views-all

# protocol models, outside CI
-include model/model.mk

ifeq ($(wildcard model/model.mk),)
model:
	@echo "model/model.mk is not in this checkout"; exit 1
endif

# ECOs: patched copies of the tree, their checks and their synthesis
-include eco/eco.mk

# the 1.2 GHz speed grade
-include flow/grade.mk

# CI
# Each step runs on its own, so one failure does not hide the others.
# routed layout against signoff/pending: slack, router markers, limits
layout-check: $(FLOW_FINAL)
	python3 flow/check_layout.py $(PNR_DIR)/reports signoff/pending

# the same check must fail on a layout with a miss that the list lacks
layout-check-bad:
	@if python3 flow/check_layout.py tests/cases/layout_bad signoff/pending; then \
	  echo "the layout check passed the bad case"; exit 1; fi

# reference model against its vectors and rules
model-test:
	python3 -m pytest -q tests/test_model.py

test:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

versions:
	@$(TOOL_VERSIONS)

clean:
	find build/ -mindepth 1 -maxdepth 1 -exec rm -rf {} +
