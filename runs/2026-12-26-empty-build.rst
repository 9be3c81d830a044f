===========================================
2026-12-26 Sign-off run from an empty build
===========================================

1. Run
======

Run G: ``make signoff SIGNOFF_ARGS=--record`` (6 threads, the detailed
route and the ECO on 8) at commit ``6a31cee`` in a clean working tree, in a
build folder that was empty at the start, on the frozen RTL and outline.
It is the first run of the whole chain with the signal pins moved clear of
the supply straps, the address FIFO's M6 straps at 2.7 um and the ECO stage
in rounds. It started at 19:14 UTC. At about 00:50 UTC, while
``signoff run`` was still going, the working tree took the later flow and
read-back commits (merge ``ca14c8c``). The views, their read-back and the
own checks had ended by then, no stage ran again, and ``signoff/pending``
was left as it was until the command had ended. The stages ran one after
the other:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
   * - synth
     - 143
     - not recorded
   * - floorplan
     - 23
     - not recorded
   * - pdn
     - 103
     - not recorded
   * - global_place
     - 526
     - not recorded
   * - place
     - 675
     - not recorded
   * - cts (tree)
     - 1,600
     - 4.49
   * - repair_modes
     - 701
     - 2.89
   * - global_route
     - 1,463
     - 6.38
   * - route (8 threads)
     - 3,558
     - 27.05
   * - eco (8 threads, 3 rounds)
     - 8,315
     - 23.04
   * - final
     - 323
     - 5.88
   * - to the final GDS
     - 17,431
     - 

2. Placement and tree
=====================

The placement was bit for bit the one that ``make place`` had built at
``d8dd2ad`` for the record of run F: the six stash_data pins on the notch
edge moved by 0.048 to 0.096 um, setup -25.8 ps at SS (TNS -0.81 ns) and
hold -11.9 ps at FF before the tree, 50.9% over the L before the tree.

The tree stage removed 32 root buffers below the taps, put 18 macro clock
pins on buffers of their own, restitched 19,164 flops in 16 chains and added
22.8 ps on the cluster scan leg. After its repair it read -42.5 ps of setup
at SS and -24.7 ps of hold at FF, with 6,500 hold buffers; the mode repair
took hold to +15.0 ps at FF in every mode with 8,939 hold cells in all, and
setup to -42.2 ps.

.. code-block:: text

   Clock        Sinks     Min ps    Mean ps     Max ps    Skew ps    Macros ps
   clu_clk       2550      228.5      252.5      263.9       35.4      252-253
   fab_clk      16702      264.6      307.3      325.6       60.9      277-319

3. Global and detailed route
============================

The first global route had no overflow on any layer (run F: 160 edges in
the layer assignment of the clock nets to M6 and M7). The stage ended at
-11.0 ps of setup at SS (TNS -0.26 ns) and -19.7 ps of hold at FF, against
-30.8 ps and -7.3 ps for run F. The clock trees on the first global route:

.. code-block:: text

   Clock        Sinks     Min ps    Mean ps     Max ps    Skew ps    Macros ps
   clu_clk       2550      233.5      259.5      283.1       49.6      259-259
   fab_clk      16702      271.2      316.7      378.7      107.5      285-336

The latest fab_clk sink is again ``u_ahb.u_regs.gen_window[31].enable_reg``
(338.8 ps on run F's first global route). A timing session of its own on
each tree stage's database, with the global route made again as the stage
makes it, gave the clock path to that register stage by stage. The tree
above it is the same in both runs, from the hub of tap 8 through the trunk
buffer at (73.9, 176.6) um and the tap to a level buffer of the tree
builder, ``clkbuf_1_1__f_clkbuf_tap_fab_clk_8_net``, which drives 15 leaf
buffers over 63 by 34 um across the FIFO column. The step that differs is
the arc into the far leaf:

.. code-block:: text

   run F  17  63.8  55.7  27.9 1217.4 ^ clkbuf_1_1__f_clkbuf_tap_fab_clk_8_net/Y (BUFx16f_ASAP7_75t_SL)
          30  26.2  35.5  57.4 1274.7 ^ clkbuf_leaf_16_clkbuf_tap_fab_clk_8_net/Y (BUFx12f_ASAP7_75t_SL)
   run G  15  58.7  42.6  27.8 1222.7 ^ clkbuf_1_1__f_clkbuf_tap_fab_clk_8_net/Y (BUFx16f_ASAP7_75t_SL)
          30  27.6  38.5  82.3 1305.1 ^ clkbuf_leaf_17_clkbuf_tap_fab_clk_8_net/Y (BUFx12f_ASAP7_75t_SL)

A BUFx12f takes about 20 ps into 28 fF, so 37 ps (run F) and 62 ps
(run G) of that arc are the wire of the level net to the leaf at
(115.5, 86.7) um, at the east end of the tap's group. The leaf below it
spans 21 by 47 um. Both nets are wider than the tree builder's clusters
are meant to be, in the sparse area around the FIFO macros.

The detailed route converged with 0 violations after 56 passes in
3,558 s, at 27.1 GB peak on 8 threads (run F: 48 passes, 3,775 s,
26.8 GB), with 0 antenna violations.

4. ECO
======

The ECO ran three rounds, the first with buffering and the next two
without (``eco_modes.txt``). Each route of the changed nets ended with 0
violations, at about 22.3 GB peak and 12.5 min of detailed routing.

.. code-block:: text

   Pass    Mode     Corner  Setup WNS    Setup TNS   Hold WNS     Hold TNS  ECO cells
   before1 func     slow        -98.5      -3622.4        6.8          0.0          0
   before1 func     fast        133.5          0.0       -7.5        -33.5          0
   after1  func     slow        -18.6       -258.6        6.8          0.0         75
   check1  func     slow        -20.1       -583.5       17.5          0.0         87
   check1  func     fast        129.8          0.0        5.5          0.0         87
   after2  func     slow        -23.6       -393.0       17.5          0.0         87
   check2  func     slow        -34.9       -398.6       17.4          0.0         87
   after3  func     slow        -27.4       -445.1       17.4          0.0         87
   check3  func     slow        -34.4       -459.4       17.4          0.0         87
   check3  func     fast        129.4          0.0        5.4          0.0         87
   check3  shift    slow        110.9          0.0       11.3          0.0         87
   check3  shift    fast        434.1          0.0        5.4          0.0         87
   check3  capture  slow        -34.4       -459.4       17.4          0.0         87

As routed, run G read -98.5 ps of setup at SS (TNS -3.62 ns) and -7.5 ps
of hold at FF, against -117.2 ps (TNS -7.58 ns) and -35.7 ps for run F.
The first round's 87 cells routed to -20.1 ps (TNS -0.58 ns), with hold
met in every mode. The rounds without buffering only resize: they took the
TNS down to -0.40 ns but the worst path to -34.9 ps and then -34.4 ps, and
the stage kept the last round, so the final layout holds -34.4 ps where
the first round had reached -20.1 ps. The stage took 8,315 s, against
2,413 s for run F's one round. The stage now keeps its best round and
stops at the first round that does not improve on it (later commit, not
yet run through the chain).

5. Final layout and sign-off
============================

The final stage (323 s) read the third round's database:

.. code-block:: text

   WNS setup slow (ps)                       -34.4
   TNS setup slow (ps)                      -459.4
   WNS hold fast (ps)                          5.4
   Router DRC violations                         0
   Antenna violations                            0
   All nets routed                             yes

   Clock        Sinks     Min ps    Mean ps     Max ps    Skew ps    Macros ps
   clu_clk       2550      231.3      255.7      271.5       40.2      265-267
   fab_clk      16702      269.0      309.1      344.4       75.4      269-340

On the extracted final layout both trees are inside 350 ps and 80 ps at
SS by the flow's clock report, although the first global route had
estimated fab_clk at 378.7 ps and 107.5 ps. The layout picture of the
final database was ``final.png``, which now shows run H's (release-run
record of 2026-12-27).

The views, ``signoff run`` and the own checks of ``make signoff`` started
on this layout at 00:05 UTC.

5.1 The final netlist does not match the RTL
--------------------------------------------

The sign-off's equivalence and gate-level simulation fail on run G's final
netlist, and with them the comparison against the RTL, the power run and
the IR drop, which need the workload to pass:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 459 s
         fail registers: 185 of 19254 registers' next states differ from the synthesised
         netlist: gen_port[2].u_match.stage1_addr[1]_reg, gen_port[2].u_match.stage1_group_hit[0]_reg, ...
   FAIL  gatesim      11 of 22 items passed, 1261 s
         fail final/test=latency: ... BENCH FAIL: 1856 faults, first: 642.640 ns: unexpected
         line 0x1b00080ce at the stash port
   FAIL  rtl          3 of 6 items passed, 2332 s
   ERROR power        0 of 1 items passed, 2381 s
         error run: the workload test=workload fails on the final netlist

The bench expected line 0x1b00080cc and saw 0x1b00080ce: bit 1 of the line
address. The 185 registers are port 2's matcher stage (stage1_prefix,
stage1_hit, stage1_group_hit, stage1_addr), and the data input of
``gen_port[2].u_match.stage1_addr[1]_reg`` traced back through the
databases of the stages reads:

.. code-block:: text

   place.odb     ... wire35591/Y (net scan_out[5]) <- wire35592 <- gen_port[2].u_ing.in_addr[1]_reg/QN
   cts_tree.odb  ... wire35591/Y (net scan_out[5]) <- wire35592 <- gen_port[2].u_ing.gen_slot[2].data[14]_reg/QN

Placement's design repair had buffered the net of ``in_addr[1]_reg``, the
last flop of chain 5, so that ``wire35591`` drove the scan output and, on
the same net, the matcher's address bit. The restitch moved the input of
the buffer that leads to the scan output over to the new last flop of the
chain, which took the functional loads behind that buffer along. The
restitch's walk toward the scan output passes buffers and notes only SI
pins and scan outputs, so it never saw those loads. Chains 3 and 5 end
this way in run G (``scan_out[3]`` and ``scan_out[5]`` drive logic inside
the block on the final layout, no port does in run F). Every stage after
the tree timed and routed the wrong netlist without noticing, since none of
the flow's own checks compares function after the tree stage; the sign-off
equivalence is that check.

The restitch now moves a buffer only when it feeds the scan output and
nothing else, and the port itself otherwise (later commit). A tree stage
on run G's placement with that change and the other later commits is in
section 6.

5.2 Checks on the layout
------------------------

.. code-block:: text

   OPEN  slack        64 of 66 items passed, 3039 s
         fail setup/func/SS: -0.034373 ns (at least 0), _230400_/QN to
         gen_bank[5].u_bank.in_held_reg/D; 52 of 40002 endpoints miss, by 0.458 ns in all
   OPEN  electrical   18 of 19 items passed, 3034 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[3]
   FAIL  lvs          7 of 8 items passed, 2745 s
         fail pending/*: nothing fails under the pending row dryas_msf:lvs: remove the row

Hold passes in every mode. The four pins over the slew limit on run F are
gone; the one electrical item left is ``scan_out[3]``, whose port net
drives logic inside the block after the restitch fault. The six stash_data
pins moved clear of the VDD straps leave LVS with nothing but its stale
pending row, which is removed.

The command ended at 02:08 UTC after 7,399 s:

.. code-block:: text

   SIGNOFF FAIL dryas_msf (not signed off): 18 passed; failed: gatesim, equiv, rtl,
   routing, power, lvs; open: ir, slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
   FAIL  routing      6 of 7 items passed, 7399 s
         fail pending/*: nothing fails under the pending row dryas_msf:routing: remove the row
   OPEN  clocks       18 of 21 items passed, 6810 s
         fail slew/func/TT: 68.483 ps (at most 60), u_ahb.u_regs.gen_window[63].mask[10]_reg/CLK;
         17 of 19252 pins over
   PASS  drc          3 of 3 items passed, 3606 s

Routing and LVS fail only through their stale pending rows, which are
removed: the pins on the notch edge no longer touch the straps. The
port-register skew passes (53.0 ps on run F), and 17 clock pins exceed
60 ps of slew at TT (37 on run F). DRC, crossings, the constraint checks,
placement, the grid, coverage and mutants pass. The whole ``make signoff``
took 24,890 s (6 h 55 min) at 27.1 GB peak, 17,431 s of it up to the final
GDS. ``runs/signoff.csv`` holds its figures, without a power figure, since
the power run failed.

The own checks all pass on run G's final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - CLOCKS
     - fab_clk 269.0 / 309.1 / 344.4 ps with 75.4 ps of skew at SS and
       77.6 ps at FF; clu_clk 271.5 ps and 40.2 ps at SS
   * - IR_FF
     - 1.31% of VDD at ``u_fifo.u_data_hi.u_ram``, 1.29% of VSS at
       ``u_fifo.u_addr.u_ram`` (99.7% of the flops from the workload of the
       RTL bench)
   * - SLVT
     - 8.61% of cells
   * - TARGETS
     - 52.7% over the L, 16 of 16 chains, pins, keep-outs, layers
   * - OCC, CAPTURE_CLOCKS, SCAN, XPROP
     - pass (16,687 flop and 15 macro clock pins through ``u_occ_fab``,
       2,547 and 3 through ``u_occ_clu``)

The IR drop at FF uses the activity of the RTL bench, so the netlist fault
does not reach it. The read-back of the views passes for the LEF, the GDS,
the constraints and the capture models. It fails on the shift models
(``scan_out[0]``, [7] and [15], 5.7 to 7.5 ps early at SS) and now also on
the func models (``ahb_hreadyout``, 8.4 ps early at SS), whose driver is a
repeater 72 um from its pin (section 6).

6. Side runs
============

These ran beside run G, on copies of its placement (identical to run G's,
so the tree stages compare directly), in build folders of their own.

Leaf split. Each leaf wider than 45 um (half perimeter) was halved across
its wider side, each half on a buffer at its centre (16 leaves). After the
tree stage fab_clk read 265.0 / 311.3 / 327.5 ps with 62.5 ps of skew, and
on the first global route 373.4 ps and 102.5 ps, against 378.7 ps and
107.5 ps for run G: the level net above the leaf, not the leaf, holds most
of the delay, so the change was not kept.

Buffer distance. ``clock_tree_synthesis -distance_between_buffers 30``
built the same tree as run G (the same buffer counts at every level, the
same clock table), so the option has no effect at these cluster sizes and
was not kept.

Split of the level nets. The split above, applied to the tree builder's
level nets as well as to its leaves (39 nets). After the tree stage fab_clk read 260.4 / 302.6 / 324.2 ps
before the tree's repair (run G: 266.2 / 307.1 / 324.9 ps), and the first
global route gave:

.. list-table::
   :header-rows: 1

   * - First global route
     - fab_clk max / skew (ps)
     - clu_clk max / skew (ps)
     - Setup at SS (ps, TNS ns)
     - Hold at FF (ps)
   * - Run G
     - 378.7 / 107.5
     - 283.1 / 49.6
     - -79.5 (-18.20)
     - -39.4
   * - Leaf split
     - 373.4 / 102.5
     - 283.2 / 49.6
     - -79.6 (-23.17)
     - -39.0
   * - Split of leaf and level nets
     - 339.2 / 73.2
     - 285.9 / 52.4
     - -65.7 (-3.58)
     - -1.3

The global-route stage of that side run ended at -5.7 ps of setup and
-3.4 ps of hold (run G: -11.0 ps and -19.7 ps). This split is kept (later
commit) and has not yet run through the detailed route.

ECO rounds. The ECO stage's script ran on a copy of run F's routed
database. Its first round gave the figures of run F's ECO again (setup
-18.6 ps at the end of the repair, -73.9 ps once routed), and the second
round started from that round's routed and extracted result
(``before2`` equal to ``check1``). It was stopped in the second round's
repair, to leave the memory to run G's route. In its first attempt the
ECO route could not write its log in a build folder without a ``logs``
folder, which ``make`` always makes; the script now makes it.

Timing models of shift. The read-back of run F's shift models failed on
the clock-to-output tables of scan_out[0], [7] and [15] (7.8, 12.2 and
5.3 ps early at SS). Each scan output is driven by a repeater of the
design repair 121 to 229 um from its pin, with 20 to 126 ps of wire after
it, since the chains are stitched after the ports are buffered and the
restitch gave only the scan inputs a buffer again. A timing model holds
the port's own wire as pin capacitance and carries no resistance after the
driver, so it reads the wire's share of a load as if it were lumped on the
driver: the model equals the flat timing at 0 fF of load (to 0.01 ps) and
is early by the wire's share at any real load (2.15 ps in the model against
14.3 ps in the layout from 0 to 5 fF on scan_out[7]). db_mailbox[3],
stash_data[95], stash_data[113] and ahb_hreadyout, which the read-back did
not compare, are early by 3.4 to 8.2 ps for the same reason: their port
buffers sit 72 to 147 um from their pins. The tree stage now gives each
scan output a buffer at its pin and moves port buffers back to their pins
(4 added and 102 moved on run G's placement, in a tree-stage side run that
also held the leaf split), and
the read-back compares those three ports as well. Neither has run through
the chain.

Restitch. A tree stage on run G's placement at the commits after it (the
restitch that moves a buffer only when it feeds nothing but the scan
output, the split of wide tree nets, the output port buffers) traced the
data input of ``gen_port[2].u_match.stage1_addr[1]_reg`` back to
``gen_port[2].u_ing.in_addr[1]_reg`` again, as on the placement, and left
no output port with a load inside the block. Its clock table after the
tree stage: fab_clk 259.6 / 302.8 / 324.7 ps (65.1 ps of skew), clu_clk
263.9 ps (35.4 ps); setup -42.8 ps, hold -23.0 ps. It ran no further.

7. Left open
============

- A chain and ``make signoff`` from an empty build folder with the fixed
  restitch, the split of the tree nets, the output port buffers and the
  ECO that keeps its best round. Run G shows that this does not fit one
  working session with the sign-off: 4 h 51 min to the final GDS and 2 h 3
  min of sign-off.
- The function of the final netlist (equivalence, gate-level simulation,
  RTL comparison), and with it the power run and the IR drop at SS.
- Setup: -34.4 ps at SS in func and capture on the final layout; the first
  ECO round had reached -20.1 ps.
- 17 clock pins over 60 ps of slew at TT.
- The read-back of the func and shift timing models.
- ``signoff run --release`` was not run.
