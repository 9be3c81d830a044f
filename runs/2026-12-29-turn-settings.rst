.. ==========================================================================
.. 2026-12-29-turn-settings.rst - doorbell turn settings and run N
.. ==========================================================================

=================================================
2026-12-29 Doorbell turn settings and run N
=================================================

1. Doorbell
===========

The waiting turn of the doorbell (record of the doorbell turn mend) loaded
its mailbox with its count and checked nothing else. A mark is refreshed
only at the mailbox's own visit, up to 16 cycles after it was set, and the
turn lags the marks by three more cycles. A threshold raised above the
count in that window, a threshold of 0, or a timeout raised or set to 0
still gave a doorbell to a mailbox that was no longer pending. Commit
``ce8d7db`` reads the turn mailbox's threshold, timeout and timer through
the same mux on the registered turn as its count, and the turn loads only
when the mailbox is pending under them. The visit path already judged the
settings in force.

The doorbell unit bench gained case f. Mailbox 31 holds the register with
``db_ready`` low while mailbox 1 is marked, then a setting of mailbox 1 is
changed at each of the 16 visit phases so that it is no longer pending, and
``db_ready`` rises 10 cycles later:

.. table:: Doorbell unit bench, case f

   =====  ==============================  ========================  ==========
   Run    Change                          Before the mend           After
   =====  ==============================  ========================  ==========
   f1     threshold 1 raised to 5         9 of 16 trials loaded     0, wait 16
   f2     threshold 1 to 0, timeout to 0  9 of 16 trials loaded     0, wait 15
   f3     timeout 2 raised to 8           9 of 16 trials loaded     0, wait 0
   =====  ==============================  ========================  ==========

"Loaded" counts doorbells for mailbox 1 while it was not pending (count 1,
threshold 5, 28 cycles waited in the first failing trial of f1), and
"wait" the worst wait in cycles once it was pending again. Cases a to e
pass before and after. The whole bench of 16 runs passes on the mended RTL.

2. Slot order in the testbench
==============================

The mutant that inverts bit 4 of bank 0's offer-order pointer had survived
every sign-off mutant draw since the bank pipeline. The ``conflict`` run
now puts lines in seven, then six, slots of bank 0 behind a crossing FIFO
filled from the other banks, and checks that they leave in round-robin
order of slot from the bank's last line (commit ``718674d``). A side run of
``signoff run --only lock,design,bench,mutants,coverage`` on commit
``2886a2a`` with that bench passed, with 30 of 30 and 20 of 20 mutants
caught (the pointer mutant by ``test=conflict``) and 100% of 948 lines and
396 branches, in 8 min 56 s at four threads.

3. Overflow at the inside corner
================================

Runs L and M overflowed the global route at the notch's inside corner, on
280 edges in run M (130 on M6, 112 on M7). The congested gcells of run M's
report lie within 2 um of (127.5, 127.5) um and at the northeast corner of
the upper FIFO data macro. Of the 274 nets named there, 140 have pins on
both legs of the L (west of the notch above 127.5 um and south of it east
of 127.5 um), mostly drivers at x = 80 to 120 um just above the corner line
and loads at x = 130 to 180 um just below it, so their routes meet in the
few gcells that turn the corner. A plain global route of run L's placement
overflowed 55 edges at the same place, so the congestion was there before
the tree.

Two trial routes of run M's tree-stage database, with the stage's layer
adjustments and nothing else, gave:

.. table:: First global route of run M's tree database

   =================  ========  ===============
   Rip-up passes      Overflow  Routing time
   =================  ========  ===============
   10 (as in run M)   280       3 min 36 s (L)
   60                 0         7 min 34 s
   =================  ========  ===============

The first row is run M's own figure, and its time that of the same route
on run L's placement. Commit ``7a0abe6`` sets 60 passes for every full
global route (stage, route guides and ECO).

4. Run N
========

Run N is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` at commit
``7a0abe6``, in the build folder of runs L and M. The RTL changed, so every
stage ran again from synthesis. Synthesis gave 130,378 cells (15,900.9 um2).

.. table:: Run N by stage

   ===============  ========  =========  =========  ===========  ========
   Stage            Time (s)  WNS (ps)   TNS (ns)   Hold (ps)    Overflow
   ===============  ========  =========  =========  ===========  ========
   place            1,336     -68.4      -8.68      -11.8 (FF)   --
   cts              2,438     -37.5      -2.44      -20.6 (FF)   --
   repair_modes     942       -28.8      -0.86      +15.0 (FF)   --
   global_route     2,342     -15.8      -0.41      -58.5 (FF)   0
   ===============  ========  =========  =========  ===========  ========

The worst paths at placement are run L's family, from the tag macro of
bank 4 to the ``read_select`` registers of the ports (-68.4 ps). The
doorbell turn's new check is on the path from ``turn_mailbox`` to
``db_lines`` and ``db_mailbox``, at -4.9 ps on ideal clocks. The tree stage
with its driver buffers ended at -37.5 ps, on port 3's match pipeline into
``mr_bank`` and port 3's head registers into bank 4. Its trees read 67.0 ps
of skew on fab_clk and 24.2 ps on clu_clk before the port-skew step, and
76.6 ps and 24.3 ps after it (latest fab_clk arrival 354.1 ps).

The first global route had no overflow on any layer, with 10 min 33 s of
routing. On its parasitics setup read -161.3 ps (TNS -17.55 ns), on port 0
and port 2's match pipelines into ``mr_bank``, where a NAND2x1 drives
22.2 fF with 356 ps of slew. The stage's repair took setup to -15.8 ps (TNS
-0.41 ns), and its incremental routes reported no congestion. Hold is left
to the ECO stage (-58.5 ps, from ``scan_in[0]`` and port 1's match
registers). The clock report of the first route reads 143.9 ps of skew on
fab_clk and a latest arrival of 427.1 ps, at the port capture registers
that the port-skew step delays (see section 5).

5. Detailed route
=================

The route stage took its guides from one more full global route of 60
passes and routed in 4,108 s on 10 threads (27.7 GB at peak). The router
reached 0 violations at its 23rd pass, with 1,529,565 um of wire and
1,805,315 vias. On the ECO stage's extraction of the routed database,
func read:

.. table:: Run N on the routed database, func

   ==============================  =========  =========  ===========  =========
   Point                           WNS (ps)   TNS (ns)   Hold (ps)    ECO cells
   ==============================  =========  =========  ===========  =========
   routed, extracted               -138.4     -11.79     -40.7 (FF)   0
   after the func repair, round 1  +0.5       0.00       -39.1 (FF)   493
   round 1 routed and extracted    -28.4      -0.31      -17.5 (FF)   520
   round 2 routed and extracted    -17.8      -0.27      -9.8 (FF)    551
   ==============================  =========  =========  ===========  =========

The second row is on the extraction with the changed nets on estimates,
before the shift and capture repairs and the route of the changed nets.
The third is the round's check of every mode after the route of the
1,464 changed nets (0 DRC and antenna violations), with setup in func and
capture at SS and hold in shift at FF. Its worst setup paths run from the
AHB slave's address register to ``ahb_hrdata`` (-28.4 ps) and through
port 3's match pipeline into ``mr_bank`` (-22.1 ps). Round 2 routed
136 nets again (0 DRC and antenna violations), and its worst paths run
from bank 4's tag macro to port 0's ``read_select`` (-17.8 ps) and port 1's
``ing_ready`` (-15.7 ps).
The worst routed paths were port 3's match pipeline into ``mr_bank``
(-138.4 ps), port 1's into ``stage1_group_hit`` and port 3's head
registers into bank 3's input registers (-103.8 ps). The routed layout
is ``turn-settings-route.png`` (written by ``flow/image.tcl``).

Between the tree stage and the first global route, the fab_clk arrivals
behind tap 11 rose by up to 82 ps and those behind tap 8 by about 40 ps.
The hub net of tap 11 took 33.4 fF of wire on the global route against
18.8 fF on the tree stage's estimate, and the tap net of tap 8 35.9 fF
against 24.9 fF, so the route took those clock nets round a longer way.
Their sinks include the port capture registers that the port-skew step
delays, which give the latest arrival (427.1 ps on the first global
route). The own CLOCKS check on a final layout judges the insertion delay
and skew.

6. Left open
============

- Run N's ECO stage was in its third round when this record was written.
  Its remaining rounds, the final stage, the hand-off views and the
  sign-off of run N have not run to an end here, so setup, hold,
  clock-pin slew, insertion delay and skew on its final layout are not
  measured.
- The clock nets of taps 8 and 11 take a longer way on the global route
  than on the tree stage's estimate (section 5). Whether the final layout
  meets the 350 ps insertion delay and the 80 ps skew is not known.
- The doorbell turn's settings check is on a path at -4.9 ps at placement
  (ideal clocks). It was not among the worst paths after the tree stage.
- A marked mailbox that is no longer pending stays the turn until its next
  visit clears its mark, up to about 19 cycles. It blocks no load, but the
  other marked mailboxes wait that much longer under a slow L3. No case of
  the doorbell unit bench measures this.
- The slot-order check of the testbench covers bank 0 only.
