.. ==========================================================================
.. 2026-12-31-doorbell-waits.rst - doorbell wait figures of the interface
.. ==========================================================================

=================================================
2026-12-31 Doorbell wait figures
=================================================

1. Figures
==========

Section 5 of the interface specification gives two figures for the
doorbell's waits. Both were read from ``rtl/msf_doorbell.v`` and measured
with ``tests/doorbell/bounds_probe.v`` (iverilog, the commands in its
header) on the RTL of this commit.

While ``db_ready`` is high, a mailbox is loaded within 65 cycles after it
becomes pending. Every load goes to the examination then, except the first
load after a held cycle, which goes to the waiting turn. A mailbox examined
in that cycle at its lane's priority loses it, and its lane has priority
again 64 cycles later. Case ``ready``, at mailboxes 5, 21, 40 and 63, each
over 64 offsets of the counting edge: most 65 cycles for each, at one
offset each.

A mailbox whose examination finds the register held is marked, and the turn
loads the first marked mailbox at or after its pointer, which then passes
the mailbox loaded. The pointer does not pass a marked mailbox that has not
been loaded (one load may go to a mailbox beyond it in the three cycles
before its mark reaches the search), so at most 63 other mailboxes take
their turn before it. Every doorbell reports at least one line; the first
doorbell of each other mailbox in the wait can report lines counted before
it, and each further doorbell of that mailbox reports lines counted after
its previous load. Other doorbells in the wait are therefore at most 63 plus
the lines counted to other mailboxes meanwhile.

.. table:: Bounds probe, waits of a marked mailbox

   ===========================================  ==========  =========  ========
   Case                                         Other       At turns   Figure
                                                doorbells              held
   ===========================================  ==========  =========  ========
   holds, line every cycle, hold 40              943         41        yes
   holds, line every cycle, hold 15              773         17        yes
   holds, line every 4 cycles, hold 40           100          5        yes
   holds, line every 4 cycles, hold 0             66          2        yes
   random, seeds 1 to 3 (7,900 to 8,337 waits    126 most    40 most   yes
   each, 60,000 cycles)
   ===========================================  ==========  =========  ========

In the random case, other doorbells stayed at least 25 below 63 plus the
lines counted in each wait. The number of other doorbells has no bound of
its own: examinations that find the register free or that follow a load
load at once, so it grows with the lines counted while the L3 holds at the
mailbox's own examinations.

2. Left open
============

- A mailbox that has the turn but that a settings write has left no longer
  pending keeps the turn, without loading, until its next examination. When
  the settings are written again at each of its examinations, so that it is
  pending there and not between, it keeps the turn for as long as the
  writes go on and the register is held at its examinations. Case
  ``settings`` (mailbox 1's threshold 1 only in its examination's cycle,
  the L3 holding at that examination and at mailbox 63's with priority):
  mailbox 63 was loaded after 857 other doorbells, 6 of them at turns, once
  mailbox 1 met a free register at its examination and was loaded there.
  The figures of section 5 hold there too, since they count turns and
  lines and not cycles. No case of the doorbell unit bench
  or the testbench covers this, and it was not run at the block level.
- The doorbell unit bench judges the other doorbells of each wait in its
  cases against 64, a figure that the interface does not give (section 1).
