=========================================
2026-12-25 Global route of the frozen RTL
=========================================

1. Runs
=======

``make route`` on the clock-tree database of the same day, eight threads.
The stage runs pin access, global routing on M2 to M7, repair on the
global-route parasitics and detailed routing. Four attempts were made
before detailed routing could start, each stopped at global route or just
after it.

2. Results
==========

The table below gives the global-route overflow of each set of layer
adjustments (capacity held back per layer).

.. list-table::
   :header-rows: 1

   * - Adjustments M2 / M3 / M4 / M5 / M6 / M7
     - Passes
     - Overflow edges (M6)
     - Use
     - Run time
   * - 0.40 / 0.30 / 0.20 / 0.20 / 0.20 / 0.20
     - 8 (diagnostic)
     - 837 (587)
     - 32.9%
     - 9 min 32 s
   * - same
     - 21, stopped
     - not reported
     -
     - about 28 min
   * - 0.40 / 0.30 / 0.15 / 0.15 / 0.05 / 0.05
     - 10, kept
     - 122 (92)
     - 30.0%
     - 11 min 27 s

The overflow sits along the clock roots above the FIFO macros at the inside
corner (y = 121 um, x = 98 to 118 um) and near the stash-port pins on the
notch's lower edge, at most four tracks over on any edge. The last setting
keeps the 122 edges and leaves them to the detailed router.

Timing on the global-route parasitics, with the port budgets read after the
tree has parasitics, is given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After setup repair
   * - Setup WNS at SS (ps)
     - -188.3
     - -28.4
   * - Setup TNS at SS (ns)
     - -22.30
     - -0.63
   * - Hold WNS at FF (ps)
     - -68.2
     - not repaired

3. Faults found
===============

Hold repair on the global-route parasitics made no step in 20 minutes on
2,811 endpoints and was stopped. Run on placement estimates instead, it
inserted 4,298 buffers and left -29.8 ps, but the incremental global route
that followed crashed in ``detailed_placement``:

::

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::setOrient(odb::dbOrientType)

The route stage therefore repairs setup only, and hold stays with the tree
stage's repair and an ECO on the routed database.

The fifth attempt reached detailed routing and stopped at once:

::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The stage now takes the router's layers from ``set_routing_layers``. Its
timing after the incremental global route that follows the repair read
-408.5 ps WNS and -13.1 ns TNS at SS, and -78.8 ps of hold at FF
(``route_repair.txt``), against -28.4 ps just after the setup repair. The
saved database (``route_global.odb``) read on placement estimates gives
-84.8 ps of setup, worst from ``scan_in[14]`` to the first flop of a
clu_clk chain, a path that exists in the flow's timing only because the
flow lifts the case analysis on ``scan_en``.

A later session read ``route_global.odb`` on its global-route parasitics
(diagnostic script, four threads) and found the -408.5 ps path: from
``u_ahb.data_addr[8]_reg`` through a placement buffer (``place25837``,
BUFx3) that drives one OR5x1 input over a net of 55.6 fF. That net alone
costs 315.6 ps of wire delay and reaches the gate with a slew of 941 ps,
and the OR5x1 then takes 287 ps. The net was routed again by the
incremental global route after the repair, which left the slew unrepaired,
since ``repair_design`` ran before the repair and not after the incremental
route. The routed-database ECO stage repairs slew and capacitance first for
this reason. Hold at FF on the same parasitics is worst (-78.8 ps) on scan
shift paths, a flop's QN into the next flop's SI across branches of the
fab_clk tree whose arrivals differ by 112 ps at FF.

4. Not checked
==============

Detailed routing, DRC, extraction and the timing of the routed design are
not part of this record, since no detailed route has run.
