# Dryas-MSF

Dryas-MSF is the inter-cluster message stash fabric of a mobile application
processor. It takes stash writes from four ingress ports of the coherent
interconnect, assembles them into 64-byte lines in SRAM banks, and delivers
complete lines to the receiving cluster's L3 over a 128-bit stash write port
in the cluster clock domain, with per-mailbox doorbells. It is one flat block,
`dryas_msf`, on ASAP7 at 1.0 GHz, with three clocks (`fab_clk`, `clu_clk`,
`scan_clk`) and three modes (func, shift, capture).

![Routed layout](runs/final.png)

## Targets and results

The table gives each target of the block owner's requirements against the
latest measurement and the run that made it. The design is not signed off.
The RTL is frozen. The latest complete layout is run F of
`runs/2026-12-26-hub-route.rst`: the clock hubs, a detailed route with no
violation, one ECO round in every mode, the final stage and one full
`make signoff` on it: SIGNOFF FAIL, 21 checks passed; failed: ir, drc (a
stale pending row only); open: routing, lvs, slack, clocks, electrical
(figures below, the open items in `signoff/pending`). The flow has changed since in the
ECO stage (rounds) and in the power grid (pins clear of the straps, the
address FIFO's straps at 2.7 um), and those changes have not yet run
through the whole chain.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, fab_clk and clu_clk | 1.0 GHz at SS | setup WNS -73.9 ps (TNS -6.44 ns, 321 endpoints) in func and capture on run F's final layout, from changed nets of the ECO that routed slower than estimated; -117.2 ps as routed before the ECO | `runs/2026-12-26-hub-route.rst` |
| Hold | 0 at every corner | met in every mode at SS and FF on run F's final layout (+4.3 ps at FF, flow extraction; sign-off slack check passes hold) | `runs/2026-12-26-hub-route.rst` |
| Throughput at the stash port | 4.0 cycles per line | 4.000 | bench run `test=workload` |
| Latency, last ingress beat to first stash beat | 14 cycles | 13 | bench run `test=latency` |
| Burst acceptance, four ports spread across mailboxes | no stall | ready high over 48 lines | bench run `test=workload` |
| Insertion delay, port to flop | 350 ps at SS | fab_clk 367.2 ps and clu_clk 277.1 ps max on run F's final layout (fab_clk 338.8 ps on its first global route) | `runs/2026-12-26-hub-route.rst` |
| Skew per domain | 80 ps | fab_clk 92.1 ps and clu_clk 40.3 ps at SS on run F's final layout (fab_clk 60.8 ps on its first global route) | `runs/2026-12-26-hub-route.rst` |
| Clock-pin slew | 60 ps at TT | 37 of 19,252 clock pins over, 67.2 ps worst, on run F's final layout (sign-off clocks check) | `runs/2026-12-26-hub-route.rst` |
| Utilization over the L | 53% | 52.7% on run F's final layout (own TARGETS check) | `runs/2026-12-26-hub-route.rst` |
| Static IR drop per rail | 3% | 3.05% VDD and 3.02% VSS at SS at the address FIFO macro (sign-off); 2.04% VDD and 2.01% VSS at FF (own check), on run F's final layout; that macro's straps now at 2.7 um, not yet run | `runs/2026-12-26-hub-route.rst` |
| SLVT share | 32% of cells | 8.58% of 141,669 cells on run F's final layout | `runs/2026-12-26-hub-route.rst` |
| Cells | about 50,000 | 126,708 synthesized, 146,241 with taps after the trunks and the tree's own repair | `runs/2026-12-25-integrated-tree.rst` |
| Coverage, lines and branches | 90% | 100% and 100% (sign-off coverage check passes on run F) | `runs/2026-12-25-signoff.rst`, `runs/2026-12-26-hub-route.rst` |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20; the survivor changes only the free delivery order of a bank | `runs/2026-12-25-signoff.rst` |
| Global route overflow | 0 | 160 edges of run F's first route, all in the layer assignment of the clock nets to M6 and M7 (at most 1 per horizontal and 4 per vertical edge); 0 with the clock nets on M5 to M7, which made the fab_clk skew worse (88.7 ps); the detailed router cleared them | `runs/2026-12-26-hub-route.rst` |
| Detailed routing | no violation | 0 after 48 passes (63 min, 26.8 GB on 8 threads), and 0 after the ECO route of 1,128 changed nets; the sign-off DRC deck finds nothing in its judged rules | `runs/2026-12-26-hub-route.rst` |

## Status

Figures come from the runs named, on the RTL of commit `7ab0dba` (frozen)
and the flow of the commits after it.

RTL freeze is declared at commit `7ab0dba`. The RTL and its testbench are
frozen: a later change needs a reason from a report, a review or a failing
test. The bench's test-mode run was reworked after the freeze because it did
not hold on stitched gate netlists, which gate simulation requires. The L
outline is fixed at a 284 um box with a 156.5 um notch (box area
80,656 um2), derived in section 5 of the specification from the measured
placement and the growth by the tree.

Closed: the specification and its review, the Murphi models, the full RTL
at six banks with a four-cycle bank, the testbench (eleven runs, all
passing) with mutants and coverage in CI, the three mode SDCs, placement
within 50 ps of the period at SS, scan stitching into 16 chains with a shift
simulation through every chain, the project's own sign-off scripts, and a
complete flow from RTL to a routed layout, GDS and hand-off views, with one
`make signoff` run on it (`runs/2026-12-25-signoff.rst`).

Open: everything listed in `signoff/pending`, with the figures of the
sign-off run on run F's final layout (`runs/2026-12-26-hub-route.rst`):

- The detailed route converges with no violation (48 passes, 63 min,
  26.8 GB on 8 threads), on guides from one full global route of the final
  netlist, and the sign-off DRC deck finds nothing in its judged rules.
- Three stash_data pins on the notch edge lay on the ends of VDD straps,
  one short in the sign-off LVS. The pdn stage now moves every signal pin
  clear of the supply shapes on its layer (six pins move by 0.048 to
  0.096 um); this has not yet run through the chain.
- Hold is met in every mode after one ECO round. Setup misses by 73.9 ps
  at SS in func and capture: the nets that the ECO changed were timed on
  estimates during the repair and came out slower once routed among the
  finished wires. The repair sessions had timed such nets with no wire at
  all; they now take Steiner estimates, and the ECO runs in rounds from the
  routed and extracted result of the round before (a second round, run on
  the side, is in the record).
- fab_clk misses 350 ps of insertion (367.2 ps) and 80 ps of skew
  (92.1 ps) on the routed tree, against 338.8 ps and 60.8 ps on the first
  global route; the nets that gain the delay were not traced. clu_clk meets
  both.
- The read-back of the hand-off views passes for the LEF, the GDS (no wire
  in the notch any more), the constraints and the Liberty models of func
  and capture, and fails on the Liberty models of shift (3 items each at
  SS and FF, the clock-to-output tables; `runs/2026-12-25-views.rst`).
- A `make signoff` from an empty build folder has not been run; the chain
  took 9,755 s (2 h 43 min) from the tree stage to the final layout in run F,
  plus about 2 h 15 min for the sign-off.

The flow's own timing sets the ICG test enable to 0 where a mode holds it
at 1, since the timer passes no rising edge through a gate held open that
way, and it leaves `scan_en` free so that the enable is buffered and the
shift paths get hold repair. The mode SDCs are read unchanged by sign-off.

The block is one flat level, so flat timing across a hierarchy does not
apply.

## Tools

The project needs the `signoff` command installed on the machine: it is the
project's sign-off, and only its `SIGNOFF PASS` counts as signed off. The flow
uses Yosys, OpenROAD, Verilator and Icarus Verilog, and the ASAP7 platform of
the installed OpenROAD flow scripts (`$FLOW_HOME/platforms/asap7`), used in
place. `make model` also needs the Debian package `rumur`.

## Test command

    bash .ci/run

This runs `make ci`: the sign-off checks of the design and its bench (lock,
design, bench, mutants, coverage), the flow through global placement with
its own checks,
`signoff run --early` on the placed database, and the floorplan and scan
target check.

## Build

| Target | Result |
|---|---|
| `make synth` | Synthesised netlist, `build/flow/synth.v` |
| `make place` | Floorplan, power grid, scan-flop swap and placement |
| `make cts` | Clock trunks and trees, scan restitch, shift balance, then the repair in every mode |
| `make global_route` | Global route and setup repair on its parasitics |
| `make route` | Guides from one full global route, then the detailed route to the router's last pass (8 threads, 26.8 GB at peak in run F of `runs/2026-12-26-hub-route.rst`) |
| `make eco` | Rounds of repair of func, shift and capture on parasitics extracted from the routed database, one session a mode, with the changed nets on estimates, then a detailed route of the changed nets only and timing of every mode; at most three rounds, until every mode meets setup and hold. The final stage reads its database (`FINAL_FROM=route` takes the detailed route's) |
| `make final` | Fill, final database, SPEF and GDS; the router's DRC count and timing on extracted parasitics |
| `make final_image` | Layout picture of the final database |
| `make views` | Hand-off views: GDS, LEF, Liberty of func at SS, TT and FF and of shift and capture at SS and FF, netlist, SPEF, SDC of each mode |
| `make views-check` | Each view read back by its consumer: LEF in OpenROAD, GDS in KLayout, each Liberty model in a wrapper against the flat layout |
| `make views-check-faults` | The read-back on damaged copies of the views, each of which must fail |
| `make views-doc` | Pin, clock and read-back tables of the integration notes, from the views |
| `make signoff` | The whole flow, then the views, `signoff run` in full and the own checks side by side (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make own-checks ODB=...` | The own sign-off scripts on any database |
| `make scan-sim` | Scan shift simulation through every chain |
| `make model` | Murphi protocol models (outside CI) |
| `make ci` | The checks run by CI |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `model/` | Testbench, reference model, macro models, Murphi models |
| `constraints/` | SDC for the func, shift and capture modes |
| `flow/` | Tcl flow library and stage scripts |
| `signoff/` | Sign-off configuration, locked limits, pending items |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table, run records and layout picture |
| `tests/` | OCC, scan shift, four-state reset and IR test benches, the own checks' fault harness, and the read-back of the hand-off views |
