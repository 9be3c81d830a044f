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

The verdict line and the checks that reported after the record was first
written are in section 4.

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

To be completed from the run's last lines.
