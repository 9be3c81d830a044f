.. ==========================================================================
.. 2026-12-28-rtl-repairs.rst - doorbell, clock controller and reset repairs
.. ==========================================================================

===========================================================
2026-12-28 RTL repairs: doorbell, clock controllers, resets
===========================================================

1. Doorbell
===========

A doorbell could be loaded only while ``db_valid`` was low, and only for a
mailbox visited in that cycle. With ``db_ready`` high the register is full in
the cycle after every load, so the four mailboxes visited then lost their
visit. A mailbox whose neighbour in the visit order was loaded every round
was never served while the neighbour kept receiving lines.

The doorbell is now loaded in any cycle that leaves the register free, the
handshake cycle included, so with ``db_ready`` high every visit can load and
the lane rotation bounds the wait at 64 cycles. A handshake and an arrival
for another mailbox can then fall in one cycle, so the counts take two write
values and no arrival is held back. A due mailbox whose visit finds the
doorbell held by the L3 is marked, and the marked mailboxes take turns in
round-robin order: while one has the turn only it can load, at its own
visit. The first placement of this version missed setup on clu_clk by
57.7 ps, from the one-cycle search of the turn over 64 marks and from the
mark update behind the lane pick (commit ``ee500a4``). The mark update is
now registered, the search takes two registered steps, and an arrival in
the loading cycle is matched against the new mailbox a cycle later (commit
``f59021c``). Synthesis grew from 126,708 to 128,525 cells.

2. Clock controllers
====================

In every capture both fast domains took two or three ``scan_clk`` edges
with ``scan_en`` low, before the scan select had passed its synchronizer
and left the mux. The scan select of each controller's mux is now also
gated by ``scan_en``, which the test procedure moves only while ``scan_clk``
is low (commit ``8c7858b``). The shift and capture constraints already hold
``scan_en`` at 1 and 0, so they stay true of the result.

3. Resets
=========

The reset synchronizer's output was cleared straight from the pin and
reached, through ``line_start``, ``beat_take`` and ``fw_hold``, the inputs
of flops without reset: the crossing FIFO's binary read pointers, from
which the flush takes its count of dropped lines, and the delivery's bank
and slot registers. Only the first synchronizer flop is now cleared from the
pin, and the second takes the assertion on a clock edge, so each domain
enters reset one edge later than before and leaves it as before (commit
``6fdb916``). Ports answer the assertion one edge later: ``ing<p>_ready`` is
low from the second fab_clk edge, ``stash_valid`` and ``db_valid`` from the
third clu_clk edge.

4. Tests
========

Each repair has a test that fails on the RTL of commit ``5913a12`` and
passes on commit ``f59021c``.

.. table:: Tests of the repairs

   ==================================  ========================================  ==========================================
   Test                                RTL before the repairs                    Repaired RTL
   ==================================  ========================================  ==========================================
   Doorbell unit bench                 FAIL: neighbour 277 cycles, slow L3       PASS: neighbour 5 cycles, slow L3 5
   (``tests/doorbell``)                never served, ``db_lines`` one short      doorbells, random worst 43 doorbells
   Bench ``test=doorbell_neighbour``   FAIL: 276 cycles                          PASS: 4 cycles
   Controller bench                    FAIL: every capture missed, 2 scan        PASS: 3 x 12,960 captures, no scan
   (``tests/occ``, RTL runs)           pulses and 4 to 8 edges in capture        pulse in capture
   Bench ``test=test_mode``            FAIL: fab/clu edges 3/2, 4/2, 2/3, 2/4    PASS: 1/0, 2/0, 0/1, 0/2
   Reset cone check                    FAIL: 898 flops and latches reached       PASS: 0 of 2,437
   (``tests/reset``)
   ==================================  ========================================  ==========================================

On the repaired RTL at commit ``1161ad0`` the sign-off command's lock,
design, bench (17 of 17 items), coverage (100% of lines and branches) and
mutants checks passed, with 28 of 30 mutants and 20 of 20 control mutants
caught. One survivor changes only the free delivery order of a bank, as
before. The other set the doorbell's exclusion of the mailbox held in the
register (``held_here``) to 0 in lane 1. No run accepted a doorbell on the
held mailbox's next visit, and the doorbell unit bench missed it as well.
The bench's doorbell run now ends with one busy mailbox in each lane whose
doorbells are accepted 15, 16, 17 and 32 clu_clk cycles after loading. The
same checks then give 29 of 30 and 20 of 20, with the bank-order survivor
alone. The four-state reset simulation (own XPROP check) passes.
Synthesis of the repaired RTL gives 128,525 cells. Its first placement
(before the doorbell change of ``f59021c``) read -57.7 ps on clu_clk from
the doorbell's turn search. The placement stage at ``f59021c`` (``make
final``, 6 threads, stopped after placement) reads:

.. table:: Placement of the repaired RTL

   ===============================  ==========
   Figure                           Value
   ===============================  ==========
   Placed cells (no taps)           134,111
   Utilization over the L           51.4%
   WNS setup at SS                  -20.9 ps
   TNS setup at SS                  -0.19 ns
   Worst clu_clk path               -8.7 ps
   Hold at FF, before the tree      -9.2 ps
   ===============================  ==========

The worst clu_clk paths run from ``visit_phase`` through the lane pick to
``db_lines`` and ``db_mailbox``, the pick now gated by the turn. The tree,
routing and ECO stages were not run.

5. Not done
===========

No layout of the repaired RTL had been routed or signed off when this
record was written. The controller netlist runs at SS and FF and the
capture-mode clock report need such a layout. Run K of the repaired-layout
record of 2026-12-28 is that layout. The doorbell bound for an L3 that holds doorbells is judged only by
the unit bench, whose cases give at most 43 doorbells of wait.
