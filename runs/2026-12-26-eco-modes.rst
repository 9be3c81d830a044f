================================================
2026-12-26 ECO stage in every mode
================================================

1. Run
======

The ECO stage (``flow/eco.tcl``) as of commit ``54ca391``, run step by
step on a copy of the first routed layout (``route.odb`` of the
detailed-route record of 2026-12-25, the router stopped after its first
pass) on 4 threads. The extraction and the func repair ran to their end.
The route step ran up to the detailed route and was stopped there, since
the router would have had to mend the 59,645 violations left in that
layout. The shift and capture repairs and the check round were not run on
it.

2. Causes and fixes
===================

The earlier stage repaired func only, on one session, and then removed
every signal wire before its detailed route, so that its route cost as
much as the whole route of the block. It had been made so after its
first run stopped on four flop D pins with no access point left
(DRT-1231).

The stage now runs as a sequence of OpenROAD sessions, as the repair after
the tree does:

.. list-table::
   :header-rows: 1

   * - Step
     - Reads
     - Does
     - Writes
   * - extract
     - ``route.odb``
     - extraction with the platform's rules, list of cells as routed
     - ``eco_before.spef``, ``eco_cells_routed.txt``
   * - repair, once a mode
     - ``eco_repair.odb``, ``eco_before.spef``, the mode's SDC
     - slew and capacitance (first mode only), setup at SS, hold at FF,
       legalization with the untouched cells locked, incremental global
       route
     - ``eco_repair.odb``
   * - route
     - ``eco_repair.odb``
     - wires removed from the nets of every added, resized or moved cell,
       detailed route, extraction
     - ``eco_routed.odb``, ``eco.spef``
   * - check, once a mode
     - ``eco_routed.odb``, ``eco.spef``
     - timing of the mode at SS and FF
     - ``eco_modes.txt``, ``eco.odb`` after the last mode

Cells that the repair adds take the prefix ``eco_``. A route that stops
on a pin without access is run again, at most three times, with the
wires of every net on the cells named in its log removed as well. The
name of a cell is taken in the router's form and in the database's
escaped form.

3. Results
==========

Timing read from the stage's own extraction matched the first sign-off
run on that layout (setup -294.8 ps at SS, hold -78.7 ps at FF in func).
The table gives the func repair, from ``eco_modes.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After the func repair
   * - Setup WNS and TNS at SS (ps)
     - -294.8 and -7,101.5
     - +0.1 and 0.0
   * - Hold WNS and TNS at SS (ps)
     - -74.7 and -10,449.6
     - -28.0 and -611.8
   * - Hold WNS and TNS at FF (ps)
     - -78.7 and -29,874.6
     - -57.3 and -7,036.4
   * - New cells
     - 0
     - 3,517 (28 from slew and capacitance, 3,488 hold buffers, 1 clone)

The setup repair resized 332 cells. The hold repair found 1,646 endpoints
and stopped on its setup guard (RSZ-0064) with 57.3 ps left on a scan
input of the delivery unit. The route step found 3,828 cells added,
resized or moved and 7,981 nets to route again. A planted log line naming
``u_ahb.u_regs.gen_window[56].base_high[5]_reg/CLK`` added that flop to
the list in its escaped form.

The extraction took 1.5 min and the func repair 6.5 min.

4. Not run
==========

- The detailed route of the changed nets and the retry after DRT-1231.
- The repairs in shift and capture and the check round.
- The stage on a layout whose route converged. ``make signoff`` still
  takes the final layout from the detailed route (``FINAL_FROM=route``).
