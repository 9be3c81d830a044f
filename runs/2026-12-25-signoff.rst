==================================================
2026-12-25 First make signoff on the routed layout
==================================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` in a clean working tree at commit
``f4e3614`` (no flow file changed after it before the run ended), with the
stages up to the detailed route taken from the content-hashed build cache
(records of the clock tree, global route and detailed route of the same
day) and the final stage, views, ``signoff run`` in full (all three modes)
and the own checks run by it. ``signoff run`` ran with eight jobs and
``patience = 3``; the own checks with two threads each.

2. signoff run
==============

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What it found
   * - lock, size, structure, design, bench, equiv, coverage, placement,
       gatesim, mutants, rtl, crossings, grid, parasitics, corners, power,
       ir, exceptions, constrained, sdc, macros
     - PASS
     - bench 16 of 16 items, gatesim 22 of 22, equiv 6 of 6, rtl 6 of 6,
       crossings 14 of 14, mutants and coverage as in CI; IR at SS 1.46%
       on VDD and 1.50% on VSS (``ir/VDD.log``, ``ir/VSS.log``)
   * - rebuilt, frozen, antenna
     - N/A
     - no rebuilt view listed, nothing frozen, the kit has no antenna rules
   * - lvs
     - FAIL
     - 2,488 shorts traced in the GDS
   * - drc
     - FAIL
     - 18 judged rules broken in the 169 of 841 windows the deck ran,
       e.g. 826 of M4.AUX.3 (M4 may not bend), 672 of M4.S.1, 668 of
       M4.S.2, 88 of M5.S.2; 81,118 markers in 18 rules that stock blocks
       break too are not judged
   * - slack
     - FAIL
     - setup -294.8 ps at SS in func and capture (470 of 39,987
       endpoints), -23.0 ps at TT; hold -74.7 ps at SS, -76.6 ps at TT and
       -78.7 ps at FF in func (615 to 1,387 endpoints), worst on a scan
       shift path (QN to SI); hold in shift -211.2 ps at SS, worst from
       ``u_clu_regs.ack_reg`` to ``u_ahb.u_sync_clu_ack.meta_reg``, and
       output hold on 77 to 137 stash outputs (-58 to -61 ps)
   * - electrical
     - FAIL
     - 132 pins over their slew limit at SS, 60 at TT, 53 at FF, worst
       5.35 ns against 0.32 on the reset synchronizers' set pins: one
       TIEHIx1 cell drives 188 pins across the die (synchronizer set pins
       and D inputs, ingress ready set pins, macro read enables). Nine
       ports meet logic with no buffer: both clocks and seven scan inputs
   * - clocks
     - FAIL
     - fab_clk registers on port paths 61.7 ps from the mean at SS against
       50 (1,055 of 4,467); clock-pin slew 217 ps at TT against 60 on 346
       pins; each clock port drives the six flops of its clock controller
       with no tree between

The last checks to report were:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What it found
   * - routing
     - FAIL
     - 41 of 45 rule items, e.g. 565 and 520 cut-spacing-table violations
       on V3 and V4, 147 cut shorts on V2, corner spacing on M2 to M5;
       the check ran 7,836 s, in tiles
   * - goals
     - PASS
     - stash cycles per line 4, line latency 13 cycles
   * - levels, faults, record
     - N/A
     - no hardened block; no project fault listed; the first record,
       written to ``runs/signoff.csv``

Main figures of the run (``runs/signoff.csv``): power 124.5 mW on the
workload, cell area 19,050 um2 in a core of 78,153 um2, wire length
1.35 m, 120,685 timed endpoints, 18 exceptions covering 20,632 endpoints.

3. Own checks
=============

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures
   * - XPROP, OCC, SLVT
     - PASS
     -
   * - CLOCKS
     - FAIL, 4 items
     - fab_clk insertion 326.1 / 392.4 / 497.2 ps min / mean / max at SS
       against 350, skew 171.1 ps at SS, 157.0 at TT, 150.2 at FF against
       80; clu_clk 267.2 ps max and 79.1 ps skew at SS, both met. The SDCs
       set no clock-path slew limit, so the script reports none.

4. End of the run
=================

The command ended with::

   SIGNOFF FAIL dryas_msf (not signed off): 22 passed; failed: routing,
   drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The pending rows for these six checks were written after the run, so the
run printed FAIL rather than OPEN. The own checks ended as below, and
``make signoff`` failed, as it must while any check fails.

::

   XPROP PASS                                  6 s
   OCC PASS                                    1 s
   CLOCKS FAIL: 4 items                      505 s
   SLVT PASS                                  11 s
   IR_FF FAIL: timed out after 7200 s       7201 s
   CAPTURE_CLOCKS PASS                       152 s
   TARGETS PASS                               82 s
   SCAN PASS                                 175 s
   make signoff: FAILED

TARGETS reads 53.6% utilization over the core of the L on the final
layout, 16 of 16 chains walked through 19,164 scan flops. SCAN shifted
through every chain of the final netlist. IR_FF was still building its
Verilator model of the final netlist when its two hours ran out.

The hand-off views were written in the same run: GDS, LEF, Liberty at SS,
TT and FF (each from a session with one corner loaded), the netlist, SPEF
and the SDC of each mode. The run took about 2 h 15 min from the end of
the final stage, most of it in the routing check and the timing audits.

5. Not checked
==============

- No rerun after the pending rows were written, so the OPEN verdict that
  they should give has not been seen.
- The ECO stage is not part of this run; its first attempt is described
  in the detailed-route record.
- The DRC deck ran on 169 of the die's 841 windows, as the command chose.

