.. ==========================================================================
.. 2026-12-27-release-run.rst - make signoff from an empty build, release 1.0
.. ==========================================================================

==============================================================
2026-12-27 Sign-off run from an empty build for release 1.0
==============================================================

1. Run
======

Run H: ``make signoff "SIGNOFF_ARGS=--record --release"`` (6 threads, the
detailed route and the ECO on 8) at commit ``c5ab333`` in a clean working
tree, in a build folder that was empty at the start, on the frozen RTL and
outline. It is the first run of the whole chain with the restitch that
moves a buffer only when it feeds nothing but the scan output, the split
of tree nets wider than 45 um, the output port buffers at their pins and
the ECO that keeps its best round (the later commits of run G's record).
With ``--release``, ``signoff run`` applies the release bars, so an open
item fails. The run started at 02:48 UTC (a first start at 02:47 was
stopped during synthesis to add ``--release``, and the build folder was
emptied again). The stages ran one after the other:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
     - Run G (s)
   * - synth
     - 170
     - not recorded
     - 143
   * - floorplan
     - 30
     - not recorded
     - 23
   * - pdn
     - 118
     - not recorded
     - 103
   * - global_place
     - 591
     - not recorded
     - 526
   * - place
     - 856
     - not recorded
     - 675
   * - cts (tree)
     - 2,130
     - 4.65
     - 1,600
   * - repair_modes
     - 903
     - 2.87
     - 701
   * - global_route
     - 2,004
     - 6.37
     - 1,463
   * - route (8 threads)
     - 4,811
     - 26.78
     - 3,558
   * - eco (8 threads, 3 rounds)
     - 9,760
     - 23.81
     - 8,315
   * - final
     - 364
     - 5.85
     - 323
   * - to the final GDS
     - 21,737
     - 
     - 17,431

The synthesized netlist and the placement are byte for byte those of run G
(equal checksums of ``synth.v`` and ``place.odb``), so every figure up to
the placement repeats run G's, and every stage took 10 to 35% longer on the
same inputs and thread counts (the machine, not the design: the placement
stages do the same work).

2. Tree and global route
========================

The tree stage gave the clock table of the side run of run G's record with
the same commits, and traced the data input of
``gen_port[2].u_match.stage1_addr[1]_reg`` to its own flop again:

.. code-block:: text

   Clock        Sinks     Min ps    Mean ps     Max ps    Skew ps    Macros ps
   clu_clk       2550      228.5      252.5      263.9       35.4      252-253
   fab_clk      16702      259.6      302.8      324.7       65.1      281-317

After the tree's repair setup read -42.8 ps at SS (TNS -1.80 ns) and hold
-23.0 ps at FF. The mode repair left 8,491 hold cells (run G: 8,939), hold
+14.7 ps at FF in every mode and setup -38.9 ps at SS.

The first global route had no overflow on any layer (M2 49.8%, M3 51.7%
of their resources). The split of the wide tree nets held the trees on the
route's parasitics, where run G's fab_clk had grown to 378.7 ps and
107.5 ps of skew:

.. code-block:: text

   Clock        Sinks     Min ps    Mean ps     Max ps    Skew ps    Macros ps
   clu_clk       2550      233.6      259.6      282.5       48.9      259-259
   fab_clk      16702      265.8      310.7      336.7       70.9      286-327

Setup on the first route was -60.6 ps (TNS -6.19 ns; run G -79.5 ps,
-18.20 ns) and hold -3.0 ps (run G -39.4 ps). The stage's repair ended at
-66.7 ps (TNS -0.60 ns) and -2.6 ps of hold, where run G's had ended at
-11.0 ps: the repair stopped at -64.9 ps on one path family, from port 1's
ingress head registers on tap 8 of fab_clk to bank 5's input registers on
tap 11, which the clock costs 62 ps (launch 317.7 ps late, capture
255.5 ps early, 14.6 ps of reconvergence credit) and whose data path
crosses the die on two long nets (20 and 23 fF, 130 and 191 ps of slew).

The detailed route converged with 0 violations after 24 passes, in
4,811 s at 26.8 GB peak on 8 threads (run G: 56 passes, 3,558 s).

3. ECO
======

As routed, run H read -85.2 ps of setup at SS (TNS -3.70 ns) and -13.6 ps
of hold at FF (run G: -98.5 ps, -3.62 ns and -7.5 ps). Each round's route
of the changed nets ended with 0 violations, at 22.3 and 23.3 GB peak
(``eco_modes.txt``, func and the check of every mode):

.. code-block:: text

   Pass    Mode     Corner  Setup WNS    Setup TNS   Hold WNS     Hold TNS  ECO cells
   before1 func     slow        -85.2      -3703.2        8.3          0.0          0
   before1 func     fast        131.5          0.0      -13.6        -13.6          0
   after1  func     slow        -26.1       -274.6        8.3          0.0         65
   after1  capture  slow        -26.2       -270.6       12.2          0.0         83
   check1  func     slow        -50.3      -1324.3       12.3          0.0         83
   check1  shift    fast        421.2          0.0        4.5          0.0         83
   after2  func     slow        -27.2       -287.2       12.3          0.0         85
   check2  func     slow        -28.5       -860.5       12.1          0.0         86
   check2  func     fast        130.5          0.0        5.6          0.0         86
   check2  shift    slow         73.8          0.0        7.8          0.0         86
   check2  shift    fast        421.1          0.0        5.5          0.0         86
   check2  capture  slow        -28.5       -860.5       12.1          0.0         86

The first round's repair reached -26.1 ps on its estimates and the route
of its 272 changed cells took the worst path to -50.3 ps:
``gen_bank[4].u_bank.in_last_reg`` (launch 321.2 ps) to
``gen_bank[4].u_bank.in_data[26]_reg`` (capture 259.2 ps early), within
bank 4. Run G's first round had lost 1.5 ps between its estimates and its
route; this one lost 24 ps, on a path inside one bank, and the cause was
not found in this run. The second round, without buffering, resized 50
cells and reached -28.5 ps once routed, better than the first, so the
stage went on to a third round.

4. Side checks beside the run
=============================

These ran beside run H, on copies of its databases, in build folders of
their own.

Netlist function. ``signoff run --only equiv,gatesim`` (4 jobs) in a clean
clone at ``c5ab333``, with the synthesized netlist of run H and the best
ECO database after its second round as the layout. The equivalence with
the synthesized netlist passes: every item but the pending row
``dryas_msf:equiv`` of run G, which has nothing left to fail ("remove the
row"). The gate-level bench passes on that netlist as
well: 22 of 23 items, all 44 bench runs (eleven tests, three seeds and the
all-ones run each) ending in ``BENCH PASS``, and again only the pending row
``dryas_msf:gatesim`` of run G fails, having nothing left to fail (627 s). The scan restitch fault of run G is therefore gone from
run H's layout up to its ECO.

Later capture clocks. A trial step for the ECO stage (not committed) gave
registers that still missed setup after the first round's func repair a
chain of buffers ahead of their clock pin, within the latest arrival of
their domain, the setup slack of the paths they launch and the hold slack
of their data input. Run in a session of its own on a copy of run H's
database after the first round's repairs, it placed 23 buffers on 23 leaf
nets (``BUFx2_ASAP7_75t_L``, 20.7 to 41.0 ps each chain) and read
-46.4 ps of setup (TNS -0.19 ns) and -4.4 ps of hold at FF on its
estimates, where the repair session had ended at -26.1 ps (TNS -0.27 ns).
Its worst path was the bank-4 path that the route of the first round
later read at -50.3 ps without any such buffer, launched at 321.2 ps from
a register whose clock the trial did not touch. The session started from
the saved database rather than from the repair session's own timing, and
it split leaf nets whose other sinks then took Steiner estimates in place
of their extracted wires; the two effects are not separated in this
trial, which is recorded as inconclusive. A first version of it on run
G's final layout, with the fill removed for the new buffers, had read
-17.7 ps of setup (from -34.4 ps) and -2.1 ps of hold on its estimates,
with fab_clk's latest arrival at 345.5 ps (from 344.4 ps).

5. Final layout
===============

The third round improved on the second once routed (-21.2 ps against
-28.5 ps) and the stage kept it ("Kept round 3, worst slack -21.2 ps"),
after 9,760 s at 23.8 GB peak:

.. code-block:: text

   after3  func     slow        -33.3       -410.1       12.1          0.0         86
   check3  func     slow        -21.2       -268.4       12.5          0.0         86
   check3  func     fast        129.2          0.0        5.6          0.0         86
   check3  shift    slow         74.0          0.0        2.8          0.0         86
   check3  shift    fast        421.2          0.0       -1.1         -1.1         86
   check3  capture  slow        -21.2       -268.4       12.5          0.0         86
   Kept round 3, worst slack -21.2 ps

Its route of 16 changed cells and 39 nets took one shift hold path at FF
from +5.5 ps (``after3``) to -1.1 ps, and the stage compares rounds by
their worst figure of all, which was setup's. The final stage (364 s)
read that database:

.. code-block:: text

   WNS setup slow (ps)                       -21.2
   TNS setup slow (ps)                      -268.4
   WNS hold fast (ps)                          5.6
   Router DRC violations                         0
   Antenna violations                            0
   All nets routed                             yes

   Clock        Sinks     Min ps    Mean ps     Max ps    Skew ps    Macros ps
   clu_clk       2550      230.4      256.3      272.6       42.2      265-267
   fab_clk      16702      260.9      302.1      337.7       76.8      278-326

The final GDS was written at 08:51 UTC, 21,737 s (6 h 2 min) after the
start, against 17,431 s for run G: the ECO's third round, a longer route
and the slower stages of section 1. The layout picture of the final
database is ``final.png``.

6. Sign-off
===========

``make signoff`` then started the views with their read-back, ``signoff
run`` and the own checks side by side. ``signoff run`` stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release compares its figures with ``runs/signoff.csv``, so the record
must be written by a run of its own first, and ``--record`` and
``--release`` cannot be given together. At 08:52 UTC ``signoff run
signoff/dryas_msf.toml --out build/signoff/full -j 10 --record`` was
started by hand on the same build folder, beside the views and the own
checks that ``make signoff`` was still running.

The outer ``make signoff`` ended at 09:29 UTC after 24,043 s (6 h 41 min,
26.8 GB peak) with ``make signoff: FAILED``, from its sign-off command's
error above; the views, their read-back and the own checks had all passed.

6.1 Own checks
--------------

All eight own checks pass on run H's final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - CLOCKS
     - fab_clk 260.9 / 302.1 / 337.7 ps with 76.8 ps of skew at SS and
       70.3 ps at FF; clu_clk 272.6 ps and 42.2 ps at SS, 38.5 ps at FF
   * - IR_FF
     - 1.31% of VDD at ``u_fifo.u_data_hi.u_ram``, 1.29% of VSS at
       ``u_fifo.u_addr.u_ram`` (99.7% of the flops from the workload of the
       RTL bench, 1.0% of the nets left at zero by the timer)
   * - SLVT
     - 8.66% of cells
   * - TARGETS
     - 52.7% over the L, 16 of 16 chains with 19,164 scan flops, pins,
       keep-outs, layers
   * - OCC
     - 32,000 captures in each of three RTL runs and at SS and FF on the
       controllers' netlist with the layout's delays, no miss; shortest
       two-pulse phases 506 / 494 ps (fab_clk) and 505 / 495 ps (clu_clk)
       at SS
   * - CAPTURE_CLOCKS
     - 16,687 flop and 15 macro clock pins through ``u_occ_fab``, 2,547 and
       3 through ``u_occ_clu``, the 18 controller flops on their port
       clocks, nothing clocked otherwise
   * - SCAN, XPROP
     - pass

6.2 Views
---------

``make views`` and ``make views-check`` pass on run H's final layout, where
run G's read-back had failed on the shift and func models:

.. code-block:: text

   abstract                 ABSTRACT PASS
   gds                      GDS PASS
   constraints              CONSTRAINTS PASS
   liberty func-slow        LIBERTY PASS: func at slow, 24 arcs within 5.0 ps, output hold 34.6 ps optimistic
   liberty func-typical     LIBERTY PASS: func at typical, 24 arcs within 5.0 ps, output hold 24.3 ps optimistic
   liberty func-fast        LIBERTY PASS: func at fast, 24 arcs within 5.0 ps, output hold 18.4 ps optimistic
   liberty shift-slow       LIBERTY PASS: shift at slow, 12 arcs within 5.0 ps, output hold 25.0 ps optimistic
   liberty shift-fast       LIBERTY PASS: shift at fast, 12 arcs within 5.0 ps, output hold 14.1 ps optimistic
   liberty capture-slow     LIBERTY PASS: capture at slow, 15 arcs within 5.0 ps, output hold 26.6 ps optimistic
   liberty capture-fast     LIBERTY PASS: capture at fast, 15 arcs within 5.0 ps, output hold 13.7 ps optimistic
   VIEWS CHECK PASS

The worst arc differs from the flat layout by 0.81 ps (func at SS). The
pin, clock and read-back tables of the integration notes were written again
from these views (``doc/tables.tcl``, as ``make views-doc`` runs it).

6.3 First sign-off command, stopped
-----------------------------------

The checks that had ended by the time of writing (``build/signoff/full.log``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  bench        16 of 16 items passed, 125 s
   FAIL  equiv        6 of 7 items passed, 230 s
         fail pending/*: nothing fails under the pending row dryas_msf:equiv: remove the row
   PASS  placement    4 of 4 items passed, 237 s
   PASS  coverage     4 of 4 items passed, 238 s
   FAIL  gatesim      22 of 23 items passed, 761 s
         fail pending/*: nothing fails under the pending row dryas_msf:gatesim: remove the row
   PASS  mutants      2 of 2 items passed, 1018 s
   PASS  drc          3 of 3 items passed, 1397 s
   PASS  lvs          7 of 7 items passed, 1683 s
   PASS  crossings    14 of 14 items passed, 1749 s
   FAIL  rtl          6 of 7 items passed, 2204 s
         fail pending/*: nothing fails under the pending row dryas_msf:rtl: remove the row

Equivalence with the synthesized netlist, the gate-level bench and the
comparison with the RTL now pass on the final netlist in every item of
their own; each fails only through its pending row of run G, which has
nothing left to fail. DRC, LVS and the crossings pass. The checks that
ended after that:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 2629 s
   PASS  parasitics   3 of 3 items passed, 3420 s
   OPEN  electrical   16 of 19 items passed, 3420 s
         fail slew/func/FF: 9 pins over; worst _205282_/A 0.3302 ns (at most 0.32),
         _205309_/A 0.3299 ns (at most 0.32)
         (the same in shift and capture at FF)
   OPEN  slack        64 of 66 items passed, 3426 s
         fail setup/func/SS: -0.023218 ns (at least 0), ing2_valid to
         gen_port[2].u_ing.allowance[1]_reg/D; 29 of 40002 endpoints miss, by 0.3 ns in all
         fail setup/capture/SS: the same
   PASS  corners      14 of 14 items passed, 3427 s
   FAIL  power        5 of 6 items passed, 3600 s
         fail pending/*: nothing fails under the pending row dryas_msf:power: remove the row

The workload passes on the final netlist (1,088 lines delivered,
``BENCH PASS``), so the power run has its activity; it fails only through
run G's pending row. Hold passes in every mode and corner in the
sign-off's timing, where the flow's extraction had read -1.1 ps on one
shift path at FF. Setup misses by 23.2 ps at SS in func and capture, on 29
endpoints, the worst from the input ``ing2_valid``. Nine pins are 0.3 to
10 ps over the 0.32 ns slew limit at FF in each mode, not yet traced.

The timing sessions of the command ran one at a time, each 5 to 20 min,
with the exceptions audit of each mode after them. At 10:14 UTC the
command had ended the three audits and was in the routing check's tiles,
with ir, clocks, sdc, constrained, exceptions, routing, macros and the
goals still to print, and it was stopped there, ahead of the end of the
working session, so it gave no verdict and ``runs/signoff.csv`` was not
written. Its results above
stand as printed; the checks after them were not run on run H.

6.4 Recording run
-----------------

In the next working session the build folder of run H came back intact:
every stage's stamp matched the content of its inputs at ``7e664e1``, whose
flow, constraints and RTL are those of ``c5ab333`` (the commits between
change only records, documents and ``signoff/pending``), so ``make final``
ran nothing. ``make signoff THREADS=10 SIGNOFF_ARGS=--record`` then ran the
views (up to date), the own checks and ``signoff run --record`` side by side,
from 10:58 to 13:40 UTC. The own checks passed again, all eight, with the
figures of section 6.1. The command's summary, from its log, with the
passing checks gathered on one line and the figures line shortened:

.. code-block:: text

   PASS  lock, size, design, structure, bench, equiv, coverage, gatesim, placement,
         mutants, grid, drc, crossings, rtl, lvs, parasitics, corners, exceptions,
         constrained, sdc, macros, power, routing, goals
   OPEN  electrical   16 of 19 items passed, 3820 s
         fail slew/func/FF: 9 pins over; worst _205282_/A 0.3302 ns (at most 0.32),
         _205309_/A 0.3299 ns (at most 0.32)   (the same in shift and capture at FF)
   OPEN  slack        64 of 66 items passed, 3828 s
         fail setup/func/SS: -0.023218 ns (at least 0), ing2_valid to
         gen_port[2].u_ing.allowance[1]_reg/D; 29 of 40002 endpoints miss, by 0.3 ns in all
         fail setup/capture/SS: the same
   OPEN  clocks       18 of 21 items passed, 8223 s
         fail slew/func/TT: 76.42 ps (at most 60), u_db.gen_timer[11].gen_lane[0].timer[1]_reg/CLK;
         44 of 19252 pins over   (the same in shift and capture)
   FAIL  ir           2 of 3 items passed, 8929 s
         fail pending/*: nothing fails under the pending row dryas_msf:ir: remove the row
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=126.42 period_ns=1 setup_slack_ns=-0.023218 hold_slack_ns=0.001618
   SIGNOFF FAIL dryas_msf (not signed off): 24 passed; failed: ir; open: slack, clocks, electrical

The static IR drop at SS passes: 1.97% of VDD and 1.93% of VSS, fed over the
26 pin shapes of each rail on M7 as ideal supplies; the check failed only
through its pending row, which was then removed. Power on the workload is
126.4 mW at SS. Hold is met in every mode with 1.6 ps to spare at worst.
The clock-pin slew at TT is over 60 ps on 44 of 19,252 pins, worst 76.4 ps
(run G: 17 pins, 68.5 ps); port-register skew passes. ``make signoff``
ended FAILED from the command's verdict, with the views and all own checks
passing. ``runs/signoff.csv`` was committed with ``signoff/pending``
brought to this verdict (ir removed; slack, electrical and clocks with run
H's figures and causes) at ``eb101b5``.

6.5 Release run
---------------

``signoff run signoff/dryas_msf.toml --release --out build/signoff/release
-j 10`` then ran on the same final layout at commit ``eb101b5``, from 13:40
to about 15:52 UTC (its last check, routing, ended at 7,859 s). Under the
release bars an open item fails, and the figures are compared with
``runs/signoff.csv``:

.. code-block:: text

   PASS  lock, size, design, structure, bench, equiv, coverage, crossings, gatesim,
         mutants, drc, lvs, rtl, placement, grid, power, parasitics, corners,
         exceptions, constrained, sdc, ir, macros, routing, goals
   FAIL  electrical   slew/func/FF, slew/shift/FF, slew/capture/FF: 9 pins over;
         worst _205282_/A 0.3302 ns (at most 0.32)
   FAIL  slack        setup/func/SS, setup/capture/SS: -0.023218 ns (at least 0),
         ing2_valid to gen_port[2].u_ing.allowance[1]_reg/D; 29 of 40002 endpoints miss
   FAIL  clocks       slew/func/TT, slew/shift/TT, slew/capture/TT: 76.42 ps (at most 60),
         u_db.gen_timer[11].gen_lane[0].timer[1]_reg/CLK; 44 of 19252 pins over
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL dryas_msf (not signed off): 26 passed; failed: slack, clocks,
         electrical; not applicable: frozen, antenna, rebuilt, levels, faults

(the passing checks gathered on one line, the failing items shortened).
Every figure equals the record, and the three items that fail are the
three rows of ``signoff/pending``. Release 1.0 is therefore commit
``eb101b5`` with the block not signed off. Its layout is run H's, built
by ``make signoff`` from an empty build folder at ``c5ab333``; the commits
from there to ``eb101b5`` changed no input of any stage (section 6.4), so
the stamps of every stage matched at the release commit, but the empty
build itself ran at ``c5ab333``.

7. Causes traced after run H, and three trials
==============================================

These ran on copies of run H's databases in build folders of their own,
beside the recording run of section 6.4 and the release run of section
6.5, with the flow of ``7e664e1`` plus the changes named.

Slew at FF. The nine pins over 0.32 ns are loads of one net, ``net29546``:
``place29546`` (BUFx10) drives 48 loads over about 23 by 27 um, with
13 to 65 ps at its output and 330 ps at ``_205282_/A``, across 7.8 kOhm of
routed wire in 214 segments (21.7 fF of wire). ``repair_design`` finds the
net ("Found 1 slew violations") but changes nothing, since its Steiner
estimate of the same pins breaks no limit. A new step of the ECO repair,
``split_slew_nets`` (``flow/eco_slew.tcl``), gives the farther half of such
a net's loads, by distance from the driver, to a new buffer at their
centroid, until no pin is over. On run H's ECO database it placed one
BUFx6f for 24 of the 48 loads and left no pin over on its estimates.
A fourth round of the ECO stage with this step, run by hand on run H's
kept ECO database (6 threads): the func repair placed that one buffer, the
three modes' repairs changed 23 cells in all, and their route ended with 0
violations (2,252 s, 22.4 GB). On the flow's extraction every mode then
read no pin over the slew limit (``_205282_/A`` at 58.9 to 83.6 ps), setup
-21.2 ps at SS in func and capture (TNS -0.23 ns, from -0.27 ns), and hold
+5.4 ps at FF in shift (from -1.1 ps) and +5.6 ps in func and capture. The
step is in the ECO stage from commit ``4d48f95``; no layout built with it
has yet been through sign-off.

Clock-pin slew at TT. A session at TT on the final database found the 44
pins of the sign-off's clocks check, all behind seven clock gates whose
output nets the tree leaves to the gate: the doorbell timers 11 (23 pins,
ICGx8DC, 32 flops over 27 by 31 um) and 8 (2 pins), and the mask gates of
windows 17, 20, 25, 41 and 63 (19 pins, ICGx5, 20 flops each, spans of 44
to 58 um). The tree stage splits a gate in two across its flops only above
a span (half perimeter) of 70 um; 142 gates span more than 40 um. With
the span at 40 um (commit ``4d48f95``), the tree stage on run H's placement
(1,750 s, 4.8 GB, 6 threads) split 132 gates where run H split 15, and
gave fab_clk 265.6 / 303.3 / 318.6 ps with 53.0 ps of skew and clu_clk
233.0 / 245.1 / 258.0 ps with 25.0 ps (run H's tree stage: 260.4 / 302.6 /
324.2 ps with 63.8 ps, and 229.2 / 253.8 / 265.6 ps with 36.4 ps), on
placement parasitics. The worst clock-pin slew at TT on those estimates
fell from 58.1 ps (run H's tree; 76.4 ps once routed) to 48.7 ps. Setup at
the end of that stage read -55.6 ps (TNS -2.26 ns) against run H's
-42.8 ps (-1.80 ns), before the repair in every mode. No route or
sign-off has run with it yet.

Setup on the port paths. The worst endpoints, the 16 ``allowance``
registers of port 2, are 190 um from their pin: the input buffer of
``ing2_valid`` sits at the west edge (x 2.8 um), the allowance registers of
all four ports at x 187 to 201 um and y 40 to 61 um, beside the AHB
register file whose refill value they add and whose read mux reads them,
while each port's ready logic sits at x 90 to 115 um. The path crosses
the die on three long nets (17.1, 31.1 and 25.5 ps of wire delay). Its
launch is the port budget, which counts 550 ps from the mean clock
arrival (301.5 ps, late), and its capture the register's early arrival
(262.0 ps), with no reconvergence credit between the two. In run H's
placement (ideal clocks) the same paths were already the worst, at
-25.8 ps (port 2), -18.2, -11.8 and -9.4 ps.

Trial 1, later capture clocks in a fourth ECO round. The ECO step of
section 4, made a part of the round's func repair, gave failing registers
a BUFx2 ahead of their clock pin within the latest arrival of their
domain, the setup slack of the paths they launch and the hold slack of
their data inputs. On run H's ECO database the allowances were 8 to 15 ps:
each register is within 11 to 27 ps (late) of the latest fab_clk register,
and within 13 to 30 ps of hold, while one BUFx2 and its wire added 21 to
24 ps. Nine chains went in; setup read -16.5 ps on estimates, from
-21.2 ps, and fab_clk's latest arrival rose from 337.7 to 344.6 ps, which
would take the skew past 80 ps. The round was stopped before its route,
and the step is not in the flow.

Trials 2 and 3, each port's budget logic beside its ready logic. On a
copy of run H's global placement, a script (not committed) moved each
port's allowance registers with logic of its unit that feeds them, as one
piece, to the centroid of the port's ready and line registers, and the
placement stage ran on the result (about 480 s, 6 threads). The ports'
worst slack from the valid pin to the allowance, and the worst slack of
the placement, at SS with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Placement
     - Cells moved
     - Port 0
     - Port 1
     - Port 2
     - Port 3
     - WNS (TNS)
   * - run H
     - 0
     - -9.4
     - -11.8
     - -25.8
     - -18.2
     - -25.8 (-0.81 ns)
   * - whole cone to the ready logic
     - 1,198
     - +29.1
     - +54.5
     - -15.6
     - +0.3
     - -49.5 (-3.08 ns)
   * - whole cone, into the free corner area
     - 1,198
     - +14.1
     - +45.0
     - -14.5
     - -1.6
     - -48.6 (-3.79 ns)
   * - registers and the cells the valid pin reaches
     - 349
     - +13.6
     - +39.3
     - -21.9
     - -0.0
     - -55.3 (-4.07 ns)

Each helped the port paths and cost more elsewhere: the first crowded the
FIFO macros' corner (density 0.46 to 0.52) and took port 0's head line to
bank 3 to -49.5 ps; the second, moving the refill adders with the
registers, took the AHB's refill value to the allowance to -43.7 ps; the
third, leaving the adders in place, read -55.3 ps from bank 5 to the
delivery's bank order and -48.6 ps on the AHB read data. None is taken
into the flow: the allowance registers sit between two sources 190 um
apart within one cycle, and the trials moved the misses rather than
removing them.

8. Left open
============

- Setup: -23.2 ps at SS in func and capture by the sign-off (29
  endpoints, 0.3 ns in all), -21.2 ps by the flow. The worst, port 2's
  allowance registers, lie 190 um from their valid pin (section 7), and
  the rest join registers on late leaves of one fab_clk tap to registers on
  early leaves of another across the die. Three attempts are recorded: the
  ECO's repair in three rounds (section 3) and a fourth (section 7), later
  capture clocks (sections 4 and 7), and the budget logic moved at
  placement (section 7). The first ECO round's route lost 24 ps against
  its estimates, for a cause not found.
- Nine pins over the slew limit at FF in each mode on run H's layout, all
  loads of one resistive net; the ECO's split of such nets (now in the
  stage) removed them on a routed fourth round (section 7), not yet on a
  layout through sign-off.
- Clock-pin slew at TT: 44 of 19,252 pins over 60 ps on run H's layout,
  worst 76.4 ps, behind seven clock gates spanning 44 to 58 um (section
  7). Gates now split above 40 um; on the tree stage's estimates that
  took the worst from 58.1 to 48.7 ps, not yet routed or signed off.
- Electrical and clocks: the fixes of section 7 take effect at the next
  build, which redoes the chain from the tree stage.
- ``make signoff`` from an empty build folder took 6 h 2 min to the final
  GDS on this machine and 2 h 42 min more of sign-off (section 6.4), which
  does not fit one working session; the ECO's three rounds took 2 h 43 min
  of it.
- The ECO keeps the round with the best worst figure over setup and hold,
  which kept a round with a shift hold path at -1.1 ps on the flow's
  extraction (met in the sign-off's timing, +1.6 ps at worst).
