.. ==========================================================================
.. 2026-12-27-port-skew.rst - run I: later clocks for the port capture
.. registers, split clock gates and the ECO's slew split
.. ==========================================================================

=====================================================================
2026-12-27 Run I: later clocks for the registers that capture ports
=====================================================================

1. Cause and change
===================

Run H's sign-off missed setup by 23.2 ps at SS, worst from ``ing2_valid``
to the allowance registers of port 2 (release-run record of 2026-12-27,
sections 6.4 and 7). A port budget counts from the mean late clock arrival
of its domain (``at_mean_arrival`` in the constraints), and the register
that captures the port takes its early arrival, 5% below its late one,
with no reconvergence credit between the two. On the tree stage of the
side run of that record (clock gates split above 40 um), the 64 allowance
registers were clocked at 300 to 304 ps late, at the mean of fab_clk
(303.3 ps), and so lost about 30 ps against the budget before any wire.

The tree stage now gives such registers a later clock (``flow/port_skew.tcl``,
commit ``f3e7438``, settings in ``flow/settings/cts.tcl``): after the tree
and before the repair, each register whose setup from an input port is
under 15 ps at SS gets a buffer (BUFx8, SLVT) ahead of its clock pin,
shared by the registers of one leaf net, as long as the delay stays within

- the domain's latest arrival plus 16 ps, less a margin of 5 ps;
- the setup slack of the paths that the register launches, less 5 ps;
- its hold slack at the fast corner, less 5 ps.

The overshoot of 16 ps comes from the insertion limit: the tree stage's
latest arrival was 324.2 ps in run H and 318.7 ps with the gates split,
and run H's routing added 13.5 ps to it, against 350 ps. Scan inputs are
left out: they are timed in shift, at a 100 ns period.

Trial on the side run's tree stage (``ctsI`` of the release-run record,
after its repair, 4 threads, 74 s for the step):

- one buffer stage gave 24 to 33 ps (BUFx4) and 24 to 26 ps (BUFx8);
- with the latest arrival as the only bound (plus a margin of 5 ps), no
  leaf net had room for one stage (limits 10 to 14 ps);
- with an overshoot of 12 ps, three of ten leaf nets took a buffer and the
  worst allowance path did not change (-57.0 ps);
- with 16 ps, nine leaf nets took one buffer each (24.0 to 26.1 ps later),
  setup went from -57.0 to -38.0 ps, and fab_clk's latest arrival from
  318.7 to 328.7 ps.

2. Run
======

Run I: ``make route THREADS=6`` (the detailed route and the ECO on 8
threads, as pinned) at commit ``e8f8468``, started at 17:03 UTC, followed by
``make final THREADS=6`` in the same checkout. The build folder held run
H's stages: the stamps of synthesis, floorplan, grid, global placement and
placement matched, so the run began at the tree stage, with run H's
placement (byte for byte run G's). It carries three changes since run H:

- clock gates split above a flop span of 40 um (70 um in run H);
- later clocks for the port capture registers (section 1);
- the ECO's split of resistive nets over the slew limit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
     - Run H (s)
   * - cts (tree)
     - 1,393
     - 4.76
     - 2,130
   * - repair_modes
     - 574
     - 2.88
     - 903
   * - global_route
     - 1,230
     - 6.42
     - 2,004
   * - route (8 threads)
     - 3,093
     - 26.58
     - 4,811
   * - eco (8 threads, 2 rounds)
     - 4,865
     - 22.80
     - 9,760 (3 rounds)
   * - final
     - 257
     - 5.82
     - 364
   * - to the final GDS
     - about 11,800 (17:03 to 20:20 UTC)
     -
     - 17,431 from synthesis (about 13,200 from the tree stage)

3. Tree
=======

The step took nine leaf nets of fab_clk, each with one buffer, 23.9 to
26.3 ps later; 65 endpoints were under the need, the 64 allowance registers
(setup -66.6 to -27.0 ps before the repair) and ``u_ahb.state[3]_reg``,
whose leaf had no room for one stage:

.. code-block:: text

   Before: setup slow -80.4 ps, hold fast -45.4 ps
   Latest arrival fab_clk: 318.4 ps
   Leaf clknet_leaf_12_clkbuf_tap_fab_clk_10_net      15 registers, want  27.5, limit  27.5, 1 buffers,  26.3 ps later
   Leaf clknet_leaf_19_clkbuf_tap_fab_clk_9_net        1 registers, want   9.2, limit  23.0, 0 buffers,   0.0 ps later
   After: setup slow -80.4 ps, hold fast -45.4 ps, 9 buffers
   Latest arrival fab_clk after: 327.3 ps

The worst path before the repair was not a port path, so the worst slack
did not move. The tree as built, with the buffers, on placement parasitics
(run H's tree stage: fab_clk 259.6 / 302.8 / 324.7 ps with 65.1 ps, clu_clk
228.5 / 252.5 / 263.9 ps with 35.4 ps):

.. code-block:: text

   Clock        Sinks     Min ps    Mean ps     Max ps    Skew ps    Macros ps
   clu_clk       2550      231.6      243.8      255.4       23.8      239-249
   fab_clk      16702      263.1      301.9      326.9       63.9      280-311

fab_clk's latest sinks are now the delayed allowance registers
(``gen_port[2].u_ing.allowance[12]_reg`` at 326.9 ps). After the tree's
repair setup read -36.0 ps at SS (TNS -1.37 ns; run H -42.8 ps, -1.80 ns),
worst from ``ing3_valid`` to port 3's allowance registers, whose capture
clock is now 277.5 ps early (run H's final layout: 262.0 ps). The path
still crosses the die: one AND3x4 that drives the charge select of 16
registers gave 110.5 ps of it. Hold read -21.0 ps at FF. The repair in
every mode left 8,714 hold cells (run H: 8,491), hold +14.9 ps at FF in
every mode and setup -29.9 ps at SS (TNS -0.58 ns; run H -38.9 ps).

4. Global route
===============

The first global route had no overflow on any layer (M2 49.9%, M3 51.6%
of their resources). On its parasitics, before the stage's repair (run H:
fab_clk 265.8 / 310.7 / 336.7 ps with 70.9 ps, clu_clk 48.9 ps):

.. code-block:: text

   Clock        Sinks     Min ps    Mean ps     Max ps    Skew ps    Macros ps
   clu_clk       2550      235.8      250.3      259.8       24.0      245-255
   fab_clk      16702      270.2      309.3      347.0       76.8      285-327

The latest sink, ``gen_port[2].u_ing.allowance[0]_reg`` at 347.0 ps, is one
of the delayed registers: the overshoot took fab_clk 3 ps from the
insertion limit and 3.2 ps from the skew limit on these parasitics. Setup
on the first route was -62.8 ps (TNS -6.63 ns) and hold -7.5 ps. The
stage's repair ended at -13.5 ps (TNS -0.01 ns; run H -66.7 ps, -0.60 ns)
and -3.8 ps of hold at FF.

5. Detailed route and ECO
=========================

The detailed route converged with 0 violations after 23 passes (3,093 s,
26.6 GB peak on 8 threads). On the flow's extraction, at the start of the
ECO stage, setup read -78.1 ps at SS (TNS -4.17 ns; run H -85.2 ps,
-3.70 ns) and hold -10.3 ps at FF. The allowance registers were no longer
among the worst endpoints: the 20 worst were bank 5's input registers,
the match registers ``mr_bank`` of ports 0, 2 and 3, and AHB read data.

The ECO stage ran two rounds and kept the first:

.. code-block:: text

   Pass    Mode     Corner  Setup WNS    Setup TNS   Hold WNS     Hold TNS  ECO cells
   before1 func     slow        -78.1      -4172.2       -6.7        -17.5          0
   after1  func     slow        -28.2       -280.7       13.1          0.0         90
   after1  capture  slow        -30.7       -257.3       13.1          0.0        131
   check1  func     slow        -89.2      -4700.9       12.6          0.0        131
   check1  func     fast        152.3          0.0        4.6          0.0        131
   after2  capture  slow        -27.8       -276.9       12.6          0.0        138
   check2  func     slow        -89.5      -3208.1       12.6          0.0        138
   Kept round 1, worst slack -89.2 ps

Each round's repair ended near -28 ps on its estimates, and each route
read about -89 ps on the same path family, from port 1's head registers to
bank 5's input registers, which run H's global route had also shown
(release-run record, section 2). The path now ends on two long nets with
weak drivers, read from run I's first ECO round:

- ``_211589_`` (OAI21x1) at (96.7, 132.8) um drives one buffer,
  ``place22166`` (BUFx10), at (189.4, 113.4) um: 25.6 fF of wire, 284.6 ps
  of slew, 70.9 ps for the gate and 90.6 ps for the buffer behind it;
- ``place22166`` drives bank 5's input logic at (249, 81) um over 15.8 fF;
  the first round's repair put its new buffer ``eco_rebuffer45533``
  (BUFx12f) at the far end, beside the loads, where it took 71.0 ps.

The clock costs the path 52.4 ps (launch 322.4 ps late, capture 256.0 ps
early, 14.0 ps of reconvergence credit). The repair sizes and swaps but
does not buffer from the second round on (RSZ-0074 in run F), and the
slew of 284.6 ps stays under the limit of 320 ps, so neither repair
splits the 112 um net.

6. Final layout
===============

The final stage wrote the GDS at 20:20 UTC. On the flow's extraction:
setup -89.2 ps at SS (TNS -4.70 ns), hold +4.6 ps at FF, no router
violation, every net routed. The trees (run H's final layout: fab_clk
260.9 / 302.1 / 337.7 ps with 76.8 ps of skew, clu_clk 42.2 ps, from the
own CLOCKS check):

.. code-block:: text

   Clock        Sinks     Min ps    Mean ps     Max ps    Skew ps    Macros ps
   clu_clk       2550      230.6      248.1      268.4       37.8      259-268
   fab_clk      16702      263.7      303.7      341.8       78.1      280-324

fab_clk's skew, 78.1 ps, is 1.9 ps under the limit of 80 ps: the later
allowance registers set its latest arrival. No sign-off or own check has
run on this layout; its setup is 66 ps worse than run H's. Its picture is
``port-skew.png`` (written by ``flow/image.tcl``).

7. Later capture clocks in the ECO, a side trial
================================================

On a copy of run I's first ECO round (its routed database and extraction,
the state that the stage kept), a step in a session of its own gave every
register that missed setup at SS a buffer (BUFx8, SLVT) ahead of its clock
pin, shared by the failing registers of its leaf net, within the latest
arrival of its domain (fab_clk 341.8 ps, set by the delayed allowance
registers), its launch slack and its hold slack, each less 5 ps. A
register with less than 27 ps of room was left alone, since one buffer
gave 21 to 27 ps; a first version that let the tightest register of a leaf
net bound the whole net placed no buffer on the worst leaf nets and left
the worst slack at -89.3 ps. The step placed 65 buffers on 64 leaf nets
(setup -89.2 to -70.8 ps on estimates, TNS -4.70 to -2.36 ns, hold
-9.7 ps at FF), and the ECO's three repairs of a second round, its route
(0 violations) and its checks followed, by the flow's own ECO steps:

.. list-table::
   :header-rows: 1

   * - Second round
     - Repairs, on estimates
     - Routed, on the flow's extraction
   * - the stage's own
     - -27.8 ps (TNS -0.28 ns)
     - -89.5 ps (TNS -3.21 ns)
   * - with later capture clocks
     - -15.6 ps (TNS -0.07 ns)
     - -62.0 ps (TNS -1.08 ns)

Hold stayed at +4.9 ps at FF in every mode. The 65 new clock nets had no
routing guides, since the step ran outside the incremental global route of
the repair sessions, and the router left them unrouted: the check times
them without wire (0.5 fF or so of wire each, on 1 to 15 loads nearby).
The worst path was still the bank 5 family with its two long nets. The
step is in the ECO stage from commit ``4729448``, inside the first mode's
repair and its incremental route, with the procedures that it shares with
the tree stage's step in ``flow/clock_skew.tcl``; no layout has been built
with it.

8. Longer wires buffered at the global route, a side trial
==========================================================

The two long nets of section 5 run from an OAI21x1, the largest OAI21 of
the library, so the repair cannot size their driver up; their slew stays
under the limit, so the design-rule repair leaves them. A copy of the
global-route stage in a working tree of its own, on run I's tree database,
gave its design-rule repairs ``-max_wire_length 80`` (um). The resizer
warned at once:

.. code-block:: text

   [WARNING RSZ-0065] max wire length less than 151u increases wire delays.

Its first repair found 10 nets to mend where run I's found 5, and the
stage ended at -83.0 ps of setup (TNS -20.28 ns) and -1.6 ps of hold, where
run I's ended at -13.5 ps (TNS -0.01 ns). The trial was not routed and the
setting is not in the flow.

9. Left open
============

- Setup: run I's final layout misses by 89.2 ps on the flow's extraction,
  on the bank 5 path family with its two long nets from weak drivers; the
  ECO's later capture clocks (section 7) took the same round to -62.0 ps
  once routed. A repair that buffers such nets near their driver, or a
  placement that keeps the driver near bank 5, is not yet tried.
- fab_clk's skew is 78.1 ps on run I's final layout, 1.9 ps under its
  limit, since the later allowance registers set its latest arrival.
- Clock-pin slew at TT and slew at FF: the fixes are in run I's layout,
  but no own check or sign-off has read it.
- A make in the same build folder with the flow of commit ``4729448`` reran the tree
  stage from 21:02 UTC, since the shared procedures had moved into
  ``flow/clock_skew.tcl`` (section 7). Its tree stage read -36.0 ps (TNS
  -1.37 ns) as in run I, and its global-route stage ended at 21:54 with run
  I's figures (-13.5 ps, TNS -0.01 ns, hold -3.8 ps), though the databases
  were not byte for byte the same; it was stopped at the start of the
  detailed route, so the next make starts there.
