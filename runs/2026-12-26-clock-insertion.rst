==================================================
2026-12-26 fab_clk insertion delay and clock slew
==================================================

1. Run
======

The clock-tree stage was run by itself on the placement made by the flow
at commit ``a0f5579`` (setup WNS -9.0 ps at SS on ideal clocks), each trial
in a build folder of its own, with ``openroad -exit -no_init -threads 4
flow/cts.tcl``. Shorter trials stopped after the tree report, before the
restitch and the repair. Insertion and skew at SS come from the stage's
own report on placement parasitics (``cts.rpt``, or ``cts_tree.rpt`` for
the tree as built). FF and TT were read in sessions of one corner each on
the saved database, with the M6 clock wire estimate, as the clocks check
does. Clock-pin slew at TT was read on every flop and macro clock pin,
the clock controllers' own flops left out.

2. Cause
========

At commit ``a0f5579`` the stage stopped in the scan restitch with
``[ERROR EST-0104] inconsistent parasitics state``, because the chains were
rewired in the database and ``insert_buffer`` then refused the stale
estimate. The
restitch now estimates the parasitics again before the scan input
buffers (commit ``c786d54``), and every figure below was taken with that
change. The full stage at ``c786d54`` is the reference for the repair.

The tree as built at ``a0f5579`` reached 380.2 ps at SS. The stages of the
latest flop are listed below, as late rising arrivals at each output.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Arrival (ps)
     - Note
   * - Port buffer
     - ``BUFx4f``
     - 25.9
     - includes 3.5 ps from the port
   * - Controller clock gate and mux
     - ``ICGx2``, ``AO22x2``
     - 66.1
     -
   * - Root buffer
     - ``BUFx16f``
     - 89.7
     - drives the 100 um feed
   * - Hub driver
     - ``BUFx16f``
     - 136.0
     - 16 branch buffers, 33.8 ps
   * - Hub and branch buffers
     - ``BUFx12f``
     - 163.4, 202.8
     - branch 2 turns back to its tap
   * - Tap's delay buffer
     - ``BUFx12f``
     - 242.1
     - at the tap, 104 um from the branch buffer
   * - Gate tap
     - ``BUFx12f``
     - 280.5
     - back beside the branch buffer
   * - Gate tree buffer
     - ``BUFx16f``
     - 325.5
     - 79 um from the gate tap, 10 gates
   * - AHB register gate
     - ``ICGx5``
     - 375.0
     - 26 flops
   * - Flop clock pin
     - ``SDFHx1``
     - 380.2
     - slew 59.9 ps

Four causes were found on this path and the other late taps.

- A gate tap stood beside its branch's last buffer, one segment away from
  its gates. On a branch that turns back to a tap near the hub the gate
  tree had to cross that segment again, and a gate tap trimmed to the
  tap's delay buffer crossed it twice more.
- The trim brought the mean of each group to that of the latest tap and
  took the nearest choice, so a group could end 10 ps past the target,
  with its own spread of 12 ps on top.
- The tree builder's obstruction pass took the channels between the bank
  macros for obstructions and put the leaves of the channel flops at the
  macros' ends. On the tree of attempt 2, 17 leaves stood more than 40 um
  from a flop (63 um at most), and tap 15 had its latest flop 35 ps after
  its mean.
- One hub driver took 33.8 ps for the input load of 16 branch buffers.

The path up to a tap's input costs about 214 ps on every branch. The
clock-pin slew at TT exceeded 60 ps on 1,042 pins, 622 of them behind
``ICGx5`` gates (the doorbell timers' 32 flops reached 108.5 ps at SS) and
420 on leaf nets, those of taps 7, 10, 11 and 15 among them.

3. Attempts
===========

Attempt 1, stronger clock gates
-------------------------------

Every clock gate took ``ICGx8DC`` in place of ``ICGx5``, and the leaves
``BUFx16f``. By the Liberty tables a gate with 40 fF of load is 21 ps
faster at SS, but its clock input is 2.7 times larger. The gate trees grew
slower, and the latest tap rose from 358.2 to 370.2 ps. The trial was
stopped during the repair.

Attempt 2, gate taps at their gates
-----------------------------------

Each gate tap was placed at the centre of its gates, still fed from the
net ahead of the branch's last buffer. Two hub drivers share the branch
buffers (hub driver 29.1 ps), and the trim counted an overshoot three
times. The latest tap fell from 358.2 to 337.4 ps, but the maximum only
to 375.1 ps, since the displaced leaves of tap 15 put its latest flop
35 ps after its mean, and skew rose to 82.3 ps because three macro
buffers, whose few choices lie far apart, ended 44 ps early under the
weight.

Attempt 3, trim on the latest arrival
-------------------------------------

Each tap, gate tap and macro buffer is now trimmed on the latest arrival
of its flops, against the latest arrival of the slowest tap, and an
overshoot still counts three times. Gates with more than 24 flops take
``ICGx8DC``. With the obstruction pass still on, the stage gave 366.6 ps
after repair, set by two gate taps near the hub that had no feed between
the hub's output and the branch's end, 55 ps apart. Each gate tap now has
a delay buffer of its own on the earlier feed, and the tree builder runs
with ``-no_obstruction_aware``. The largest move of the legalizer after
the tree fell from 21.8 to 9.1 um, and the trim's target from 356.5 to
350.7 ps. This is commit ``8b21cb3``, and its trim lines for the slowest
taps read::

   Trim clkbuf_tap_fab_clk_9: 788 sinks, feed 0, BUFx12f_ASAP7_75t_SL, mean 338.3 ps, latest 351.7 ps against 350.7
   Trim clkbuf_tap_fab_clk_10: 842 sinks, feed 1, BUFx6f_ASAP7_75t_SL, mean 339.0 ps, latest 352.5 ps against 350.7
   Trim clkbuf_gatetap_fab_clk_8_1: 400 sinks, feed 1, BUFx4_ASAP7_75t_SL, mean 306.3 ps, latest 324.6 ps against 350.7
   Trim clkbuf_macro_12: 1 sinks, feed 1, BUFx8_ASAP7_75t_SL, mean 352.5 ps, latest 352.5 ps against 350.7

Attempt 3 was completed by two changes, commit ``63ca7c2``. The 25 pins
still over 60 ps at TT sat behind three AHB window gates whose 20 or 26
flops spanned 71 to 91 um, so a gate whose flops span more than 70 um
(half perimeter) is split in two, each copy at the centre of its half.
That split twelve gates, eleven of the AHB windows and one doorbell timer.
The clock ports drive a ``BUFx12f`` in place of the ``BUFx4f`` (22 ps).
Only two leaves now have a flop beyond 40 um (44.7 um at most, in clusters
that are that wide), against 17. The stage's clock report on the final
database reads::

   Clock        Sinks     Min ps    Mean ps     Max ps    Skew ps    Macros ps
   clu_clk       2550      245.6      259.9      276.3       30.8      272-276
   fab_clk      16702      294.6      323.9      343.8       49.2      308-340

The latest sink on commit ``8b21cb3`` was the tag macro of bank 5, on a
macro buffer fed from a leaf's input net, and on ``63ca7c2`` a flop of
tap 8 (``u_dlv.line_base[24]_reg``). The stages of that flop are given
below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Arrival (ps)
   * - Port buffer
     - ``BUFx12f``
     - 25.2
   * - Controller clock gate and mux
     - ``ICGx2``, ``AO22x2``
     - 63.3
   * - Root buffer
     - ``BUFx16f``
     - 87.0
   * - Hub driver, 8 branch buffers
     - ``BUFx16f``
     - 131.0
   * - Hub buffer of branch 8, with its gate taps
     - ``BUFx12f``
     - 161.3
   * - Branch buffer
     - ``BUFx12f``
     - 204.1
   * - Tap
     - ``BUFx12f``
     - 244.8
   * - Tree buffer, 16 leaves
     - ``BUFx16f``
     - 278.8
   * - Leaf, 30 flops
     - ``BUFx12f``
     - 340.8
   * - Flop clock pin
     - ``SDFHx1``
     - 343.8

Taps 8, 9 and 10 reach the trim's target with their earliest choice, so
they set it.

4. Results
==========

The table below gives insertion delay and skew per domain (min / mean /
max, skew, in ps). All runs are on the placement of commit ``a0f5579``.

.. list-table::
   :header-rows: 1

   * - Run
     - fab_clk SS
     - fab_clk FF
     - clu_clk SS
     - clu_clk FF
   * - ``a0f5579``, tree as built
     - 325.0 / 345.0 / 380.2, 55.2
     - 212.9 / 230.6 / 264.8, 52.0
     - 242.0 / 258.7 / 276.0, 34.1
     - 154.9 / 166.8 / 180.4, 25.5
   * - ``c786d54``, after repair
     - 324.5 / 344.0 / 379.7, 55.2
     - 212.6 / 230.0 / 264.7, 52.1
     - 242.2 / 258.6 / 273.7, 31.5
     - 154.4 / 166.7 / 178.1, 23.7
   * - Attempt 1, tree as built
     - 332.7 / 352.4 / 390.6, 57.9
     - not read
     - 243.3 / 257.9 / 271.8, 28.5
     - not read
   * - Attempt 2, tree as built
     - 292.8 / 334.1 / 375.1, 82.3
     - not read
     - 242.0 / 262.7 / 277.4, 35.4
     - not read
   * - Attempt 3 with the obstruction pass (not committed), after repair
     - 289.0 / 332.0 / 366.6, 77.6
     - not read
     - 243.8 / 263.2 / 278.6, 34.8
     - not read
   * - ``8b21cb3``, after repair
     - 295.0 / 329.1 / 351.8, 56.8
     - 188.9 / 219.7 / 239.9, 51.0
     - 245.1 / 261.4 / 273.2, 28.1
     - 155.8 / 169.4 / 179.4, 23.7
   * - ``63ca7c2``, after repair
     - 294.6 / 323.9 / 343.8, 49.2
     - 188.4 / 217.2 / 239.5, 51.1
     - 245.6 / 259.9 / 276.3, 30.8
     - 158.1 / 168.8 / 176.9, 18.8

The next table gives the clock-pin slew at TT over the 19,267 flop and
macro clock pins, and the repair's figures. Setup is at SS and hold at FF,
from the stage's summary (``cts_summary.txt``).

.. list-table::
   :header-rows: 1

   * - Run
     - Pins over 60 ps at TT (worst)
     - Hold buffers
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - ``a0f5579``, tree as built
     - 1,042 (82.7 ps), 622 behind gates and 420 on leaves
     - stage stopped (EST-0104)
     - --
     - --
   * - ``c786d54``
     - 1,044 (81.5 ps)
     - 6,277
     - -31.7 / -1,075.3
     - -16.4 / -3,179.4
   * - Attempt 2, tree as built
     - 1,039 (82.7 ps)
     - --
     - --
     - --
   * - Attempt 3 with the obstruction pass
     - not read
     - 5,770
     - -28.8 (repair's last row)
     - -14.7 (repair's last row)
   * - ``8b21cb3``
     - 25 (68.7 ps), behind three AHB window gates
     - 6,499
     - -38.8 / -1,216.8
     - -17.6 / -4,780.1
   * - ``63ca7c2``
     - 0 (53.8 ps)
     - 6,605
     - -96.4 / -2,540.8
     - -18.4 / -5,614.6

At TT the final database gives fab_clk 226.9 / 254.0 / 274.4 ps (skew
47.5 ps) and clu_clk 188.2 / 199.9 / 211.0 ps (22.8 ps). The full stage
of ``63ca7c2`` took 1,278 s and 3.9 GB with 4 threads.

fab_clk now meets 350 ps at SS with 6.2 ps to spare on placement
parasitics, 35.9 ps below ``c786d54``, but not the 330 ps aimed at. Both
domains hold skew under 80 ps at SS and FF, and clu_clk ends 2.6 ps later
than at ``c786d54``. The attempt 3 figures with the obstruction pass come
from the log and ``cts.rpt`` only. That run's summary and database were
lost, because its script was changed on disk while it ran and OpenROAD
reads the script as it goes.

5. Global route of the trees
============================

The trees of ``63ca7c2``, merged with the flow of commit ``0b597ea``, ran
through the tree stage, the mode repair and the global-route stage on the
placement of run B of the corner-route record (notch pins clear of the
inside corner), on 4 threads, beside the detailed route of that record.
Run C of that record is the same placement with the earlier trees.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier trees (corner-route run C)
     - Trees of ``63ca7c2``
   * - fab_clk min / mean / max, skew at SS (ps)
     - 314.5 / 336.2 / 400.6, 86.1
     - 288.9 / 317.5 / 342.9, 54.0
   * - clu_clk min / mean / max, skew at SS (ps)
     - 239.8 / 251.0 / 273.1, 33.3
     - 231.1 / 246.6 / 261.7, 30.7
   * - Setup WNS at SS and hold WNS at FF after the mode repair (ps)
     - -39.5 and +1.8
     - -47.0 and +14.5
   * - Hold cells after the mode repair
     - 8,717
     - 8,797
   * - Overflow, first global route
     - 0
     - 92 (91 on M6)
   * - Setup and hold WNS, first global route (ps)
     - -106.5 and -36.5
     - -140.3 and -64.5
   * - Setup WNS after the repair's setup pass (ps)
     - -17.9 (32 endpoints)
     - -64.0 (731 endpoints)

The stage then stopped at the end of the first incremental route::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (284, 221) usage=65535 limit=3400

A usage of 65,535 is an edge count that went below zero, in the gcell at
about (162, 126) um, just below the notch's flat edge. It is a fault of the
incremental global route while the repair moves routes, not a measure of
the design, but it stops the flow at this stage with these trees. The new
trees add 91 overflow edges on M6, where the clock trunks and the gate
taps' new feeds run with double spacing. The stages took 1,450 s, 706 s and
2,685 s.

6. Open
=======

- Setup at SS on ``63ca7c2`` is -96.4 ps on ``scan_out[12]``, against
  -38.8 ps on ``8b21cb3`` and -31.7 ps on ``c786d54``. The restitch orders each domain's clusters by
  arrival, and with the new arrivals chain 12 ended at
  ``gen_bank[5].u_bank.slot_age[37][0]_reg``, 4,087 um of chain wire against
  2,552. The repair left a last hop of 132.7 ps to the port. The worst
  path inside the block is -52.5 ps
  (``gen_port[2].u_match.mr_bank[0]_reg``), 20.8 ps worse than at
  ``c786d54``, and was not traced. The restitch takes no account of where
  its scan output lies, and that is the next step. Hold took 328 more
  buffers than at ``c786d54`` (6,605 against 6,277) and ends 2.0 ps
  worse.
- fab_clk stays 14 ps above the 330 ps aim. The controller takes 63 ps up
  to its mux output and the feed, hub and branch about 150 ps more. The
  rest is the tap, two tree levels and the trim. On branch 8 the gate taps
  hang on the hub buffer's output (fanout 4, 47.8 ps of slew at SS), which
  slows that branch's own trunk. A buffer of their own for those gate
  taps, and a faster tree below taps 8, 9 and 10, are the next levers.
  Moving the fab_clk port along the west edge was not tried.
- With these trees the global-route stage stops on ``GRT-0229`` (section
  5), after 91 overflow edges on M6 in its first route. The feeds of the
  gate taps at their gates and of the split gates are the likely source,
  and were not yet traced edge by edge.
- The repair in shift and capture modes (``repair_modes``) was not run,
  and the port-register spread (50 ps at SS) was not measured, because
  the session written for it stopped on a missing command.
- ``signoff`` was not run on these databases.
