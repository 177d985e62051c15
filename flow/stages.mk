# Layout stages from the floorplan to the final views, included by the top Makefile
#
# Each stage script reads the previous stage's checkpoint in PNR_DIR and writes
# its own, as .odb and as .def. The scripts take these variables from the
# environment that the Makefile exports:
#
#   SYNTH_NETLIST   synthesized netlist, read by the floorplan
#   SDC_FUNC        functional constraints, read by placement and the drop estimate
#   PNR_DIR         checkpoints; reports go to PNR_DIR/reports
#   THREADS         threads of each run
#   PLATFORM_DIR    the kit's flow platform (tracks, wire values)
#   LIB_SLOW        Liberty of the slow corner, for placement
#   LIB_TYPICAL     Liberty of the typical corner, for the drop estimate and views
#   LIB_FAST        Liberty of the fast corner, from the clock tree on
#   SDC_SHIFT       shift constraints, for the final timing
#   LEF_TECH, LEF_CELLS, LEF_MACROS, DONT_USE
#
# Checkpoints:
#   1_1_floorplan   outline, macro columns, pass-through regions, rows, taps
#   1_2_pins        pins
#   2_1_pdn         power grid (with bumps.txt, the bump centres)
#   2_2_scan        scan flops swapped in
#   3_place         placed, stitched by location and repaired (with 3_place.v)
#   4_cts           clock trees, SRAM clocks on the register tree, chains stitched by leaf, repair at SS and FF
#   5_1_grt         global routes (with 5_1_grt.guide) and repair on them
#   5_2_route       detailed routes and fillers
#   final           final.odb, final.def, final.v, final.spef and final.gds

# Every stage reads flow/settings.tcl, which takes the package's sizes and every kit path and
# cell list that the Makefile exports, and a speed grade's own settings file where one is named.
FLOW_SCRIPTS = flow/settings.tcl $(PACKAGE) $(GRADE_SETTINGS)
FLOW_SETTINGS = $(PLATFORM_DIR) $(LEF_TECH) $(LEF_CELLS) $(LEF_MACROS) $(LIB_SLOW) $(LIB_TYPICAL) \
  $(LIB_FAST) $(DONT_USE)

.PHONY: floorplan pdn place floorplan-ir floorplan-check-bad bumps

# floorplan and pins
INPUTS_floorplan = $(SYNTH_NETLIST) $(FLOW_SCRIPTS) flow/floorplan.tcl flow/pins.tcl flow/outline.toml
SETTINGS_floorplan = $(FLOW_SETTINGS)

floorplan: $(PNR_DIR)/1_2_pins.odb

$(PNR_DIR)/1_2_pins.odb: $(STAMP_DIR)/floorplan.sha256
	mkdir -p $(PNR_DIR)
	$(call pnr_stage,floorplan)
	$(call pnr_stage,pins)

# power grid and scan flops
INPUTS_pdn = $(PNR_DIR)/1_2_pins.odb $(FLOW_SCRIPTS) flow/pdn.tcl flow/scan_swap.tcl
SETTINGS_pdn = $(FLOW_SETTINGS)

pdn: $(PNR_DIR)/2_2_scan.odb

$(PNR_DIR)/2_1_pdn.def $(PNR_DIR)/bumps.txt $(PNR_DIR)/2_2_scan.odb $(PNR_DIR)/2_2_scan.def &: \
    $(STAMP_DIR)/pdn.sha256
	$(call pnr_stage,pdn)
	$(call pnr_stage,scan_swap)

# placement and scan chains
INPUTS_place = $(PNR_DIR)/2_2_scan.odb $(FLOW_SCRIPTS) $(SDC_FUNC) flow/place.tcl flow/scan_stitch.tcl
SETTINGS_place = $(FLOW_SETTINGS)

place: $(PNR_DIR)/3_place.def

$(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.odb $(PNR_DIR)/reports/scan_chains_place.rpt &: $(STAMP_DIR)/place.sha256
	$(call pnr_stage,place)

# drop estimate on the placed floorplan, fed at the bump pads
INPUTS_ir_estimate = $(PNR_DIR)/3_place.odb $(PNR_DIR)/2_1_pdn.def $(PNR_DIR)/bumps.txt $(FLOW_SCRIPTS) \
  $(SDC_FUNC) flow/bumps.py flow/ir_estimate.tcl
SETTINGS_ir_estimate = $(FLOW_SETTINGS)

floorplan-ir: $(PNR_DIR)/ir_estimate.log
	grep -E "^Net|Worstcase IR drop|Percentage drop" $<

$(PNR_DIR)/ir_estimate.log: $(STAMP_DIR)/ir_estimate.sha256
	$(PYTHON) flow/bumps.py $(PNR_DIR)/2_1_pdn.def $(PNR_DIR)/bumps.txt --vsrc $(PNR_DIR)
	$(call pnr_stage,ir_estimate)

# sign-off's feed points, written into signoff/bumps.toml, which is committed
bumps: $(PNR_DIR)/2_1_pdn.def $(PNR_DIR)/bumps.txt
	$(PYTHON) flow/bumps.py $(PNR_DIR)/2_1_pdn.def $(PNR_DIR)/bumps.txt --toml signoff/bumps.toml

# pictures of the placed and the routed layout
PLACE_PICTURE_ARGS = --width 640
FINAL_PICTURE_ARGS = --width 640 --routed
INPUTS_place_picture = $(PNR_DIR)/3_place.def flow/picture.py
SETTINGS_place_picture = $(PLATFORM_DIR) $(PLACE_PICTURE_ARGS)
INPUTS_final_picture = $(PNR_DIR)/final.def flow/picture.py
SETTINGS_final_picture = $(PLATFORM_DIR) $(FINAL_PICTURE_ARGS)

$(PNR_DIR)/3_place.png: $(STAMP_DIR)/place_picture.sha256
	$(PYTHON) flow/picture.py $(PNR_DIR)/3_place.def $@ $(PLACE_PICTURE_ARGS)

$(PNR_DIR)/final.png: $(STAMP_DIR)/final_picture.sha256
	$(PYTHON) flow/picture.py $(PNR_DIR)/final.def $@ $(FINAL_PICTURE_ARGS)

# The floorplan check must reject a layout that breaks its rules. It passes
# here only if the check runs to its summary and reports failures.
floorplan-check-bad:
	@mkdir -p $(PNR_DIR)
	@if $(PYTHON) flow/check_floorplan.py --start tests/cases/floorplan_bad.def \
	    --placed tests/cases/floorplan_bad.def --outline tests/cases/floorplan_bad_outline.toml \
	    > $(PNR_DIR)/floorplan_bad.log 2>&1; then \
	  echo "the floorplan check passed the bad case"; exit 1; fi
	@grep -E "^[0-9]+ passed, [1-9][0-9]* failed$$" $(PNR_DIR)/floorplan_bad.log || \
	  { echo "the floorplan check did not finish on the bad case"; tail -5 $(PNR_DIR)/floorplan_bad.log; exit 1; }

.PHONY: cts route final views

# clock trees
INPUTS_cts = $(PNR_DIR)/3_place.odb $(FLOW_SCRIPTS) $(SDC_FUNC) flow/cts.tcl flow/scan_leaf_stitch.tcl \
  flow/clock_report.tcl
SETTINGS_cts = $(FLOW_SETTINGS)

cts: $(PNR_DIR)/4_cts.odb

$(PNR_DIR)/4_cts.odb $(PNR_DIR)/4_cts.def $(PNR_DIR)/reports/scan_chains.rpt &: $(STAMP_DIR)/cts.sha256
	$(call pnr_stage,cts)

# global and detailed routing
INPUTS_route = $(PNR_DIR)/4_cts.odb $(FLOW_SCRIPTS) $(SDC_FUNC) flow/grt.tcl flow/drt.tcl flow/clock_report.tcl
SETTINGS_route = $(FLOW_SETTINGS)

route: $(PNR_DIR)/5_2_route.odb

$(PNR_DIR)/5_2_route.odb: $(STAMP_DIR)/route.sha256
	$(call pnr_stage,grt)
	$(call pnr_stage,drt)

# threshold swaps for the last setup misses, on the routed layout
INPUTS_closure = $(PNR_DIR)/5_2_route.odb $(FLOW_SCRIPTS) $(SDC_FUNC) flow/closure.tcl
SETTINGS_closure = $(FLOW_SETTINGS)

.PHONY: closure

closure: $(PNR_DIR)/reports/closure_swaps.txt

$(PNR_DIR)/reports/closure_swaps.txt: $(STAMP_DIR)/closure.sha256
	$(call pnr_stage,closure)

# final database and netlist, parasitics, then timing in each mode at SS and FF
INPUTS_final = $(PNR_DIR)/5_2_route.odb $(PNR_DIR)/reports/closure_swaps.txt $(FLOW_SCRIPTS) $(SDC_FUNC) $(SDC_SHIFT) flow/final.tcl flow/timing.tcl \
  flow/clock_report.tcl
SETTINGS_final = $(FLOW_SETTINGS)
VIEWS_DIR = build/views
export VIEWS_DIR

final: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds

$(PNR_DIR)/final.def $(PNR_DIR)/final.odb $(PNR_DIR)/final.v $(PNR_DIR)/final.spef &: $(STAMP_DIR)/final.sha256
	$(call pnr_stage,final)
	TIMING_MODE=func $(call pnr_stage,timing)
	mv $(PNR_DIR)/timing.log $(PNR_DIR)/timing_func.log
	TIMING_MODE=shift $(call pnr_stage,timing)
	mv $(PNR_DIR)/timing.log $(PNR_DIR)/timing_shift.log
	cat $(PNR_DIR)/reports/final_timing_func.rpt $(PNR_DIR)/reports/final_timing_shift.rpt

# GDS from the kit's cell layouts; the SRAMs have none and stay empty cells
GDS_CELLS = $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_SETTINGS = --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEF_TECH) $(LEF_CELLS) $(LEF_MACROS) \
  --cells $(GDS_CELLS) --empty 'fakeram_.*'
INPUTS_gds = $(PNR_DIR)/final.def flow/gds.py
SETTINGS_gds = $(GDS_SETTINGS)

$(PNR_DIR)/final.gds: $(STAMP_DIR)/gds.sha256
	$(PYTHON) flow/gds.py $(PNR_DIR)/final.def $@ $(GDS_SETTINGS)

FLOW_LAST = final
PLACED_DEF = $(PNR_DIR)/3_place.def
FLOW_FINAL = $(PNR_DIR)/final.def $(PNR_DIR)/final.gds
EQUIV_NETLIST = $(PNR_DIR)/final.v
# The clock tree stage stitches the chains again by leaf, so the scan targets are held on its DEF.
FLOORPLAN_CHECK_ARGS = --start $(PNR_DIR)/2_2_scan.def --placed $(PLACED_DEF) --chains $(PNR_DIR)/4_cts.def
FLOORPLAN_CHECK_INPUTS = $(PNR_DIR)/4_cts.def

# Paths from the test controller's flops and the reset synchronizers' hold
# flops to their loads on the routed layout, with their slack, in each mode
.PHONY: test-entry-paths

test-entry-paths: $(PNR_DIR)/final.def
	for mode in func shift; do \
	  TIMING_MODE=$$mode $(PNR) -log $(PNR_DIR)/test_entry_paths_$$mode.log flow/test_entry_paths.tcl > /dev/null || exit 1; \
	  cat $(PNR_DIR)/reports/test_entry_paths_$$mode.rpt; \
	done

# Hold studies of a layout: the hold slack at FF of every endpoint on a checkpoint
# (HOLD_CHECKPOINT, 5_1_grt by default, on global-route parasitics), for
# flow/hold_correlation.py against the sign-off's timing, and the hold buffers of
# the routed layout by the path that each pads.
.PHONY: hold-study

hold-study: $(PNR_DIR)/5_2_route.odb $(PNR_DIR)/final.def
	$(call pnr_stage,hold_correlation)
	$(call pnr_stage,hold_sources)

# Timing by path class of a layout at SS and FF: the final layout by default, or CLASS_DB with
# CLASS_PARASITICS (see flow/class_timing.tcl). A report, not a stage.
.PHONY: class-timing

class-timing:
	$(call pnr_stage,class_timing)
