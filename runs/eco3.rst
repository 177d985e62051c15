ECO 3: retired-key flag in metal
================================

ECO 3 adds IRQ_STATUS bit 9 (RETIRED) and IRQ_MASK bit 9, and takes the old
key records out of REPLAY (*Functional ECOs*, ECO 3). The base layers are
released, so the change is made in metal alone on ECO 2's routed database,
from the spare cells that the base has carried since placement. It was run
by ``make eco3-pnr`` at commit 270dbbe (``eco/eco3.tcl`` on
``build/eco2/pnr/final.odb``); the figures below are that run's, unless a
line names another.

Logic from the spares
---------------------

Twenty spares were used, 16 of the configuration island's 42 and 4 of the
commit island's 42. Each function takes the nearest free spare of its kind.

============================  =====================  ===========================================
function                      spares                 made of
============================  =====================  ===========================================
retired term                  config NOR2, INV       NOR2 of ``state_q[5]``'s QN and ECO 1's
                                                     same-generation XOR, and its complement
REPLAY set                    config OR2             the verdict's complement OR the retired
                                                     term, in front of ECO 2's inverter
``flags[9]``                  config flop 0, INV,    AND2 of reset and OAI22 of (verdict and
                              NOR2, OAI22, AND2      retired term) or (flag and not cleared)
``mask[9]``                   config flop 1, NAND2,  OAI22 of (write and data) or (mask and no
                              OAI22                  write), as ``mask[8]``'s AO32
``mg_irq``                    config NOR2, OR2       OR of ECO 2's bit 8 term and NOR2 of the
                                                     two QN pins, at the AO21's A2
read of bit 9                 config NAND2 x2, NOR2; the four decode terms of ECO 2's bit 8
                              commit OAI22, AND2 x2, read, the index term and an OAI22 that
                              NAND2                  selects flag or mask, joined into the read
                                                     data's complement by an AND2
============================  =====================  ===========================================

Cells whose connections changed: the 20 spares, ECO 2's inverter in front of
``flags[8]``'s OA331, the AO21 at ``mg_irq`` and the OAI22 in front of
``rsp_data[9]``, 23 in all. The spare flops were on leaf 345 of ``clk_core``
and in their core chains since placement, so the tree and the chains are
unchanged.

Connections
-----------

Every connection was measured and timed on ECO 2's final layout before the
script was written, and no join is longer than about 70 um, so no spare
buffer was needed. This table is written by ``eco/connections.py`` from the
extracted layout: each rewired net's driver, its loads, routed length by
layer in um (old nets with their whole length), worst slew at its loads, and
the worst setup slack at SS and hold slack at FF through it, in ps.

.. code-block:: text

   net                driver                                 loads   length  layers                     slew   setup    hold
   _087872_           _162879_/NAND2x1_ASAP7_75t_R              10     44.8  M2:3 M3:9 M4:19 M5:2 M6:11 M7:1  227.7   189.3   110.2
   _087882_           _162889_/AO21x1_ASAP7_75t_R               12     50.7  M2:4 M3:15 M4:12 M6:20    263.0   109.3   112.2
   eco1_net_358       eco1_cell_357/XOR2x2_ASAP7_75t_R           2     70.0  M2:5 M3:12 M4:12 M5:8 M6:27 M7:6  142.1   107.0   152.8
   eco2_net_28        eco2_cell_27/NOR2x2_ASAP7_75t_R            1     31.5  M2:1 M3:9 M4:9 M5:2 M6:11   80.9   497.8   115.6
   eco2_net_34        eco2_cell_33/AND4x1_ASAP7_75t_R            2     25.7  M2:5 M3:2 M4:8 M5:4 M6:6  108.8   344.8    91.3
   eco2_net_36        eco2_cell_35/AND4x1_ASAP7_75t_R            2     23.4  M2:1 M3:4 M4:12 M5:3 M6:3  107.2   310.9    90.1
   eco2_net_52        eco2_cell_51/AND4x1_ASAP7_75t_R            2     29.6  M2:1 M3:20 M4:6 M5:1 M6:2  117.5   352.5   117.9
   eco2_net_56        eco2_cell_55/INVx1_ASAP7_75t_R             2     27.5  M2:2 M3:9 M4:3 M5:6 M6:2 M7:7  143.2   303.3   177.7
   eco2_net_6         eco2_cell_5/OR5x1_ASAP7_75t_R              2     37.5  M2:5 M3:1 M4:10 M5:1 M6:20  153.0   267.4    75.5
   eco2_net_76        eco2_cell_75/OR2x2_ASAP7_75t_R             2     23.1  M2:4 M3:6 M4:12            51.6   136.2   109.6
   eco3_net_1         spare_config_8/NOR2x1_ASAP7_75t_R          2      6.1  M2:3 M3:1 M4:2             64.7   107.0   129.6
   eco3_net_10        spare_config_9/NOR2x1_ASAP7_75t_R          1      9.0  M2:1 M3:3 M4:6             85.2   403.0   127.1
   eco3_net_11        spare_config_35/OR2x2_ASAP7_75t_R          1     49.6  M2:9 M3:5 M4:18 M5:2 M6:9 M7:7   98.3   403.0   115.6
   eco3_net_12        spare_config_3/NAND2x1_ASAP7_75t_R         1      6.7  M2:5 M3:1                  54.1   136.2   196.0
   eco3_net_13        spare_config_1/NAND2x1_ASAP7_75t_R         1      3.6  M2:2 M3:1                  50.3   310.9   165.7
   eco3_net_14        spare_config_11/NOR2x1_ASAP7_75t_R         1     61.3  M2:1 M3:25 M4:16 M5:15 M6:5  202.9   136.2   165.7
   eco3_net_15        spare_commit_28/OAI22x1_ASAP7_75t_R        1      2.9  M2:1 M3:1 M4:2             75.2   303.3   133.7
   eco3_net_16        spare_commit_33/AND2x2_ASAP7_75t_R         1      5.7  M3:3 M4:2                  25.7   303.3   123.0
   eco3_net_17        spare_commit_4/NAND2x1_ASAP7_75t_R         1      6.9  M2:1 M3:2 M4:4             73.4   136.2   123.0
   eco3_net_18        spare_commit_32/AND2x2_ASAP7_75t_R         1     46.7  M3:21 M4:1 M5:2 M6:19 M7:4   80.0    48.5   121.2
   eco3_net_2         spare_config_14/INVx1_ASAP7_75t_R          1      1.3  M3:1                       36.7   243.1   129.6
   eco3_net_3         spare_config_34/OR2x2_ASAP7_75t_R          1     34.9  M2:3 M3:3 M4:15 M5:3 M6:11   71.4   107.0   132.4
   eco3_net_4         spare_config_13/INVx1_ASAP7_75t_R          2      5.7  M2:1 M3:2 M4:3             89.1   183.8   229.8
   eco3_net_5         spare_config_7/NOR2x1_ASAP7_75t_R          1      2.9  M2:1 M3:2                  66.0   183.8   136.7
   eco3_net_6         spare_config_26/OAI22x1_ASAP7_75t_R        1      0.5                             61.3   183.8    75.5
   eco3_net_7         spare_config_32/AND2x2_ASAP7_75t_R         1      0.5                             17.9   183.8    75.5
   eco3_net_8         spare_config_2/NAND2x1_ASAP7_75t_R         1      4.1  M2:1 M3:3                  78.2   180.9   130.5
   eco3_net_9         spare_config_27/OAI22x1_ASAP7_75t_R        1      0.8  M3:1                       64.9   180.9    80.7
   net20860           load_slew20903/BUFx3_ASAP7_75t_L           4    150.8  M3:8 M4:5 M5:35 M6:83 M7:20  192.5    80.7   202.1
   net28802           load_slew30704/BUFx12f_ASAP7_75t_R         3    185.7  M2:1 M3:7 M4:6 M5:10 M6:83 M7:79  143.1   312.0   129.6
   net28874           remap30778/INVx1_ASAP7_75t_R               2     23.8  M2:6 M3:4 M4:11 M5:3      106.5   218.0   126.0
   net28890           rebuffer30795/HB1xp67_ASAP7_75t_R          3     29.5  M2:1 M3:12 M4:7 M5:8 M7:2  194.2   303.3   139.0
   net28927           rebuffer30832/INVx1_ASAP7_75t_R            3     45.8  M2:10 M3:14 M4:21         187.8   422.2   123.0
   net8760            rebuffer8760/BUFx3_ASAP7_75t_L             1     57.5  M2:1 M3:1 M5:14 M6:4 M7:36   63.2    48.5   121.2
   scan_link_123410   spare_config_flop_0/SDFHx1_ASAP7_75t_R     4     70.8  M2:3 M3:9 M4:7 M5:11 M6:18 M7:23  286.7   363.4    71.9
   scan_link_123411   spare_config_flop_1/SDFHx1_ASAP7_75t_R     4     70.7  M2:3 M3:3 M4:1 M6:24 M7:40  279.6   374.8    71.0

What sets the slack of each new path:

- ``rsp_data[9]``, +48.5 ps at SS. The read data of the configuration
  response runs from ``op_b`` through the register read's AND4 and a BUFx3,
  57 um to the commit island's AND2, and 47 um on to the enable mux. On ECO 2
  that path had 104.5 ps. The first layout put an OR2 at the flop's data pin,
  took the read data 90 um round the island and missed by 49.3 ps after
  extraction (design review R3-3). The AND2 on the way costs 56 ps.
- ``flags[8]``, +107.0 ps. The retired term now gates REPLAY: ``op_b``'s
  generation, ECO 1's XOR, 70 um to the configuration island, NOR2, OR2 and
  35 um back to ECO 2's inverter and OA331.
- ``mask[8]`` and ``mask[9]``, +109.3 and +180.9 ps. The mask write enable
  gained the NAND2 and OAI22 of bit 9 as loads.
- ``flags[9]``, +183.8 ps; ``mg_irq``, +403.0 ps; the bit 9 decode, +136.2 ps.
- ``cfg_data[9]``, +80.7 ps, to a context macro's write data. The bit is
  taken from its buffer tree where that ends 47 um from the island.
- Hold at FF: the worst new path is ``flags[9]``'s own loop through the OAI22
  and AND2, +75.5 ps, and the spare flops' scan inputs keep +71 ps.

Flow timing of the whole layout is that of ECO 2 to the picosecond, since no
path of the change is among the worst: setup +9.3 ps at SS and hold +4.2 ps
at FF in func, shift +7.49 ns.

Disturbance
-----------

``make eco-disturbance`` (metal-only mode against ECO 2):

.. code-block:: text

   cells added      0
   cells removed    0
   cells resized    0
   cells moved      0
   nets added       18
   nets removed     0
   nets rerouted    34
   cells rewired    23
   die              unchanged
   macros           unchanged
   spares, commit island   4 used, 38 left
   spares, config island   16 used, 26 left
   DISTURBANCE PASS: 23 cells rewired (at most 400), 34 nets rerouted, no cell added, removed, resized or moved, die and macros unchanged

``make eco-disturbance-bad-metal`` fails both bad cases for their own
reason: ``1 cells moved, none allowed in a metal-only change`` (one fill
cell shifted by 1.08 um) and ``981 cells rewired, more than 400`` (300 nets
renamed).

Equivalence
-----------

The first run of ``make eco3-equiv`` ended after 18 minutes with no answer:
no register pairing was found. Two things differed from ECO 1 and ECO 2.
Synthesis of the ECO 3 RTL on its own had dropped bits 2 to 4 of
``u_rx.u_message.prev_word`` as unneeded, where the base's synthesis, and so
the layout, kept bits 2 and 3, and the two spare flops carry no register
name. With the spares renamed alone, or the registers kept alone, the search
still ran past five minutes; with both, it proved the netlist equal in under
two minutes. ECO 3's synthesis now keeps the registers of ECO 2's routed
netlist where the RTL has them, and the layout script writes the names that
synthesis gave ``flags[9]`` and ``mask[9]`` beside the spares' names, which
the check's copy of the netlist takes. The check pairs registers by function
either way:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
   with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

A whole sign-off of the working build on the layout above, started before the
bench was final, passed ``frozen`` (base layers, clock tree, pins, pin order
and outline), ``equiv`` (6 of 6 items, resets among them, against the
synthesis before it kept the layout's registers, with ``prev_word[2]`` and
``[3]`` noted as only in the final netlist), ``rtl``, ``lvs``, ``slack``,
``electrical``, ``ir``, ``drc``, ``routing`` and 11 more. Its ``bench`` and
``gatesim`` failed on a draft of the replay run, whose four latency checks
expected 141 cycles where a record takes 141 or 142; the final bench times
each kind from two start cycles. That run was stopped after 46 minutes,
before the timing audits, mutants and coverage, to start a release, whose
attempt is in the run table (``release-1.2-attempt``).

The scan shift simulation passed on ECO 3 with both spare flops in use
(``make eco3-scan-sim``: ``SCAN CHECK PASS`` flush, entry and early).

Whole sign-off
--------------

The figures of ECO 3 were recorded by ``signoff run signoff/smse_eco3.toml
--record`` with the design, bench, size, placement, power, slack, routing,
frozen, goals, constrained and exceptions checks (61 minutes), and committed
as 0eb8259. At that commit, on the same working build, ``signoff run
signoff/smse_eco3.toml -j 12 --release`` ran 66 minutes:

.. code-block:: text

   SIGNOFF PASS smse_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   slack  setup/func/SS         0.01958 ns (at least 0), mg_out_tready to u_mg_out.u_out.g_output.output_data[107]$_DFFE_PP_/D
   slack  hold/func/FF          0.007203 ns (at least 0), tr_in_tdata[123] to u_rx.u_slice.entry_data[0][123]$_DFFE_PP_/D
   slack  setup/shift/SS        7.4756 ns (at least 0), mg_out_tready to u_mg_out.u_out.g_output.output_data[107]$_DFFE_PP_/D
   ir     drop/VDD              1.9216 % (at most 3), 13.5 mV at u_control.u_keys.u_key_tx0_3.u_macro (263.672, 127.008)
   ir     drop/VSS              1.3494 % (at most 3), 9.45 mV at u_control.u_keys.u_key_rx1_2.u_macro (241.89, 83.424)
   electrical slew/func/SS      0 pins over; worst u_lane[0].u_lane.u_hold.u_unwrap_ring.g_fifo[11].fields[8]$_DFF_P_/SE 0.2951 ns (at most 0.32)
   frozen base_layers           0 changes   (clock_tree, pins, pin_order, outline: 0 changes)
   clocks port_skew/func/SS/clk_core  0.020581 ns (at most 0.04545); 0 of 949 port registers over

==========================  ==================  ==================
figure (sign-off)           ECO 2, release 1.1  ECO 3
==========================  ==================  ==================
setup, func, SS             +21.5 ps            +19.6 ps
hold, func, FF              +7.4 ps             +7.2 ps
hold, func, SS              +23.3 ps            +20.1 ps
setup, shift, SS            +7.48 ns            +7.48 ns
IR drop, VDD and VSS        1.92 %, 1.35 %      1.92 %, 1.35 %
power, workload at TT       236.5 mW            236.5 mW
coverage, lines, branches   99.8 %, 98.4 %      99.8 %, 98.4 %
mutants                     30 of 30, 17 of 20  30 of 30, 17 of 20
synthesized cells           100,189             95,532
placed cells, cell area     111,659, 17,293.8   111,659, 17,293.8
                            um2                 um2
cells added, moved          81, 0               0, 0
nets rerouted (sign-off)    160                 52
==========================  ==================  ==================

The worst setup and hold paths are the base's own and are not touched by the
change, yet read 1.9 ps and 0.2 ps lower than ECO 2's worst. The cause is the
register that the port budgets count from, not the wiring. Sign-off counts
each input and output delay of ``clk_core`` from the register whose clock
arrives nearest the mean arrival (``reference`` in the timing check's
``sta.tsv``). At SS the mean moved by a few hundredths of a picosecond
between the two layouts, and sign-off took another register as the
reference: ``u_lane[1].u_lane.u_hold.u_unwrap_ring.g_buffer[0].beat[68]`` for
ECO 2 and ``u_lane[0].u_lane.u_hold.u_wrap_ring.g_fifo[6].fields[0]`` for
ECO 3. By sign-off's measure of arrival they differ by 0.02 ps (0.241445
and 0.241468 ns), but they sit on different branches of the tree, and in the
path reports, with the 5 % derates, the new one's clock comes 4.3 ps later on late paths (0.2629 against 0.2586 ns) and 4.2 ps
earlier on early paths (0.2201 against 0.2243 ns). The setup paths from
``clk_core``'s input ports (897 endpoints) therefore each lost 4.3 ps of
slack at SS, and their hold paths (578) 4.3 ps too; the pass-through ports
of ``clk_dp``, whose reference did not change, lost 0.0 ps, and at FF the
``clk_core`` port paths lost 0.2 ps. The data path and the capturing clock
of the worst path, ``mg_out_tready`` to ``output_data[107]``, are the same
to 0.1 ps, and its slack went from +23.8 to +19.6 ps. Paths between
registers moved by a median of 0.00 ps; ECO 2's worst of them, ``check_ok``
at +21.5 ps, reads +21.5 ps on ECO 3 too. The comparison is of the
per-endpoint slacks in ``timing/func/SS/sta.tsv`` and
``timing/func/FF/sta.tsv`` of the release 1.1 run of ECO 2 and of ECO 3's
whole run at 0eb8259, and of the two path reports. Sign-off counts 52 nets
rerouted where the script took the wires off 20, so the router moved some
neighbours' wires too; on the paths above their delays did not change.
The synthesized cell count differs from ECO 2's because that synthesis runs
on its own, where ECO 3's keeps the registers of ECO 2's layout.

The figures above are those of the working build. Release 1.2, one
``make release`` of all four levels from a clean checkout of commit e693f52,
built the same ECO 3 DEF (SHA-256 0de5d181...) and gave the same figures,
with SIGNOFF PASS at all four levels, the views of ECO 3 and its LEF check
(27 of 27 items) (run record *Release 1.2*).
