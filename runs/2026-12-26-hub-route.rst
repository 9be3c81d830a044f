================================================
2026-12-26 Clock hubs through the detailed route
================================================

1. Run
======

Run F: the flow from the tree stage on, by ``make global_route THREADS=6``
and then ``make route`` in the main build folder, at commit ``c209990``
(clock hubs merged at ``34a0de2``, route stage with its own full global
route at ``f185dce``), on the placement of run D of the route-repair
record, on the frozen RTL and outline. The ECO stage ran at commit
``289708f`` (estimates of the changed nets). The traces behind this record ran on copies of run E's
databases, in OpenROAD sessions of their own, and the side run of the ECO
repair sessions in a build folder of its own.

2. The ECO repair timed changed nets without wires
==================================================

On run E's routed database the ECO repair in func read -11.2 ps of setup at
SS at its end, and the route of the changed nets then read -108.1 ps
(route-repair record). The repair sessions read the parasitics extracted
from the routed database. A net that the repair makes, or whose pins it
changes, is not in that extraction, and the estimator was never given a
source in those sessions: ``repair_timing`` sets one itself only when the
design is fully routed, which the second and third mode sessions are not.
Read as the repair read it, run E's repaired database had 3,084 drivers
with no parasitics at all and 2,330 with parasitics from wires that no
longer fit their pins (``report_parasitic_annotation``). The worst path of
the route, from ``scan_in[12]`` through five hold buffers into
``u_ahb.u_regs.gen_window[6].base_low[15]_reg/SI``, read so:

.. list-table::
   :header-rows: 1

   * - Timing of the repaired database (func, SS)
     - Worst setup (ps)
     - TNS (ns)
     - Load of ``eco_hold46668`` (fF)
     - That path (ps)
   * - As the repair read it
     - -36.9
     - n/a
     - 2.2
     - +38.6
   * - Changed nets on Steiner estimates
     - -81.9
     - -7.67
     - 11.4
     - -81.9
   * - Routed and extracted (run E after the ECO)
     - -108.1
     - -19.48
     - n/a
     - -108.1

The hold buffers on that path sit 40 to 90 um apart (``eco_hold47932`` at
(128.6, 11.6) um, ``eco_hold46668`` at (123.0, 45.9) um, ``wire35796`` at
(115.5, 91.5) um), and the repair timed their nets as bare pins. The repair
sessions now write the pins of every net of the routed database
(``eco_nets_routed.txt``), give every net whose pins differ a Steiner
estimate before the repair and again after the legalization
(``flow/eco_nets.tcl``), and start from a placement estimate of every net
that the extraction then overwrites, which also prepares the estimator (a
Steiner estimate of one net without it stopped on a segmentation fault in
the cut resistance).

The repair sessions at that commit, on run E's routed database in a side
build (extract and three repairs in 25 min on 4 threads):

.. list-table::
   :header-rows: 1

   * - Mode, pass
     - Setup WNS at SS (ps)
     - Setup TNS (ns)
     - Hold WNS at FF (ps)
     - ECO cells
   * - func, after (before the fix)
     - -11.2
     - -0.11
     - -52.2
     - 2,918
   * - func, after (with estimates)
     - -53.3
     - -5.95
     - -52.2
     - 2,617
   * - capture, after (with estimates)
     - -51.0
     - -4.51
     - -25.4
     - 2,746

Run E's worst path after those sessions starts at a register whose clock
arrives at 417.3 ps and ends at one at 259.0 ps: its tree, before the hubs,
had 137.6 ps of skew on the routes, which an ECO cannot take back. The
figures of run F below are the ones that count.

3. Results of run F
===================

Setup is at SS and hold at FF. The tree stage reads placement estimates,
the global-route stage global-route parasitics, and the routed and ECO rows
the flow's extraction of the routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run F
   * - Tree stage: setup and hold WNS (TNS)
     - -40.2 and -18.4 ps (-2.23 and -5.63 ns); 1,124 s, 4.5 GB
   * - fab_clk and clu_clk at the tree, min / mean / max, skew (ps)
     - 273.8 / 309.9 / 324.8, 51.0 and 235.2 / 248.0 / 260.7, 25.4
   * - Mode repair: setup and hold WNS at its check
     - -36.7 and +15.0 ps, 8,795 hold cells; 668 s
   * - First global route: overflow
     - 160 (106 on M6, 54 on M7, at most 1 per horizontal and 4 per
       vertical edge, in the layer assignment of the clock nets), none in
       two dimensions but one edge at (112.3, 112.9) um
   * - fab_clk and clu_clk on the first global route (ps)
     - 278.0 / 314.8 / 338.8, 60.8 and 239.6 / 253.8 / 266.5, 26.8
   * - Setup and hold WNS on the first global route
     - -56.6 and -10.0 ps
   * - Slew and capacitance violations by repair round
     - 4, then 0
   * - End of the global-route stage: setup and hold WNS (TNS)
     - -30.8 and -7.3 ps (-0.42 and -0.01 ns); 1,478 s, 6.5 GB
   * - Detailed route, 8 threads
     - 0 violations after 48 passes (52,064 after the first, then 10,306,
       8,518, 483 and 39, then 9 down to 1 over 42 passes); 3,775 s with
       two pin access runs of 5.3 min each, 26.8 GB peak; no guide inside
       the notch
   * - fab_clk and clu_clk as routed (ps)
     - 275.0 / 310.2 / 367.9, 92.9 and 236.8 / 251.9 / 277.1, 40.3
   * - Setup and hold WNS as routed (TNS)
     - -117.2 and -35.7 ps (-7.58 and -0.65 ns)
   * - ECO, first round: setup and hold at the end of the repairs
     - -18.6 and +5.0 ps (setup TNS -0.38 ns), 254 new cells, 472 cells
       added, resized or moved
   * - ECO, first round: route of the changed nets
     - 1,128 nets, 0 violations, no pin without access; stage 2,413 s,
       22.8 GB
   * - ECO, first round, routed and extracted
     - setup -73.9 ps (TNS -6.44 ns) in func and capture, +170.0 ps in
       shift; hold +4.3 ps in every mode
   * - Final stage
     - 276 s, 5.9 GB; 0 router violations, 0 antenna violations, all nets
       routed; fab_clk 275.1 / 310.3 / 367.2, 92.1 ps skew

The clock hubs held on the first global route (fab_clk 338.8 ps at most and
60.8 ps skew against 356.7 and 79.0 in the clock-hubs record's probe), and
the detailed route converged with no violation for the first time. The
layout picture of the detailed route is ``hub-route.png``.

Clock nets on M5 to M7 were tried again on run F's tree by a global-route
probe in a session of its own: no overflow, but fab_clk 284.8 / 328.0 /
373.5 ps with 88.7 ps skew and setup -81.6 ps on the first route, so the
clock nets stay on M6 and M7 and the 160 overflow edges of the layer
assignment went to the detailed router, which cleared them.

Setup after the ECO route
-------------------------

The worst path as routed, from ``gen_port[3].u_ing.head_line[1]_reg`` to
``gen_bank[5].u_bank.in_none_reg``, runs 26 cells across the inside corner.
Timed again with the nets that the ECO changed on their Steiner estimates,
the same path reads +28.5 ps. Two changed nets carry the difference:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Cap, routed / estimate (fF)
     - Wire delay, routed / estimate (ps)
     - Slew at the load, routed / estimate (ps)
   * - ``net26089`` (``place26089``, BUFx10)
     - 33.9 / 23.9
     - 90.7 / 38.1
     - 272.3 / 116.4
   * - ``_085498_`` (``_145075_``, NAND2x2)
     - 21.9 / 12.7
     - 33.4 / 14.7
     - 160.0 / 87.3

Routed among finished wires, the changed nets come out longer and on more
resistive layers than a Steiner tree of the same pins. The ECO stage now
runs in rounds (``eco_rounds``, at most 3), each from the routed and
extracted result of the one before, and stops once every mode meets setup
and hold.

A second round, run on the side
-------------------------------

A second round ran with the ECO script of commit ``15506e0``, step by step
in a build folder of its own on 4 threads, from run F's ECO result (not through
``make``, so the loop that runs the rounds and stops them has not run). Its
first repair stopped on ``RSZ-0074`` while rebuffering a net from its
guides (route to 1 of 2 pins, on a net whose three pins share two gcells).
Guides from a fresh full global route of the base did not help, and with
them the route of the changed nets reached 4 million violations at half of
its first pass and was stopped. From the second round on, the repair now
sizes, swaps pins and clones, but does not buffer.

.. list-table::
   :header-rows: 1

   * - Second round
     - Setup WNS at SS (ps)
     - Setup TNS (ns)
     - Hold WNS at FF (ps)
   * - Before (run F's ECO result)
     - -73.9
     - -6.44
     - +4.3
   * - After the func repair (estimates)
     - -23.7
     - -0.46
     - +5.1
   * - After the capture repair (estimates)
     - -17.0
     - -0.29
     - +5.1
   * - Routed and extracted, func
     - -47.8
     - -3.05
     - +5.1
   * - Routed and extracted, shift
     - +170.3
     - 0.00
     - +5.1

The round changed 140 cells (6 new) and routed 359 nets again, with no
violation. Each round has so far taken back about half of what the route
of the round before lost, and the estimates of the changed nets still miss
by about 25 to 30 ps on the worst paths. The routed layout lost 86 ps of
setup against the end of the global-route stage (-30.8 to -117.2 ps),
which no round of this ECO has made up; a setup margin in the global-route
stage's repair, or routing the long nets of the read paths on the upper
layers, is where the next run starts.

Clock trees as routed
---------------------

On the final layout the project's clock check reads fab_clk 275.1 / 310.3 /
367.2 ps at SS with 92.1 ps of skew, from
``u_ahb.u_regs.gen_window[23].base_high[2]_reg`` to
``u_ahb.u_regs.gen_window[31].enable_reg``, against 338.8 ps and 60.8 ps on
the first global route, where the latest sink was the same register.
clu_clk meets both limits (277.1 ps, 40.3 ps). The skew also misses at TT
(90.6 ps) and FF (92.6 ps). The nets of the tree that take the extra 29 ps
on the detailed route were not traced: a walk of the clock path from that
sink in a session of its own read no arrivals and was left. The sink itself
is the end of a long leaf: ``clkbuf_leaf_16_clkbuf_tap_fab_clk_8_net``, a
BUFx12f at (115.5, 88.3) um beside the FIFO column, drives 30 sinks spread
over x 101.0 to 117.8 um and y 65.6 to 111.8 um, on both sides of the FIFO
macros, and the sink lies 22 um below it. Above it, the trunk of tap 8 runs
from its hub at (56.9, 91.3) um to a trunk buffer at (73.9, 176.8) um and
back down to the tap at (80.0, 81.8) um. Leaves that do not straddle the
FIFO macros are where the next tree starts.

4. Sign-off run on run F's final layout
=======================================

``make signoff THREADS=6 SIGNOFF_ARGS=--record``, started at commit
``e6fe2ea`` in a clean working tree, with every stage up to the ECO taken
from the build folder of run F (the final stage ran in it, from the ECO's
database). The ECO and power-grid scripts changed in the tree while it ran;
no stage ran again for it. The
views, ``signoff run`` and the own checks ran side by side, from 16:27 to
18:30 (7,379 s for the command).

.. code-block:: text

   SIGNOFF FAIL dryas_msf (not signed off): 21 passed; failed: ir, drc;
   open: routing, lvs, slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run F
   * - drc
     - nothing found in the judged rules of the 169 windows run; it fails
       only because the pending row of the first layout was still there
       (the row is removed)
   * - lvs, routing
     - 1 short in the trace of the GDS and 6 in the routing check, VDD to
       stash_data[4], [38], [41], [70], [75] and [109]: M5 pins on the notch
       edge on or beside the ends of VDD M5 straps (y 127.3 to 127.4 um).
       The pdn stage now moves such pins to the nearest clear track (the
       same six pins, 0.048 to 0.096 um, with the grid still connected on a
       side run of the floorplan and pdn stages)
   * - slack
     - setup -73.9 ps at SS in func and capture (321 of 40,004 endpoints,
       6.444 ns in all); hold passes in every mode and corner
   * - clocks
     - fab_clk port-register skew 53.0 / 55.1 / 58.4 ps at SS / TT / FF
       against 50 (4 to 5 of 4,468 registers, the leaf above); clock-pin
       slew 67.2 ps at TT against 60 on 37 of 19,252 pins
   * - electrical
     - 4 pins over 0.32 ns of slew at SS in each mode, worst ``_164689_/B``
       at 0.361 ns
   * - ir
     - static drop at SS 3.05% of VDD and 3.02% of VSS at the address FIFO
       macro, against 3% (1.46% and 1.50% on the first routed layout, whose
       FIFO straps were at 1.6 um). That macro's M6 straps now take 2.7 um
   * - passed
     - lock, size, design, structure, equiv, placement, bench, coverage,
       gatesim, mutants, rtl, crossings, grid, power (126.4 mW), parasitics,
       corners, constrained, sdc, macros, goals and exceptions

The own checks: XPROP, OCC, SLVT (8.58% of 141,669 cells), IR_FF (2.04% of
VDD and 2.01% of VSS at FF), CAPTURE_CLOCKS, TARGETS (52.7% over the L,
16 of 16 chains) and SCAN pass; CLOCKS fails on the fab_clk insertion and
skew above. The read-back of the views passes for the LEF, the GDS, the
constraints and the Liberty models of func and capture, and fails on those
of shift: the clock-to-output setup tables of scan_out[0], [7] and [15]
read 7.8, 12.2 and 5.3 ps early at SS against the flat layout (5 ps
tolerance).

5. Left open
============

- A full chain with the pins clear of the straps, the address FIFO's
  straps at 2.7 um and the ECO in rounds, through ``make`` and with the
  loop that runs the rounds. ``make place`` at commit ``d8dd2ad`` ran the
  first stages of it in the main build folder (pdn 99 s, global placement
  514 s): six pins moved, and the placement reads -25.8 ps of setup at SS
  (TNS -0.81 ns) and -11.9 ps of hold at FF before the tree, against
  -10.6 ps for run D's placement.
- Setup after the route: the routed layout loses 86 ps against the end of
  the global-route stage.
- fab_clk: one leaf that straddles the FIFO macros holds the latest sinks.
- The Liberty models of shift and the four slew pins.
- ``make signoff`` from an empty build folder.


