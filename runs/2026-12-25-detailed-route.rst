=========================================================
2026-12-25 Detailed route, fill and GDS of the frozen RTL
=========================================================

1. Runs
=======

``make route`` on the global-route database of the same day
(``route_global.odb``, 122 overflow edges kept), 12 threads, followed by
``make final`` (fill, database, netlist, DEF, extraction, timing) and the
GDS stream-out, eight threads.

The global-route database was made by the global-route part of
``flow/route.tcl`` at commit ``ec5efd5``. That part became
``flow/global_route.tcl`` with the same commands, so its stamp was
rewritten by hand and the database was not routed globally again. A build
from an empty folder runs the stage.

Three detailed routes were started:

.. list-table::
   :header-rows: 1

   * - Last pass
     - What happened
   * - 64 (the router's default)
     - First pass in 30 min 40 s, 59,645 violations, 45.7 GB at peak. The
       second pass reached 10% of the die after 5.5 minutes, then ran on one
       thread for 12 minutes with no progress line, and was stopped.
   * - 1
     - The same first pass, then the second pass began: the router counts
       the last pass from zero. Stopped.
   * - 0
     - First pass only, 31 min 4 s, 45.4 GB at peak, 2,164 s for the stage
       with loading. ``route.odb`` was saved; the script then stopped on a
       procedure that it had not sourced, after the save. The report
       moved to the final stage (commit ``aaee4ef``), the stamp was
       rewritten by hand for the unchanged routing commands, and the
       final stage read this database.

2. Results
==========

The final stage took 327 s and 6.0 GB, and the GDS 23 s
(``final_timing.txt``, ``final_clocks.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Router DRC entries in ``route_drc.rpt``
     - 40,759 (the router's log counts 59,645)
   * - Antenna violations
     - 0 (the kit states no antenna rules)
   * - All nets routed
     - yes
   * - Setup WNS and TNS at SS (ps)
     - -294.8 and -7,101.5
   * - Hold WNS and TNS at FF (ps)
     - -78.7 and -29,874.6
   * - fab_clk insertion min / mean / max, skew (ps)
     - 326.1 / 392.4 / 497.2, 171.2
   * - clu_clk insertion min / mean / max, skew (ps)
     - 188.1 / 237.7 / 267.2, 79.0
   * - VIA12 placements in the GDS top cell
     - 460,602

The worst setup path is the one found at global route: a placement buffer
driving one OR5x1 input over a long net, with the OR5x1 slow on a sharp
slew. The next paths are FIFO address RAM to the stash credits and read
pointers (-44.9 ps) and the doorbell arrival flag to the counters
(-42.2 ps). Hold is worst on scan shift paths between tree branches.

Router violations by type and layer (``flow/drc_map.py``, first rows):

::

   Lef58EolKeepOut          M2         8525
   Recheck                  M2         5210
   Short                    M2         3913
   Recheck                  M3         3645
   Metal Spacing            M3         3526
   Lef58SpacingEndOfLine    M2         2829
   Short                    M3         1387
   Metal Spacing            M4         1268
   Short                    M4         1233

Map of the violations, 10 um tiles, north up (``#`` and ``@`` densest,
509 in the worst tile at x = 110 um, y = 70 um):

::

    130 |:-.:.-:=--.:.               |
    120 |:::::::--:.=*......::.. ....|
    110 |:::.::::. .::...-::-*:..... |
    100 |:---.::::. .....-:.--::.... |
     90 |:-:::::=*:....:::::=::=-..  |
     80 |::.:-=-=##=+--....:::...    |
     70 |::::-==++*=@=-.. ..::       |
     60 |.:.::==++==#+-.. ....   .   |
     50 |:::::=-#+:++-:.. ..:.   .   |
     40 |::::-==++-++*+:. ....   .   |
     30 |::.::=+*+=-==-.. ...:       |
     20 |.:.::+==#+=-=-.. ..:.       |
     10 |.:.::-:=+--++-.. ....       |
      0 | ....::::-:-:... .      .   |

The violations gather in the square where the two legs meet, x = 50 to
140 um and y = 0 to 90 um. A count of that region on the routed database
(diagnostic script) gives 30,896 cells at 53.1% of its area and 24 pins per
um2, against 17 to 18 pins per um2 at 42 to 49% in the north leg and on the
east leg's FIFO row. Most named cells there are the AHB register file
(``u_ahb``, 2,343 cells by name) and its placement and hold buffers
(3,051 and 2,068). The register windows fan out to the matchers of all four
ports, and the placer packs them where both legs meet.

3. Not done
===========

- The router stopped after its first pass, so the layout keeps its
  violations; the sign-off's DRC and LVS judge it.
- The ECO stage (``flow/eco.tcl``) first ran after the sign-off run, on
  this database, 12 threads. On extracted parasitics it repaired slew on 38
  nets, setup from -294.8 ps to +0.06 ps (332 cells resized, one cloned)
  and hold from -78.7 ps to -57.3 ps at FF with 3,488 hold buffers, all by
  its own estimates (3,829 cells new, resized or moved; 7,978 nets on
  them). Its detailed route then stopped within five minutes on four flop
  D pins with no access point left (DRT-1231), after 1,443 s and 48.7 GB
  for the stage, so no ECO database exists. The stage now removes every
  signal wire before its detailed route; that version had not finished
  when this record was written.
- Routability: cell padding or a lower target density over the register
  file, which the map points to, has not been tried.
