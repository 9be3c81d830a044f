.. ==========================================================================
.. 2026-12-29-doorbell-turn.rst - doorbell turn mend and run L
.. ==========================================================================

==============================================
2026-12-29 Doorbell turn mend and run L
==============================================

1. Doorbell
===========

In the repaired RTL, while a waiting mailbox held the turn, only that
mailbox could load the doorbell, and only at its own visit. With
``db_ready`` high, up to 15 cycles then passed with no load, and a mailbox
that became pending after ``db_ready`` rose was marked behind every earlier
waiting mailbox. Behind a backlog of 21 or more mailboxes its doorbell came
later than the 64 cycles of the interface specification, section 5.

The mend (commit ``6fff4ee``) lets every due mailbox of a visit load, in the
lane rotation, and marks a mailbox only when its visit finds the register
held or loses it to the turn. The turn takes the load that follows a held
cycle, whatever the visit, with its count read through a mux on the
registered turn. With ``db_ready`` high there is no held cycle, so the turn
takes at most the first load after the rise. The doorbell unit bench gained
case d (a backlog under a held doorbell, then a late mailbox) and case e
(an L3 that accepts only at chosen visits):

.. table:: Doorbell unit bench, case d

   =====================================  ===============  ==========
   Figure                                 Before the mend  After
   =====================================  ===============  ==========
   Mailbox 0 behind mailboxes 16 to 47    136 cycles       24 cycles
   Worst late mailbox, 80 rounds (d1)     193 cycles       50 cycles
   Rounds over 64 cycles (d1)             39 of 80         0
   Worst late mailbox, 80 rounds (d2)     183 cycles       47 cycles
   Rounds over 64 cycles (d2)             29 of 80         0
   =====================================  ===============  ==========

Case e passes before and after the mend (at most 5 doorbells passed over),
fails with a pass-over bound of 2, and starves its target on the RTL from
before the waiting marks (257 doorbells). Cases a to c pass after the mend.
Side runs of ``signoff run --only lock,design,bench,mutants,coverage`` on
the mended RTL passed: bench 17 of 17, coverage 100%, the bank-order mutant
the only survivor, 4.0 cycles a line and 13 cycles of latency.

The first placement of the mend, from an empty build folder at 6 threads,
read -49.7 ps at SS (TNS -6.65 ns). Its worst clu_clk path, -46.2 ps, ran
from ``visit_phase`` through the phase decoder and its fanout over the 64
counts to ``db_lines``. Each lane now keeps its own one-hot phase register
(commit ``9415605``), and the doorbell left the list of worst paths (clu_clk
worst -20.0 ps, in a clock controller on ideal clocks).

2. Run L
========

Run L is ``make signoff SIGNOFF_ARGS=--record`` at commit ``fc6edfe``, with
the tree stage's clock gates of 16 or more flops split above 30 um. It took
synthesis and placement from the build folder of ``make place`` at commit
``9415605``, whose stamps matched, and was stopped at the end of its
global-route stage.

.. table:: Run L by stage

   ===============  ========  =========  =========  ===========  ========
   Stage            Time (s)  WNS (ps)   TNS (ns)   Hold (ps)    Overflow
   ===============  ========  =========  =========  ===========  ========
   place            380       -70.5      -2.08      -8.1 (FF)    --
   cts              1,773     -92.0      -2.24      -16.3 (FF)   --
   repair_modes     899       -91.9      -2.52      +14.1 (FF)   --
   global_route     3,059     -139.4     -27.22     -1.4 (FF)    264
   ===============  ========  =========  =========  ===========  ========

The tree stage split 167 clock gates and 28 tree nets, and its trees read
45.0 ps of skew on fab_clk (run K: 52.1 ps) and 28.5 ps on clu_clk. The
global route overflowed on 264 edges, 142 of them on M6 and 89 on M7,
around the notch's inside corner at (112 to 128, 112 to 128) um, where the
wires between the two legs turn. Run K's global route had none. After the
first route setup read -152.0 ps (TNS -20.1 ns), and the stage's repair
left -139.4 ps:

.. code-block:: text

   slow -139.4 gen_bank[4].u_bank.u_tag.u_ram  gen_port[0].u_ing.read_select[8]_reg
   slow  -73.1 u_fifo.u_addr.u_ram              u_stash.credits[5]_reg
   slow  -68.1 u_fifo.u_addr.u_ram              u_fifo.u_data_lo.u_ram

The worst family runs from the tag macros of banks 4 and 5, in the lower
right corner of the L, to port 0's ``read_select`` registers at about
(25, 47) um, some 270 um away. On the tree stage's database the path has
an OAI21x1 driving 10.2 fF (113.7 ps of slew) and an AOI211x1 driving
15.4 fF (245.4 ps of slew, 96.0 ps) before the BUFx10 that repair put at
the far end. These are the weak drivers of long nets that the ECO's
``buffer_weak_drivers`` mends on the routed database, left by repair at
the placement and tree stages too. The run was stopped there, since the
detailed route should start only without overflow and near timing. The
placement's density picture is ``doorbell-turn-place.png`` (written by
``flow/image.tcl``).

3. Run M
========

A side trial on run L's tree-stage database put ``buffer_weak_drivers``
ahead of any repair. Five buffers, beside the OAI21x1 and the AOI211x1
above among others, took setup from -91.9 ps (TNS -2.52 ns) to -49.3 ps
(TNS -0.97 ns), and -52.8 ps once legalized. Commit ``30358dc`` runs the
step in the tree stage after ``repair_design`` and before the port-skew
step and ``repair_timing``, with the ECO's limits. Run M is ``make signoff
SIGNOFF_ARGS=--record`` at that commit, from run L's placement, whose
stamps matched.

.. table:: Run M by stage

   ================================  ========  =========  =========  ===========  ========
   Stage                             Time (s)  WNS (ps)   TNS (ns)   Hold (ps)    Overflow
   ================================  ========  =========  =========  ===========  ========
   cts                               2,785     -19.2      -0.60      -16.3 (FF)   --
   repair_modes                      846       -13.8      -0.22      +12.8 (FF)   --
   global_route, first route         --        -149.8     -18.00     -0.4 (FF)    280
   global_route, end of stage        2,674     -125.0     -10.33     -2.0 (FF)    see text
   ================================  ========  =========  =========  ===========  ========

The tree stage kept 60 buffers beside weak drivers. Its trees are run L's
(45.0 ps of skew on fab_clk, 28.5 ps on clu_clk). The global route
overflowed again at the notch's inside corner, on 280 edges (130 on M6,
112 on M7), and setup fell by 136 ps from the tree stage to the first
route, where run K lost 47.5 ps. The stage's repair began from
``u_stash.line_mailbox[2]``, behind the FIFO address macro, which stands
12 um from that corner. The incremental routes after the repair again
ended with congestion, which the router reports there without a count (so
do run L's). At the end of the stage the worst paths run from that macro's read data to
the stash port's credit count and line mailbox (-125.0 ps), then from port
0's head registers to bank 5's input registers (-62.2 ps). The trees read
54.9 ps of skew on fab_clk and 33.4 ps on clu_clk. The run was stopped
five minutes into the detailed route, since the global route had not
cleared its overflow.

4. Left open
============

- The global route overflows at the notch's inside corner in runs L and
  M, on M6 and M7 where the layers are 5 to 24% used, and the clu_clk
  paths from the FIFO macros beside the corner lose most of their slack
  there. Run K's global route, on a placement of the previous doorbell,
  had no overflow. The cause was not found.
- Run K's placement read -20.9 ps (TNS -0.19 ns) with a netlist that
  differs only in the doorbell; run L's, with the same placement stages,
  read -70.5 ps on paths far from the doorbell.
- The gate split of the tree stage was not routed, so clock-pin slew on it
  is not measured.
- No layout of the mended RTL was routed, and no sign-off ran on it.
