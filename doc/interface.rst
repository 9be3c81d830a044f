.. ==========================================================================
.. interface.rst - ports, protocols and registers of Dryas-MSF
.. ==========================================================================

=====================================
Dryas-MSF interface specification
=====================================

Dryas-MSF accepts stash writes from four ingress ports of the coherent
interconnect, assembles them into 64-byte lines, and delivers complete lines
to the receiving cluster's L3 over a 128-bit stash write port in the cluster
clock domain. This document gives what is seen at the ports and registers,
fully enough to verify the block from it. The internal organisation is in
the Dryas-MSF specification.

1. Ports
========

All ports are listed below by interface. Inputs are sampled and outputs are
launched on the rising edge of the clock named in the table.

.. table:: Ingress port p (p = 0 to 3), fab_clk, west edge

   ====================  ====  =====  ==============================================
   Port                  Dir   Width  Description
   ====================  ====  =====  ==============================================
   ``ing<p>_valid``      in    1      Beat valid
   ``ing<p>_ready``      out   1      Beat ready
   ``ing<p>_addr``       in    34     Line address, bits 39:6 of the byte address
   ``ing<p>_data``       in    128    Beat data, byte k in bits 8k+7:8k
   ``ing<p>_strb``       in    16     Byte strobes, bit k enables byte k
   ``ing<p>_last``       in    1      Last beat of the line
   ====================  ====  =====  ==============================================

.. table:: Stash port and doorbell, clu_clk, notch edges

   ====================  ====  =====  ==============================================
   Port                  Dir   Width  Description
   ====================  ====  =====  ==============================================
   ``stash_valid``       out   1      Beat valid
   ``stash_addr``        out   34     Line address, bits 39:6
   ``stash_data``        out   128    Beat data
   ``stash_last``        out   1      Beat 3 of the line
   ``stash_credit``      in    1      One line buffer returned per cycle high
   ``db_valid``          out   1      Doorbell valid
   ``db_mailbox``        out   6      Mailbox of the doorbell
   ``db_lines``          out   8      Lines reported by the doorbell
   ``db_ready``          in    1      Doorbell accepted
   ====================  ====  =====  ==============================================

.. table:: AHB-Lite slave, fab_clk, south edge

   ====================  ====  =====  ==============================================
   Port                  Dir   Width  Description
   ====================  ====  =====  ==============================================
   ``ahb_hsel``          in    1      Slave select
   ``ahb_haddr``         in    12     Byte address
   ``ahb_htrans``        in    2      Transfer type (NONSEQ and SEQ start a transfer)
   ``ahb_hwrite``        in    1      Write
   ``ahb_hsize``         in    3      Transfer size; only word (2) is legal
   ``ahb_hwdata``        in    32     Write data
   ``ahb_hready``        in    1      Bus ready (previous data phase ends)
   ``ahb_hreadyout``     out   1      Slave ready
   ``ahb_hrdata``        out   32     Read data
   ``ahb_hresp``         out   1      ERROR response
   ====================  ====  =====  ==============================================

.. table:: Clocks, resets and test

   ====================  ====  =====  ======  =======================================
   Port                  Dir   Width  Edge    Description
   ====================  ====  =====  ======  =======================================
   ``fab_clk``           in    1      west    Fabric clock, 1.0 GHz
   ``fab_rst_n``         in    1      west    Fabric domain reset, active low
   ``clu_clk``           in    1      notch   Cluster clock, 1.0 GHz, asynchronous
   ``clu_rst_n``         in    1      notch   Cluster domain reset, active low
   ``scan_clk``          in    1      south   Test clock, 100 MHz
   ``test_mode``         in    1      south   Test mode, 0 in functional operation
   ``scan_en``           in    1      south   Scan shift enable
   ``occ_two_pulse``     in    1      south   Capture gives two pulses, else one
   ``occ_clu_sel``       in    1      south   Capture pulses clu_clk, else fab_clk
   ``scan_in``           in    16     south   Scan chain inputs
   ``scan_out``          out   16     south   Scan chain outputs
   ====================  ====  =====  ======  =======================================

Every output is driven straight from a register. In functional operation
``test_mode``, ``scan_en``, ``occ_two_pulse`` and ``occ_clu_sel`` are held at 0.

2. Ingress ports
================

2.1 Beats and lines
-------------------

A beat is transferred in each cycle in which ``ing<p>_valid`` and
``ing<p>_ready`` are both high. A sender may lower ``ing<p>_valid`` before
its beat is taken. A line is the sequence of beats from a first
beat up to the beat with ``ing<p>_last`` set or the fourth beat, whichever
comes first. Beat k of a line holds bytes 16k to 16k+15 of the 64-byte line.
The line address is taken from the first beat and the address of later beats
is ignored. A byte is written only where its strobe is set, so a beat with no
strobe set writes nothing, and the beats missing from a line that ends early
write nothing.

``ing<p>_ready`` is low while the fabric domain is in reset. Otherwise it
changes only between lines: once a line's first beat has been taken, ready
stays high until the line's last beat has been taken. A port holds three
lines and passes them to the banks no faster than it takes them, so in an
unbroken stream of full lines the cycles that its lines wait at a bank, for
a delivery read or for another port's line, add up. The buffer absorbs five
such cycles, and each further one holds ready low for one cycle between
lines. Four ports that send a burst of 48 full lines, port p's line k to
mailbox 4k + p at one offset, are not stalled. Lines of two ports that meet
at one bank wait for each other, and ready can then drop between lines.
A sender must not continue a line
across ``fab_rst_n``: after the reset the next beat taken is a first beat.

2.2 Window match
----------------

Each line is mapped to one of 64 mailboxes by 64 windows, window i serving
mailbox i. Window i matches line address A (34 bits) when it is enabled and

``(A xor BASE_i) and not MASK_i = 0``

where ``MASK_i`` is the 20-bit line-offset mask extended with zeros. The
lowest matching window wins. The line's offset is ``o = A[19:0] and MASK_i``,
and the stash address of the line is rebuilt at delivery as
``(BASE_i and not MASK_i) or o`` from the window registers as they are then.
A line that no window matches is discarded and counted in ``DISCARD[p]``.
A write to ``CTRL[i]`` applies to every line whose first beat is taken at
or after the fab_clk edge that ends the write's data phase. A window may be
changed only while it is disabled and none of its lines is
held in the block. Software disables the window and waits at least 3T + 200
cycles, with T (``LINE_TIMEOUT``) not zero, by which time every line of the
window has been delivered or dropped. A change to an enabled window, or to a
window with lines held, gives those lines undefined stash addresses, and
nothing else. A mask that is not of the form 2^k - 1 makes the mapping of
that window alone undefined.

2.3 Sender budget
-----------------

Each port has an allowance in lines. While the port's bit in ``BUDGET_EN`` is
set, the first beat of every line charges one line, and ``ing<p>_ready`` goes
low at the next line boundary when the allowance is zero. A write to
``BUDGET[p]`` adds its value to the allowance, saturating at 65535. A charge
and a refill in the same cycle both take effect. While the port's bit is clear
the port is not limited and no charge is made. Unmatched lines are charged.
The allowance never goes below zero: with the budget enabled, a first beat is
taken only while the allowance is at least one.

3. Where writes meet
====================

The outcome of requests that meet on one line or one resource is given below.

.. table:: Outcomes of colliding requests

   =====================================  =============================================
   Case                                   Outcome
   =====================================  =============================================
   Two ports write parts of one line      Both are merged while the line is not
                                          complete. Where both write the same byte, the
                                          write that reaches the bank later wins. The
                                          order between ports is free.
   One port writes one line twice         The later write's bytes win.
   Partial write to a beat already        The bytes with strobes set replace the stored
   written                                ones, the others are kept.
   Partial write to a beat not yet        The bytes without strobes read zero.
   written
   Write to a line that is complete       Waits until the line has been delivered, then
   and not yet delivered                  starts a new line.
   Write to a line whose bank slot holds  Waits until that line is delivered or dropped.
   a different line                       Other ports go on. The wait holds only the
                                          waiting port.
   Write that completes a line            The line is delivered only after the write's
                                          last beat, with every byte of that write.
   A write from another port meets the    Order free: either it is merged before the
   write that completes the line          line completes, or it waits for delivery and
                                          starts a new line.
   =====================================  =============================================

A line is complete when each of its four beats has had at least one byte
strobe set since its bank slot was last emptied. A line with no strobe set
on any beat leaves its bank slot as it was, so it is never dropped or counted
in ``DROP_COUNT``. A new line in an empty slot
starts with no beat valid and no stale byte.

Two lines of one mailbox share a bank slot when their offsets differ by a
multiple of NUM_BANKS, which is 6 in this implementation. A sender that writes a line NUM_BANKS lines ahead
in a mailbox before completing the earlier one waits until the earlier one is
completed and delivered, or dropped.

A line that is not complete is dropped when it has been held for between
2T and 3T + 64 fab_clk cycles, with T the value of ``LINE_TIMEOUT``. The time
counts from the line's first write. A line being written when its time runs
out is dropped after that write if it is still not complete. Every drop is
counted in ``DROP_COUNT``. While T is 0 no line is dropped, and a line that
waits for a slot held by an incomplete line then waits until software sets
T.

4. Stash port
=============

A line leaves the block as four beats in order, beat k carrying bytes 16k to
16k+15, with ``stash_addr`` constant on every beat and ``stash_last`` set on
beat 3 only. ``stash_valid`` can drop between beats of a line. There is no
ready: the L3 takes every beat that is valid.

The block starts a line only with a credit in hand. Its credit count resets to
zero, rises by one for each cycle in which ``stash_credit`` is high, and falls
by one when a line starts. The L3 must not have more than 63 credits
outstanding. A credit pulse in the first cycle after ``clu_rst_n`` rises is
counted, and the L3 sends no credit while ``clu_rst_n`` is low. At least
eight credits outstanding are needed for 16 GB/s.

Lines leave in any order, within a mailbox as well as across mailboxes. Two
versions of one line address leave in the order in which they were written.
A line whose mailbox already has 255 lines not yet reported by a doorbell,
counting a line of that mailbox still leaving the port, is held at a line
boundary until a doorbell for that mailbox is accepted. The stash port is in
order, so the lines behind it wait too.

The stash port sustains one line every four cycles (16 GB/s) for traffic
whose consecutive lines fall in different banks, such as sequential lines of
a mailbox or lines spread across mailboxes. Lines of one mailbox NUM_BANKS
lines apart share a bank slot and go one at a time. From the cycle
in which the last beat of a line is taken at an ingress port to the cycle in
which its first beat is valid at the stash port is at most 14 cycles when no
other traffic contends, at any phase of the two clocks.

5. Doorbells
============

A line enters its mailbox's count at the clu_clk edge at which the L3 takes
its last beat. Each mailbox has a count of lines not yet reported, a
threshold and a
timeout. A mailbox is pending when its count is not zero and either its count
has reached a threshold that is not zero, or its oldest unreported line has
waited for a timeout that is not zero, or its count is 255. The timeout
counts in ticks of 16 clu_clk cycles, so with a timeout of N the mailbox
becomes pending between 16(N-1) and 16N cycles after the first unreported
line was counted, or after the last doorbell was accepted if lines remained.

Pending mailboxes are served in round-robin order. Each mailbox is examined
once every 16 cycles, and a doorbell can be loaded at the edge that ends the
previous one's handshake, so while ``db_ready`` is high a doorbell is loaded
within 65 cycles after its mailbox becomes pending. A pending mailbox whose
examination finds a doorbell still waiting for ``db_ready`` takes its turn
in round-robin order among such mailboxes, so that however the L3 accepts,
at most 63 other mailboxes take their turn before it is loaded, and at most
63 other doorbells and one more for each line counted to another mailbox
meanwhile are loaded before its own. ``db_valid``, ``db_mailbox`` and
``db_lines`` are loaded together, with ``db_lines`` equal to the mailbox's
count before the loading edge, and stay unchanged until
``db_ready`` is high. On that cycle the reported number is taken off the
count, and lines counted meanwhile remain for the next doorbell. A doorbell
never reports a line before its last beat has left the stash port.

6. AHB-Lite slave
=================

6.1 Transfers
-------------

The slave takes a transfer when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high. Only word transfers are legal. A transfer with
``ahb_hsize`` other than 2 or an address not aligned to a word ends with an
ERROR response and has no effect. Writes to fab registers take no wait state.
Reads of fab registers and of unmapped words take one wait state. Accesses
to clu registers wait until the cluster domain has acknowledged them.
Counted from the start of the data phase, and including the wait for the
acknowledge of the previous clu access to fall, a read waits at most 7
fab_clk cycles plus 23 clu_clk cycles and a write at most 7 fab_clk cycles
plus 8 clu_clk cycles, which is 30 and 15 wait states with both clocks at
1.0 GHz. An access to a clu register
while the cluster domain is in reset waits up to 16 cycles for it to leave
reset, and ends with an ERROR response if it has not, or if the cluster
domain enters reset before it has acknowledged the access. An access
acknowledged before the reset ends normally, and the reset then clears what
it wrote. An ERROR response is two cycles with
``ahb_hresp`` high, the first with ``ahb_hreadyout`` low. Unmapped words read
as zero and ignore writes, and writes to read-only registers are ignored.

``ahb_hreadyout`` is high from the fab_clk edge after the reset takes effect. A transfer
started in the first cycle after ``fab_rst_n`` rises is held with wait states
and completed normally once the slave leaves reset. A transfer whose data
phase spans the assertion of ``fab_rst_n`` is abandoned.

6.2 Register map
----------------

The registers are listed below. Offsets are byte addresses. Fields not listed
read as zero. A reset value of -- means that the register is not reset and
reads undefined until written, so software writes a window before enabling
it.

.. table:: Registers

   ==============  =============  ======  =====  ======================================
   Offset          Name           Domain  Reset  Fields
   ==============  =============  ======  =====  ======================================
   0x000 + 16i     BASE_LO[i]     fab     --     31:6 line address bits 31:6
   0x004 + 16i     BASE_HI[i]     fab     --     7:0 line address bits 39:32
   0x008 + 16i     MASK[i]        fab     --     19:0 line-offset mask, 2^k - 1
   0x00C + 16i     CTRL[i]        fab     0      0 window enable
   0x400 + 4m      DB_CFG[m]      clu     0x001  7:0 threshold, 15:8 timeout
   0x500 + 4m      DB_COUNT[m]    clu     0      7:0 unreported lines (read only)
   0x600 + 4p      BUDGET[p]      fab     0      15:0 allowance; a write adds
   0x610           BUDGET_EN      fab     0      3:0 budget enable per port
   0x614           LINE_TIMEOUT   fab     4096   15:0 drop timeout T in cycles
   0x620 + 4p      DISCARD[p]     fab     0      15:0 unmatched lines of port p
   0x630           DROP_COUNT     fab     0      15:0 lines dropped by timeout
   0x640           FLUSH_DROPS    fab     0      15:0 lines dropped by a flush
   0x644           STATUS         fab     0      0 cluster domain in reset,
                                                 1 crossing FIFO flush in progress
   0xFFC           ID             fab     --     0x4D534600 plus NUM_BANKS
   ==============  =============  ======  =====  ======================================

Counters wrap at 65536 and are read only. A threshold or timeout written
under traffic takes effect between the start of the write's data phase and
the end of the transfer.

7. Resets
=========

Each reset may be asserted at any time. Inside the block it takes effect at
the first edge of its domain's clock after the assertion, or the second when
the assertion meets that edge, and it is released at the second edge after
the port rises. A reset must be held low for at least 64 cycles of fab_clk and 64
cycles of clu_clk, with both clocks running. No port accepts a transfer while
the logic behind it is in reset, and a transfer offered in the first cycle
after a reset ends is taken, not lost.

.. table:: Effect of each reset

   =================  ==============================================================
   Reset              Effect
   =================  ==============================================================
   ``fab_rst_n``      Ingress, windows, budgets, banks and fab counters are cleared
                      and every held line is lost. ``ing<p>_ready`` is low
                      and ``ahb_hreadyout`` is high from the fab_clk edge after
                      the reset takes effect. A line being written into the
                      crossing FIFO is finished, then the FIFO is flushed: a line
                      already started at the stash port is finished, and the
                      lines still queued are dropped. The cluster side keeps its
                      thresholds, counts and credits.
   ``clu_rst_n``      The stash port stops at the edge after the reset takes
                      effect (``stash_valid`` and ``db_valid`` low, and the L3
                      drops a line cut short), the credit count is zero, doorbell counts, thresholds and
                      timeouts return to their reset values, and the crossing
                      FIFO is flushed: queued lines are dropped and counted in
                      FLUSH_DROPS. Delivery takes no line from the banks later
                      than the third fab_clk edge after the reset takes
                      effect, and the fab side keeps every line still held in
                      the banks and delivers it after the reset.
   Both               Everything is cleared.
   =================  ==============================================================

While a flush is in progress no line is started at either side of the
crossing FIFO. The flush ends within 64 cycles of each clock after the reset
is asserted. Lines dropped by a flush that a fab reset started are not
counted, since the fab reset clears FLUSH_DROPS. A line cut short at the
stash port is not counted either. Flushes repeat while a reset is held, so
the first lines after a reset may wait for the last flush to end.

8. Test
=======

With ``test_mode`` high each fast domain is clocked through its on-chip clock
controller. With ``scan_en`` high both domains shift on ``scan_clk`` through
the 16 chains from ``scan_in[c]`` to ``scan_out[c]``. When ``scan_en`` falls
no further ``scan_clk`` edge reaches either domain, each controller moves its
domain to the fast clock, and the domain chosen by ``occ_clu_sel`` receives
one full-period pulse of its fast clock, or two when ``occ_two_pulse`` is
high. The other fast domain receives no edge, so no path between the two
fast domains is captured. ``scan_en`` must change only while ``scan_clk`` is
low, at least 500 ps after its fall and 500 ps before its rise. In test mode
the reset
synchronizers are bypassed, and each reset port acts directly.
