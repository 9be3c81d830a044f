==================================================
2026-12-26 Inside corner and the global-route stage
==================================================

1. Run
======

The flow from the floorplan to the global route, rebuilt by ``make
global_route THREADS=6`` in the main build folder, three times in turn:

- run A at commit ``9e30719`` (scan input buffers after the restitch),
- run B at commit ``da84d5c`` (notch pins kept 8 um from the inside
  corner), from the floorplan,
- run C at commit ``0b597ea`` (incremental route started with congestion
  allowed), the global-route stage alone on the tree database of run B.

The detailed route of run C then ran by ``make route`` on 8 threads, by
itself on the machine but for one clock-tree trial on 4 threads.
All figures are on the frozen RTL and outline, with the clock trees of
the integrated-tree record (before the clock-insertion record's changes).

2. Causes and fixes
===================

Scan input buffers
------------------

The chains are stitched after the ports are buffered, so the first flop of
a chain met its scan input port directly. The restitch after the tree now
puts one ``BUFx2`` beside each scan input pin that drives anything but a
buffer (8 of 16 ports in run A). Its first run stopped the tree stage on
``EST-0104 inconsistent parasitics state``, because the restitch rewires
pins by database edits and ``insert_buffer`` refused the stale estimate.
The parasitics are now estimated before the buffers go in.

Overflow at the inside corner
-----------------------------

The first global route of run A overflowed 235 edges, 191 of them on M6::

   M6             1177824        275298           23.37%             4 /  0 / 191
   Total          7605976       2545550           33.47%            11 /  6 / 235

Every congested gcell of the report lies within 2 um of the inside corner
of the notch, (127.5, 127.5) um, or at the northeast corner of the upper
FIFO macro, (113.3, 113.3) um. Some of them straddle the notch edge and
have no capacity left, for example ``capacity:0 usage:1`` at (128.25,
128.25) um for one net. The pins of the stash and doorbell ports were
spread along the two notch edges as one path, so that the first pins of
each edge stood 0.2 um and 0.8 um from the corner, and their routes met
there. The stage then ran its repair, whose incremental route printed
``GRT-0232`` and continued on one thread, disabling non-default rules one
net at a time, for over 30 minutes. It was stopped.

The notch pins now keep 8 um from the corner on both edges
(``notch_pin_clearance``). In run B the first global route had no
overflow on any layer::

   Total          7605814       2505450           32.94%             0 /  0 /  0

Congestion allowance of the incremental route
---------------------------------------------

Run B stopped in the second repair round with ``GRT-0232`` at
``repair_design``. ``global_route`` sets its congestion allowance on every
call, so ``-start_incremental`` without ``-allow_congestion`` turned off
the allowance that the first route had, and the repair's own route
updates then stopped on the few edges that the repair's new buffers
crowded at the corner. The incremental route now starts with the flag
(run C). The ECO stage's incremental route got the same flag.

3. Results
==========

The table gives the stage reports of runs A, B and C. Setup is at SS and
hold at FF, on placement parasitics up to the mode repair and on
global-route parasitics after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A
     - Run B
     - Run C
   * - Setup WNS at placement (ps)
     - -26.2
     - -26.2
     - same placement as B
   * - fab_clk min / mean / max, skew at SS (ps)
     - 324.5 / 344.0 / 379.7, 55.2
     - 314.5 / 336.2 / 400.6, 86.1
     - same tree as B
   * - clu_clk min / mean / max, skew at SS (ps)
     - 242.2 / 258.6 / 273.7, 31.5
     - 239.8 / 251.0 / 273.1, 33.3
     - same tree as B
   * - Hold cells after the repair in every mode
     - 8,943
     - 8,717
     - same as B
   * - Setup and hold WNS after the mode repair (ps)
     - -27.0 and +8.9
     - -39.5 and +1.8
     - same as B
   * - Overflow, first global route
     - 235 (191 on M6)
     - 0
     - 0
   * - Setup and hold WNS, first global route (ps)
     - -120.0 and -58.0
     - -106.5 and -36.5
     - -106.5 and -36.5
   * - Setup WNS after the repair's setup pass (ps)
     - stopped
     - -17.9 (32 endpoints)
     - -17.9
   * - Setup and hold WNS at the end of the stage (ps)
     - stopped
     - stopped (``GRT-0232``)
     - -252.6 and -26.1 (TNS -6.17 ns and -1.29 ns)

At the end of run C the densest area of the logic plan is the ingress
strip along the west edge (52.0% of its free row area, 13.4 pins per
um2) and the densest 20 um tile 63% (``route_density.txt``). Run C's stage took 1,747 s and
5.8 GB on 6 threads. Run B took 20 s for the floorplan, 107 s for the
power grid, 543 s for the global placement, 300 s for the placement,
1,025 s for the tree and 682 s for the mode repair.

4. Detailed route of run C
==========================

The detailed route of run C (``make route``, 8 threads) ran three full
passes and was stopped at the start of its fourth, so that the session
could end between runs. No routed database was written. The table compares it with the route
of the second floorplan in the logic-regions record (stock tree, the pins
packed into the corner).

.. list-table::
   :header-rows: 1

   * - Pass
     - Logic-regions record: violations, time
     - Run C: violations, time
   * - First (0)
     - 57,880, 37.8 min
     - 53,045, 24.8 min
   * - Second (1)
     - 12,178, 54.2 min
     - 10,655, 29.5 min
   * - Third (2)
     - stopped
     - 8,734, 20.5 min

The first pass's violations by type and layer, from the router's log::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    460      0    349      0    112      0     25      0
   EOL                  0      0   3127      0    603      0    412      0     42      0     15      0      6
   Metal Spacing      356      0   1166      0   2848      0    832      0    127      0     99      0     12
   Recheck             30      0   5741      0   4412      0   1752      0    499      0    107      0     11
   Short                0      2   3644    166   1157     49    938     49    484     30    346     17     17
   eolKeepOut           0      0  18534      0   2017      0   2110      0    269      0     51      0     21

After the second pass, 3,837 of the 10,655 are end-of-line keep-outs on
M2 and 1,354 metal spacing on M3, and after the third 3,402 and 1,045 of
8,734. The third pass removed 18% of what the second left, against 80% in
the second, so the route was far from converging when it was stopped. The router's memory was 22.0 GB at 10%
of the first pass, 40.7 GB at its end and 43.8 GB at the peak of the
second pass. Sampled from the process, it is all anonymous heap (43.60 GB
of 43.61 GB resident), and 1.4 GB went to swap while the clock-tree trial
of the clock-insertion record ran beside it on 4 threads.

5. Open
=======

- Setup at the end of the global-route stage is -252.6 ps against -17.9 ps
  after its setup pass. The two incremental rounds after the repair moved
  routes, and the path was not traced.
- After the repair, 45 overflow edges stand in 22 gcells at the inside
  corner and at the upper FIFO macro's northeast corner. Some of the
  corner gcells straddle the notch edge and have no capacity, yet carry
  wires.
- The route did not converge in the session, and the ECO stage did not
  run on it.

