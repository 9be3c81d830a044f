.. ==========================================================================
.. 2026-12-30-slew-repair.rst - slew repair in the ECO and run O
.. ==========================================================================

=================================================
2026-12-30 Slew repair in the ECO and run O
=================================================

1. Sign-off of commit 6bfec49
=============================

``make signoff`` at commit ``6bfec49`` from a clean checkout, run N's flow
from synthesis to sign-off, failed on five items that the pending list did
not cover:

.. table:: Sign-off of commit 6bfec49, items outside the pending list

   ==============================  =========================================
   Item                            Figure
   ==============================  =========================================
   electrical slew/func/SS         10 pins over 0.32 ns, worst 0.3793 ns at
                                   ``_187325_/E``, 0.3761 ns at
                                   ``place31792/A``
   electrical slew/shift/SS        the same 10 pins
   electrical slew/capture/SS      the same 10 pins
   record excepted_endpoints       21,660, recorded 21,288
   record wire_length_um           1.5278e6, recorded 1.4796e6
   ==============================  =========================================

The 0.32 ns limit is Liberty's ``max_transition`` of 320 ps, the same in
the SS, TT and FF libraries. ``_187325_`` is an ``OR5x1`` whose input E is
the only load of an ``OR4x1`` (``_187324_``) in the synthesized netlist.
``place31792`` is a buffer added by the placement's design repair.

The recorded figures come from run K, a layout of the RTL before the two
doorbell turn mends. The excepted endpoints follow the netlist, and the
wire length the layout, so both move with the mends and are renewed by the
next recording run of a whole layout.

2. Cause and repair of the slew
===============================

The ECO stage repairs slew in the first mode session of each round:
``repair_design`` on Steiner estimates, then ``split_slew_nets`` on the
extracted slew of the routed nets. Before commit ``4b3c32e``:

- ``split_slew_nets`` left every net of fewer than two loads alone, so a
  net of one load whose route took a longer way than its estimate kept its
  slew;
- both repaired to Liberty's limit itself, while every net that a round
  changes is routed again after the repair;
- no session counted slew on the routed result, so the stage ended with
  whatever the last route left, unseen until sign-off.

Commit ``4b3c32e`` changes the ECO stage as follows:

- a net of one load takes a ``BUFx6f`` halfway between its driver and its
  load; a net of more loads gives its farther half to a buffer at their
  centroid, as before;
- a violator that is a port is found through its net (the procedure
  stopped on ``no pin ahb_hreadyout`` in a trial at a tight limit);
- the repair sessions set a slew target of 290 ps with
  ``set_max_transition``, 30 ps below the limit;
- each check session counts the pins over Liberty's limit in its mode
  (``reports/eco_slew_check.txt``);
- where the kept round leaves a pin over, one more round runs from it with
  ``repair_design`` and the split alone, no timing repair, and is kept if
  it leaves fewer pins over.

Trial on this run's global placement, on placement estimates with a
260 ps limit set for the trial: 664 pins over, 47 of them on nets of one
load. One pass of the split added 95 buffers. The sampled pins of one-load
nets fell from 509 to 25 ps, and from 628, 608, 566 and 642 ps to 27 to
30 ps. ``slew_violators`` gave the timer's own count in func, shift and
capture at a 200 ps limit (2,437, 2,438 and 2,437 pins). The sequence of
rounds was run in ``tclsh`` with each session stubbed:

- a kept round with no pin over ends the stage without a slew round;
- a kept round with 4 pins over runs the slew round;
- a slew round that leaves 1 pin over is kept.

The slew repair on a routed layout has not run to an end yet (section 3).

3. Run O
========

Run O is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` from an empty
build folder on this machine (15 cores at 2.0 GHz), with the flow of commit
``4b3c32e``: detailed route and the ECO's routes on 14 threads. The
stages up to the global route take the same inputs and thread count as run
N, and gave the same figures:

.. table:: Run O, stage by stage

   =============  ========  ===========  ==========  ==========  ==============================
   Stage          Time (s)  Setup WNS    Setup TNS   Hold WNS    Other
   =============  ========  ===========  ==========  ==========  ==============================
   synthesis      328       --           --          --          as run N
   floorplan      59        --           --          --
   power grid     203       --           --          --
   global place   1,036     --           --          --
   placement      1,865     -68.4 ps     -8.68 ns    -11.8 ps    134,729 cells, 18,136 um2
   tree           3,720     -37.5 ps     -2.44 ns    -20.6 ps    before repair in every mode
   repair_modes   1,362     -28.8 ps     -0.86 ns    +12.8 ps
   global route   3,655     -15.8 ps     -0.41 ns    -58.5 ps    first -161.3 ps; 0 overflow
   =============  ========  ===========  ==========  ==========  ==============================

Setup is at SS in func and capture, hold at FF in the worst mode. The
stages took 1.4 to 1.8 times as long as run N's on the machine before.

4. Run O to the sign-off
========================

The detailed route and the ECO ran in the following session on the same
build folder; ``make signoff SIGNOFF_ARGS=--record THREADS=8`` at commit
``318ccbf`` took the stamps up to the route and started again at the ECO.
The ECO stage ran beside a CI run at low priority for its first 28 minutes.

.. table:: Run O, route to final layout

   =============  ========  ===========  ==========  ==========  ==============================
   Stage          Time (s)  Setup WNS    Setup TNS   Hold WNS    Other
   =============  ========  ===========  ==========  ==========  ==============================
   detailed rt.   6,619     --           --          --          14 threads, 28.9 GB, 24
                                                                 passes, 0 violations
   ECO check 1    --        -33.4 ps     -0.85 ns    -21.8 ps    572 ECO cells
   ECO check 2    --        -19.1 ps     -0.46 ns    -9.6 ps     622 ECO cells, kept
   ECO check 3    --        -24.8 ps     -0.51 ns    -5.1 ps     632 ECO cells
   ECO, in all    14,740    --           --          --          25.4 GB
   final          523       -19.1 ps     -0.46 ns    -3.2 ps     0 DRC, 0 antenna violations
   GDS            35        --           --          --
   =============  ========  ===========  ==========  ==========  ==============================

Setup is at SS in func and capture, hold at FF in the worst mode (shift for
the ECO checks, func for the final layout). Each ECO check counted no pin
over Liberty's slew limit in any mode (``eco_slew_check.txt``), so no slew
round ran. The ECO keeps the round with the best setup slack, the second.

The sign-off of run O's final layout (``signoff run`` with ``--record``,
beside the views and the own checks):

- electrical: signal slew within Liberty's 0.32 ns at SS, TT and FF on
  every pin; the check failed only because the pending row of the slew
  was still listed with nothing failing under it.
- slack (open, listed): setup -19.1 ps at SS in func and capture on 55
  endpoints (459.7 ps in all), the worst behind the FIFO address macro's
  read data and bank 4's tag macro; hold -3.7 ps at FF in func and capture
  (1 endpoint) and -9.1 ps in shift (2 endpoints), ``scan_in[1]`` to a
  scan input of bank 4.
- lock, size, design, structure, bench (17 of 17), equiv, coverage,
  crossings, placement, gatesim (24 of 24), grid, mutants, drc, rtl, lvs,
  power, parasitics and corners passed.

The own checks on run O's final layout:

- CLOCKS failed 4 items: fab_clk insertion delay 424.3 ps at SS against
  350 ps, at ``gen_port[1].u_ing.allowance[10]_reg`` (a port capture
  register that the port-skew step delays), and fab_clk skew 140.1 ps at
  SS, 129.6 ps at TT and 126.4 ps at FF against 80 ps. clu_clk met both
  (269.6 ps, 38.8 ps). Run N's first global route had already taken the
  latest fab_clk arrival to 427.1 ps (turn-settings record of 2026-12-29).
- OCC failed at SS on the final netlist: 2,400 of 12,960 scenarios, each
  with a fab_clk pulse of 74 ps at the controller's output (90 ps at the
  leaf) when ``scan_en`` falls 9,250 ps after the ``scan_clk`` rise. The
  RTL runs and the FF run passed.
- XPROP, SLVT, IR_FF, CAPTURE_CLOCKS, TARGETS and SCAN passed, and the
  views' read-back passed.

The sign-off's clocks, ir and record items had not reported when the build
folder, with its logs and reports, was lost. Their results, the sign-off's
verdict and the ``runs/signoff.csv`` that ``--record`` writes are not on
hand, so the recorded figures still come from run K, and the clock-pin
slew figure of the pending list is run K's.

``slew-repair-final.png`` shows the final layout.

5. Run P
========

Run P is the recording run: ``make signoff SIGNOFF_ARGS=--record
THREADS=8`` from an empty build folder, started at 14:24 UTC on
2026-12-31 at commit ``2ac4a69``, on a machine of 15 AMD EPYC cores at
2.45 GHz (run O's had 15 Xeon cores at 2.0 GHz). Its flow, constraints and
RTL are those of run O (commit ``4b3c32e``), at the same thread count, and
each stage gave run O's figures. Setup is at SS in func and capture, hold
at FF in the worst mode.

.. table:: Run P, stage by stage

   =============  ========  ===========  ==========  ==========  ==============================
   Stage          Time (s)  Setup WNS    Setup TNS   Hold WNS    Other
   =============  ========  ===========  ==========  ==========  ==============================
   synthesis      201       --           --          --          130,378 cells
   floorplan      25        --           --          --
   power grid     118       --           --          --
   global place   575       --           --          --
   placement      1,158     -68.4 ps     -8.68 ns    -11.8 ps    134,729 cells, 18,136 um2
   tree           2,916     -37.5 ps     -2.44 ns    -20.6 ps    before repair in every mode
   repair_modes   1,032     -28.8 ps     -0.86 ns    +12.8 ps
   global route   2,606     -15.8 ps     -0.41 ns    -58.5 ps    first -161.3 ps; 0 overflow
   detailed rt.   3,705     --           --          --          14 threads, 28.8 GB, 0
                                                                 violations, 0 antenna
                                                                 violations
   =============  ========  ===========  ==========  ==========  ==============================

The ECO stage started at 18:08 UTC and was stopped at 18:39, in its first
round, since it and the sign-off after it could not end within the
working session (run O: 14,740 s of ECO). Run P has therefore renewed no
recorded figure yet. Its stamps up to the detailed route stand in its
build folder, so a later ``make signoff SIGNOFF_ARGS=--record THREADS=8``
on that folder starts again at the ECO; from an empty build folder the
stages to the detailed route take 12,336 s on this machine.

