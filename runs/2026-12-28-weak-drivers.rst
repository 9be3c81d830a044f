.. ==========================================================================
.. 2026-12-28-weak-drivers.rst - run J: buffers beside weak drivers of long
.. nets in the ECO, with later capture clocks
.. ==========================================================================

=====================================================================
2026-12-28 Run J: buffers beside weak drivers of long nets in the ECO
=====================================================================

1. Cause and change
===================

Run I's final layout missed setup by 89.2 ps on the flow's extraction
(port-skew record of 2026-12-27, section 5). Its worst paths, from port 1's
head registers to bank 5's input registers, crossed a 112 um net from
``_211589_``, an OAI21x1 (the largest OAI21 of the library): 25.6 fF of
routed wire, 70.9 ps for the gate, 284.6 ps of slew and 90.6 ps for the
BUFx10 behind it. Neither repair split that net:

- its slew stays under the limit of 320 ps, so ``repair_design`` leaves it;
- its driver cannot be sized up;
- the ECO's rebuffering put its buffer at the far end of the next net, and
  from the second round on the repair does not buffer at all (RSZ-0074 in
  run F).

Each ECO round now runs a step of its own, ``flow/eco_drive.tcl`` (commit
``0a99ff0``), in the first mode's repair session, after the split of slew
nets and before the later capture clocks and the repairs:

- it reads the worst 1,000 failing endpoints at SS, one path each, and takes
  every output pin on them;
- a pin of a standard cell of drive strength 2 or less (x1, x2, xp33 and so
  on, read from the cell name) whose farthest load lies 50 um or more away
  (Manhattan distance between cell origins) gets a BUFx6f (SLVT) at its
  driver's location, which takes every load;
- the driver's setup slack is read before, on the routed extraction, and
  after, on Steiner estimates of the changed nets; a buffer that leaves it
  worse is taken out again.

Its settings are in ``flow/settings/eco.tcl`` (``eco_drive_*``); its
report is ``eco_drive_ROUND.txt``.

2. Side trial on run I
======================

On a copy of run I's first ECO round (its routed database and extraction,
the state that the stage kept), a second round ran by the flow's own ECO
steps (repair in each mode, route, check) with the new step. The step read
317 failing endpoints and 3,257 pins on their paths, and placed 24
buffers, of which it kept 23:

.. code-block:: text

   Before: setup slow -89.2 ps (TNS -4700.9), hold fast 4.6 ps
   Driver                                       Cell                   Far um Loads   Before    After
   _211589_/Y                                   OAI21x1_ASAP7_75t_SL    112.1     1    -89.2    -42.8  kept
   _124258_/Y                                   OA21x2_ASAP7_75t_SL      53.7     2    -87.7    -31.4  kept
   _145075_/Y                                   NAND2x2_ASAP7_75t_SL     65.7     2    -87.7      0.3  kept
   hold38198/Y                                  BUFx2_ASAP7_75t_R        94.8     1    -14.3    -15.8  removed
   After: setup slow -46.9 ps (TNS -2611.4), hold fast 4.6 ps, 23 buffers kept, 1 removed

(four of the 24 lines shown; the slacks are the driver's, in ps). The later
capture clocks then placed 54 buffers, the repairs followed, and the route
of 143 changed cells and 303 nets ended with 0 violations (1,469 s, 22.6 GB
on 6 threads):

.. list-table::
   :header-rows: 1

   * - Second round on run I's first
     - Repairs, on estimates
     - Routed, on the flow's extraction
   * - the stage's own (run I)
     - -27.8 ps (TNS -0.28 ns)
     - -89.5 ps (TNS -3.21 ns)
   * - with later capture clocks
     - -15.6 ps (TNS -0.07 ns)
     - -62.0 ps (TNS -1.08 ns)
   * - with weak-driver buffers and later capture clocks
     - -4.5 ps (TNS -0.01 ns)
     - -28.8 ps (TNS -0.37 ns)

Hold stayed at +3.5 ps at FF in every mode. The worst path then ran from
port 1's head registers to bank 3's input registers, with a NAND2x2
(``_127447_``) giving 92.3 ps on a net that had not failed when the step
ran.

3. Estimates against extraction
===============================

Each ECO round's repairs read better than its route: in the side trial,
-4.5 ps on estimates and -28.8 ps once routed. On the trial's routed
database, the 260 nets that the round changed were timed first with their
extracted parasitics and then with the Steiner estimate that the repair
gives them (a script in a session of its own, not in the flow). Of the 28
signal nets with more than 2 fF of estimated wire, the extraction read
1.17 times the estimate in sum (median 1.17); the largest gap was
``_085398_``, 20.4 fF extracted against 9.0 fF estimated. The estimates are
not scaled in the flow.

4. Run
======

Run J: the flow at commit ``0a99ff0``, in the build folder of run I.

- Placement: run H's, whose stamps matched.
- Tree stage and global route: the rerun of 21:02 to 21:54 UTC on
  2026-12-27 at commit ``4729448``, whose inputs the later commits leave
  unchanged (port-skew record of 2026-12-27, section 9): setup -13.5 ps,
  TNS -0.01 ns and hold -3.8 ps at the end of the global-route stage.
- ``make route THREADS=6`` from 22:34 UTC, then ``make final THREADS=6``
  (the detailed route and the ECO on their pinned 8 threads), to the
  final GDS at 01:55 UTC on 2026-12-28.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
     - Run I (s)
   * - route (8 threads)
     - 3,222
     - 26.49
     - 3,093
   * - eco (8 threads, 3 rounds)
     - 8,797
     - 24.51
     - 4,865 (2 rounds)
   * - final
     - 266
     - 5.85
     - 257

The detailed route converged with 0 violations after 24 passes. On the
flow's extraction at the start of the ECO, setup read -73.5 ps at SS (TNS
-3.79 ns; run I -78.1 ps) and hold -12.3 ps at FF.

5. ECO
======

The stage ran all three rounds, each better than the one before, and kept
the third. The ECO cells count every cell that the stage added:

.. code-block:: text

   Pass    Mode     Corner  Setup WNS    Setup TNS   Hold WNS     Hold TNS  ECO cells
   before1 func     slow        -73.5      -3789.5       -9.0        -20.8          0
   after1  capture  slow          0.1          0.0       11.5          0.0        200
   check1  func     slow        -17.6       -300.3       11.3          0.0        200
   check1  func     fast        150.5          0.0        3.7          0.0        200
   after2  capture  slow         -0.0         -0.0       11.3          0.0        226
   check2  func     slow         -8.0        -76.3       11.3          0.0        226
   check2  func     fast        151.8          0.0        3.4          0.0        226
   after3  capture  slow          0.1          0.0       11.3          0.0        234
   check3  func     slow         -2.8         -9.0       11.3          0.0        234
   check3  func     fast        151.7          0.0        5.1          0.0        234
   Kept round 3, worst slack -2.8 ps

Capture read the same as func at every check, and shift met setup and hold
at every pass (+103.5 ps or more at SS, +3.4 ps or more at FF).

.. list-table::
   :header-rows: 1

   * - Round
     - Weak-driver buffers
     - Later capture clocks
     - Slew splits
     - Cells added, resized or moved; nets routed again
     - Route attempts
   * - 1
     - 32 (-73.5 to -55.6 ps on estimates)
     - 38
     - 1
     - 323; 761
     - 4
   * - 2
     - 1
     - 17
     - 0
     - 50; 115
     - 1
   * - 3
     - 0
     - 6
     - 0
     - 8; 16
     - 1

The first round's step buffered ``_211589_`` (OAI21x1, 112.1 um), which it
took from -73.5 to -10.2 ps of driver slack on estimates, and 31 other
drivers. Its route stopped three times on DRT-1231, each on a register pin
that lost its access point (``gen_port[0].u_ing.gen_slot[8].data[67]_reg/SE``,
``u_ahb.u_regs.gen_window[27].base_high[0]_reg/SE`` and
``gen_bank[3].u_bank.in_data[50]_reg/D``), and the fourth attempt ran to
its end with 0 violations; the stage allows five. No ECO cell stood beside
those registers. The later rounds' routes ran once each.

After the third round, eight endpoints missed setup, all launched by
``gen_port[1].u_ing.head_line[1]_reg``, whose clock arrives 322.4 ps late:
the worst ends at ``gen_port[1].u_ing.read_select[0]_reg`` (-2.8 ps), the
others at port 3's head registers and bank 3's and bank 5's input
registers (-2.6 to -0.1 ps).

6. Final layout
===============

The final stage wrote the GDS at 01:55 UTC. On the flow's extraction: setup
-2.8 ps at SS (TNS -9.0 ps), hold +5.1 ps at FF, no router violation, every
net routed. The trees (run I's final layout: fab_clk 263.7 / 303.7 /
341.8 ps with 78.1 ps of skew, clu_clk 37.8 ps):

.. code-block:: text

   Clock        Sinks     Min ps    Mean ps     Max ps    Skew ps    Macros ps
   clu_clk       2550      230.6      247.7      268.3       37.7      259-268
   fab_clk      16702      263.9      303.9      342.1       78.3      280-324

Its picture is ``weak-drivers.png`` (written by ``flow/image.tcl``).

The project's own checks on the final layout (``signoff/checks/own_checks.sh``
with ``ODB=build/flow/final.odb``, 2 threads, results outside the build
folder's usual place) passed, 8 of 8:

.. code-block:: text

   insertion_fab_clk_slow   PASS  16702 sinks (15 macro), min 263.9 mean 303.9 max 342.1 ps, limit 350.0
   skew_fab_clk_slow        PASS  78.2 ps, limit 80
   insertion_clu_clk_slow   PASS  2550 sinks (3 macro), min 230.6 mean 247.7 max 268.3 ps, limit 350.0
   skew_clu_clk_slow        PASS  37.7 ps, limit 80
   skew_fab_clk_fast        PASS  68.2 ps, limit 80
   skew_clu_clk_fast        PASS  23.8 ps, limit 80
   drop_VDD                 PASS  10.05 mV, 1.31% of 0.77 V, limit 3%   (IR_FF)
   drop_VSS                 PASS  9.92 mV, 1.29% of 0.77 V, limit 3%
   slvt_share               PASS  8.74% of cells, limit 32%
   utilization              PASS  52.8% (cells 18827 um2, macros 9524 um2, core of the L 53688 um2), target 53%
   scan_chains              PASS  16 of 16 chains from scan_in to scan_out, 19164 of 19164 scan flops

XPROP, OCC, CAPTURE_CLOCKS and SCAN passed too. ``make signoff`` has not
run on this layout: it would not have ended within the session.

7. Sign-off of the first ECO round, a side run
==============================================

The first round's routed database (``eco_best.odb`` as the stage left it
after its first check) was copied to a folder of its own, where the final
stage's script and the GDS commands of ``backend.mk`` ran on it by hand
(setup -17.6 ps, TNS -0.30 ns, hold +3.7 ps, as the stage's check). The
sign-off command then ran on it with a copy of ``signoff/dryas_msf.toml``
whose ``[files]`` named that folder's ``final.odb`` and ``final.gds``
(``signoff run ... -j 4``, without ``--record``), alongside the ECO's later
rounds. Its lines:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3414 s
   PASS  parasitics   3 of 3 items passed, 3738 s
   PASS  electrical   19 of 19 items passed, 3738 s
   FAIL  slack        64 of 66 items passed, 3742 s
           fail setup/func/SS: -0.017579 ns (at least 0), gen_port[3].u_match.stage1_group_hit[2]_reg/QN
           to gen_port[3].u_match.mr_bank[2]_reg/D; 67 of 40119 endpoints miss, by 0.3004 ns in all
           fail setup/capture/SS: -0.017579 ns (at least 0), ...
   PASS  corners      14 of 14 items passed, 3742 s

Every check before them passed as well (lock, size, design, structure,
equiv, lvs, coverage, bench, crossings, gatesim, power, rtl, placement,
mutants, drc, grid; antenna does not apply). The sign-off's setup equals
the flow's check to the picosecond, hold is met in every mode and corner,
and the electrical check passes: the slew at FF that failed on run H's
final layout (9 pins, one resistive net) is gone. The same layout's own
checks passed 8 of 8 (fab_clk skew 78.2 ps at SS, IR at FF 1.31% VDD).
The run ended after 6,772 s (18.1 GB peak), with the checks that follow:

.. code-block:: text

   PASS  constrained  26 of 26 items passed, 6595 s
   PASS  exceptions   3 of 3 items passed, 6595 s
   FAIL  clocks       18 of 21 items passed, 6596 s
           fail slew/func/TT: 64.616 ps (at most 60), u_ahb.u_regs.gen_window[63].base_low[18]_reg/CLK; 2 of 19252 pins over
           (the same in shift and capture)
   PASS  sdc          31 of 31 items passed, 6596 s
   PASS  macros       19 of 19 items passed, 6706 s
   PASS  routing      6 of 6 items passed, 6756 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for side_j1: run once with --record, and commit it
   SIGNOFF FAIL side_j1 (not signed off): 26 passed; failed: slack, clocks, record

The record check fails only because the copied configuration takes its
name from its file (``side_j1``), which has no row in ``runs/signoff.csv``.
Clock-pin slew at TT is over 60 ps on 2 of 19,252 pins (64.6 ps worst),
against 44 pins and 76.4 ps on run H's final layout: the split of clock
gates above 40 um took most of them.

8. A fourth ECO round, two side trials
======================================

Both trials ran a fourth round by the flow's own ECO steps (8 threads, as
the stage) on a copy of run J's third round, the state that the stage kept.

- The stage as it stands (commit ``0a99ff0``): neither the weak-driver
  step nor the later capture clocks found anything to do; the repairs read
  -1.5 ps in func and +0.1 ps in capture on their estimates, and the route
  (1,085 s, 22.8 GB) read -16.0 ps (TNS -0.06 ns) once extracted. The
  stage's own loop stops at a round that does not improve, so it would
  have kept the third.
- With earlier launch clocks (``flow/eco_launch.tcl``, below): the eight
  failing endpoints share one launching register,
  ``gen_port[1].u_ing.head_line[1]_reg``, clocked at 322.3 ps on a leaf of
  fab_clk's tap 8. Its inputs had 55.1 ps of setup slack and its output
  34.2 ps of hold slack (29.2 ps allowed, less the 5 ps margin); a leaf of
  tap 13, whose driver stands 7 um away and which comes from the same
  clock source, arrives 21.3 ps earlier. The step moved its clock pin
  there:

  .. code-block:: text

     Before: setup slow -2.8 ps (TNS -9.0), hold fast 5.1 ps
     Register                                           Slack Arrival Allowed    Gain  Leaf
     gen_port[1].u_ing.head_line[1]_reg/CLK              -2.8   322.3    29.2    21.3  clknet_leaf_26_clkbuf_tap_fab_clk_13_net moved
     After: setup slow 0.1 ps (TNS 0.0), hold fast 5.1 ps, 1 registers moved

  The repairs then changed nothing, and the route took the two leaf nets
  alone (0 violations, 1,102 s). Once extracted, every mode met setup and
  hold: +0.1 ps at SS, +5.1 ps at FF. The final stage's script and the
  GDS commands ran on it by hand (setup +0.1 ps, TNS 0, hold +5.1 ps, no
  router violation, every net routed), and the sign-off command's slack
  and electrical checks ran on that final layout with a copied
  configuration (``--only slack,electrical -j 6``, 1,845 s, 5.0 GB):

  .. code-block:: text

     PASS  electrical   19 of 19 items passed, 1842 s
     PASS  slack        66 of 66 items passed, 1844 s
     figures: period_ns=1 setup_slack_ns=6.9e-05 hold_slack_ns=0.005067
     SIGNOFF PARTIAL side_e4b (not signed off): 2 passed; not run: ...

  Setup met at +0.07 ps and hold at +5.1 ps in every mode and corner. The
  own CLOCKS check read the trees as on run J's final layout (fab_clk
  342.1 ps, 78.2 ps of skew at SS). No other check ran on this layout.

The step is in the ECO stage from the commit that adds this record, after
the later capture clocks in the first mode's repair session of each round.
Since a register whose clock pin moved to another leaf changes no cell,
the route step now also routes again every net whose pins changed since
the routed database. No layout has been built by ``make`` with it: its
rounds will not be those of run J, since the step may act in each of them.

9. Left open
============

- Setup: run J's final layout misses by 2.8 ps on the flow's extraction
  and has had no sign-off. The earlier launch clock closed it in a side
  trial of a fourth round, where the sign-off's slack check passed
  (+0.07 ps); a ``make`` with the step has not run, and its rounds may
  differ from run J's.
- Clock-pin slew at TT: 2 pins over 60 ps (64.6 ps) in the sign-off of
  the first ECO round. The worst, ``u_ahb.u_regs.gen_window[63].base_low[18]_reg``,
  hangs on ``gen_window[63].u_gate_base_low.u_icg`` (ICGx5), which the
  tree stage split once: its half still drives 13 flops over 51.7 by
  25.4 um (read from the database of the first ECO round), over the 40 um
  that the split aims at. A split that repeats until every part spans
  40 um or less is not yet written; it changes the tree stage.
- fab_clk's skew is 78.2 ps at SS on run J's final layout, 1.8 ps under
  its limit, set by the later allowance registers of the tree stage.
- The earlier launch clock checks the moved register's own gain and
  bounds, not the other registers of the leaf that it joins, which take
  one more load each time; in the side trial that leaf (24 sinks, its
  driver at 298.4 ps) took one register. In a round with many failing
  registers it may move many, and the later repairs then see the result.
- Each ECO round's route stopped on DRT-1231 up to three times (round 1);
  the stage allows five attempts.
- Time: the ECO stage took 2 h 27 min, and a sign-off run 1 h 53 min on
  this machine with other runs beside it. ``make signoff`` from an empty
  build folder is still more than one working session.
