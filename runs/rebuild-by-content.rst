Rebuilds by content
===================

make decides what to rebuild from the content of each stage's inputs, not
from file dates. A stage's rule depends on one stamp,
``build/stamps/NAME.sha256``, which holds the SHA-256 sums of the files in
``INPUTS_NAME`` and the words of ``SETTINGS_NAME``. make checks the stamp on
every run and rewrites it only when these change, so the stamp's date is the
date of the last change of content. A fresh checkout, whose files all have new dates,
therefore rebuilds nothing that was built from the same content, and a
checkout with an empty build folder rebuilds the same database.

Cause
-----

Synthesis and the layout stages up to the final database already had stamps,
but each stage also took the previous stage's checkpoint as a plain
prerequisite, and the rest of the flow went by date or ran every time:

* the GDS and the two pictures depended on ``flow/gds.py`` and
  ``flow/picture.py`` by date, and the drop estimate ran on every call;
* the ECO layouts depended on their scripts, the patches and the RTL by date;
* the patched ECO copies and their synthesis were phony targets, so every
  ``make signoff-eco1`` copied the tree and synthesized it again;
* the GDS carried the date of its writing in its headers, so two builds of
  the same DEF never gave the same bytes.

Fix
---

Every stage now lists the checkpoint that it reads among its stamp's inputs
and has no other prerequisite, so a stage that writes the same bytes again
stops the chain there. The settings of a layout stage are every kit path and
cell list that ``flow/settings.tcl`` takes from the Makefile.

=======================  ===========================  ==================================================
rule                     stamp                        inputs besides scripts and settings
=======================  ===========================  ==================================================
synthesized netlist      ``synth``                    RTL, ``design.json``, functional SDC
floorplan and pins       ``floorplan``                synthesized netlist
power grid, scan flops   ``pdn``                      ``1_2_pins.odb``
placement, chains        ``place``                    ``2_2_scan.odb``, functional SDC
clock trees              ``cts``                      ``3_place.odb``, functional SDC
routing                  ``route``                    ``4_cts.odb``, functional SDC
final database, timing   ``final``                    ``5_2_route.odb``, both SDC files
GDS                      ``gds``                      ``final.def``
pictures                 ``place_picture`` and        ``3_place.def``, ``final.def``
                         ``final_picture``
drop estimate            ``ir_estimate``              ``3_place.odb``, ``2_1_pdn.def``, ``bumps.txt``
ECO copy                 ``eco1_src``, ``eco2_src``   patches, every file of the copied tree
ECO synthesis            ``eco1_synth`` and three     patches and the synthesis inputs
                         more
ECO layout               ``eco1_pnr``, ``eco2_pnr``   the layout below (``final.odb``,
                                                      ``reports/scan_chains.rpt``),
                                                      the new registers' names
ECO GDS                  ``eco1_gds``, ``eco2_gds``   the revision's ``final.def``
=======================  ===========================  ==================================================

A rule with several outputs that others read (``3_place.odb`` and the chain
report, say) names them all as one group, so a missing one reruns the stage.
``flow/gds.py`` writes no dates, so the same DEF gives the same GDS. The
stamps are written while make expands the recipe, which it also does under
``make -n``, so ``make -n`` brings the stamps up to date and lists only the
stages whose inputs changed. It can't know whether such a stage will write
the same checkpoint again, so it lists the first stage of a chain only.

The gate-level runs (``make scan-sim``) and the target check now bring their
layout up to date first. Checks such as ``equiv`` and ``layout-check`` still
run whenever they are asked for.

Runs
----

The runs used the rules of commits ``02f51e2`` to ``789e214`` at 8 threads,
on the RTL of commit ``7faf274``. The base was built once with the
old rules and then, from the floorplan on, again with the new ones (6 min 30 s
to the GDS). Every checkpoint, netlist and SPEF came out with the same bytes
as before. ``make flow`` on the built tree takes 1.1 s, most of it for the
sums of the checkpoints.

**Every file of the checkout touched.** After ``flow``, ``eco1-pnr``, the
ECO copies and syntheses, the pictures, the drop estimate and ``views`` were
built, every file outside ``build/`` and ``.git`` (175 files) was touched::

    find . -path ./build -prune -o -path ./.git -prune -o -type f -print0 | xargs -0 touch
    make -n flow final eco1-pnr build/eco2-pnr/synth/smse.v eco1-src eco2-src eco1-synth \
      eco2-synth eco-base-synth build/pnr/3_place.png build/pnr/final.png \
      build/pnr/ir_estimate.log views

::

    make: Nothing to be done for 'flow'.
    make: Nothing to be done for 'final'.
    make: Nothing to be done for 'eco1-pnr'.
    make: 'build/eco2-pnr/synth/smse.v' is up to date.
    make: Nothing to be done for 'eco1-src'.
    ...
    make: 'build/pnr/ir_estimate.log' is up to date.
    mkdir -p build/views
    grep -v set_driving_cell constraints/smse_func.sdc > build/views/smse_func_undriven.sdc

``make`` of the same targets did the same. Only the view rule at the end of
``flow/stages.mk`` reran, because it still depends on ``flow/views.tcl`` by
date. That rule is being replaced by the views' own make file.

=======================================  ===========================  =========
after touching every file                before (from the old rules)  now (run)
=======================================  ===========================  =========
synthesis to the final database          nothing                      nothing
base GDS                                 rebuilt                      nothing
pictures                                 rebuilt                      nothing
drop estimate                            rerun                        nothing
ECO 1 copy and synthesis for the layout  rebuilt                      nothing
ECO 1 layout and GDS                     rebuilt                      nothing
ECO copies, their synthesis              rebuilt on every call        nothing
views (rule not yet converted)           rebuilt                      rebuilt
=======================================  ===========================  =========

**A comment in flow/cts.tcl.** A comment line was added at the top of
``flow/cts.tcl``. ``make -n flow eco1-pnr`` and then ``make flow eco1-pnr``
printed the command of the clock tree stage alone, followed by::

    make: Nothing to be done for 'eco1-pnr'.

The clock tree stage reran (64 s) and wrote ``4_cts.odb`` with the same bytes
(``2b26f285...``), so routing, the final stage, the GDS and the ECO layout
stayed. After the comment was taken out, the clock tree stage reran once more
(67 s) with the same result, and a third ``make`` did nothing.

**A comment in the RTL.** A comment line in ``rtl/smse_passthru.sv`` reran
all six syntheses that read the RTL (the base, the ECO layouts' two, the ECO
copies' two and the base's copy that ECO 1's cells are counted against, 98 s). Each wrote the same netlist and
register list, so no layout stage reran. Taking the comment out did the same.

**A change that reaches the layout.** The hold margin of the clock tree
stage's repair was raised by 1 ps in ``flow/cts.tcl``. ``make -n`` listed the
clock tree stage alone, and ``make flow eco1-pnr`` reran the clock trees,
routing, the final stage, the GDS, the ECO 1 layout and its GDS (9 min),
since each one's input had changed. The change was then taken out, and the
same stages reran (7 min).

===============================  ================  ================  ================
figure                           built first       margin + 1 ps     margin restored
===============================  ================  ================  ================
``4_cts.odb``                    ``2b26f285...``   ``0c06c4da...``   ``2b26f285...``
``final.def``                    ``6490e34b...``   ``efedfaa6...``   ``6490e34b...``
ECO 1 ``final.def``              ``960c61c7...``   ``291d0bb9...``   ``960c61c7...``
setup, func, SS (flow's timing)  +20.6 ps          +33.6 ps          +20.6 ps
hold, func, FF (flow's timing)   +7.69 ps          +8.08 ps          +7.69 ps
===============================  ================  ================  ================

Every checkpoint and both GDS files came back with their earlier bytes, and
the next ``make flow eco1-pnr`` did nothing.

ECO 1 during testing
--------------------

The first build of the ECO 1 layout with the new rules wrote its database and
reports over the base's in ``build/pnr``. The layout folder had been set
through a pattern (``build/eco1/pnr/%: private PNR_DIR = ...``), and make
leaves a private value set through a pattern out of the environment, so the
layout scripts read the
base's ``PNR_DIR`` from the environment while make's own lines showed the
ECO's folder. The variables are now set on the output names, and the base's
final stage and chain report were rebuilt, again with their earlier bytes. The
ECO 1 layout built afterwards has the same bytes as the one that the faulty
run wrote.

Not covered
-----------

* ECO 2's layout can't be built at this RTL. ``eco/eco2.tcl`` asks for the
  registers ``flags[8]$_SDFF_PP0_`` and ``mask[8]$_SDFFE_PP0P_``, and the
  synthesis of the patched RTL now names them ``$_DFF_P_`` and ``$_DFFE_PP_``.
  Its synthesis is stamped and was tested, its layout and GDS were not.
* The thread count and the tools' versions are not in the stamps. The
  signed-off database was built at 8 threads.
* A file that a program outside its rule rewrites (as in the ECO 1 fault
  above) is not noticed, since the stamp is older than the file.
* The view rule at the end of ``flow/stages.mk`` still goes by date.
