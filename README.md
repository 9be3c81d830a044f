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
The RTL is frozen. The latest complete layout is run G of
`runs/2026-12-26-empty-build.rst`, built by one `make signoff` from an empty
build folder at commit `6a31cee`: a detailed route with no violation, three
ECO rounds, and both clock trees inside their insertion and skew limits.
Its final netlist does not match the RTL: the scan restitch of the tree
stage moved the functional loads of a repair buffer on two scan outputs to
another flop, and the sign-off's equivalence, gate-level simulation, RTL
comparison, power run and IR drop fail on it. The restitch is fixed in a
later commit, with the split of wide clock-tree nets, buffers beside the
output pins and an ECO that keeps its best round; none of these has run
through the whole chain.

Run H (`runs/2026-12-27-release-run.rst`) is the `make signoff
"SIGNOFF_ARGS=--record --release"` from an empty build folder at commit
`c5ab333`, which holds those changes. Its placement equals run G's; its
first global route had no overflow with fab_clk at 336.7 ps and 70.9 ps of
skew (run G: 378.7 ps and 107.5 ps); its detailed route ended with 0
violations after 24 passes; its ECO read -28.5 ps of setup after the
second of three rounds, with hold met in every mode. On the database of
that round the sign-off's equivalence with the synthesized netlist and
its gate-level bench pass, so the restitch fault of run G is gone. The
table below still gives run G until run H's final layout is judged.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, fab_clk and clu_clk | 1.0 GHz at SS | setup WNS -34.4 ps (TNS -0.46 ns) in func and capture on run G's final layout; the first of its three ECO rounds had reached -20.1 ps; -98.5 ps as routed before the ECO | `runs/2026-12-26-empty-build.rst` |
| Hold | 0 at every corner | met in every mode at SS and FF on run G's final layout (+5.4 ps at FF, flow extraction) | `runs/2026-12-26-empty-build.rst` |
| Function of the final netlist | equal to the RTL | not equal on run G: 185 registers of port 2's matcher differ, the gate-level bench fails, from the scan restitch fault above | `runs/2026-12-26-empty-build.rst` |
| Throughput at the stash port | 4.0 cycles per line | 4.000 | bench run `test=workload` |
| Latency, last ingress beat to first stash beat | 14 cycles | 13 | bench run `test=latency` |
| Burst acceptance, four ports spread across mailboxes | no stall | ready high over 48 lines | bench run `test=workload` |
| Insertion delay, port to flop | 350 ps at SS | fab_clk 344.4 ps and clu_clk 271.5 ps max on run G's final layout (own CLOCKS check) | `runs/2026-12-26-empty-build.rst` |
| Skew per domain | 80 ps | fab_clk 75.4 ps at SS and 77.6 ps at FF, clu_clk 40.2 ps at SS, on run G's final layout (own CLOCKS check) | `runs/2026-12-26-empty-build.rst` |
| Clock-pin slew | 60 ps at TT | 17 of 19,252 clock pins over, 68.5 ps worst, on run G's final layout (sign-off clocks check); port-register skew within 50 ps | `runs/2026-12-26-empty-build.rst` |
| Utilization over the L | 53% | 52.7% on run G's final layout (own TARGETS check) | `runs/2026-12-26-empty-build.rst` |
| Static IR drop per rail | 3% | at FF 1.31% VDD and 1.29% VSS on run G's final layout (own check); at SS not measured on run G, since the sign-off's power run needs the workload, which fails on its netlist; 3.05% VDD on run F with the address FIFO's straps at 5.4 um (now 2.7 um) | `runs/2026-12-26-empty-build.rst` |
| SLVT share | 32% of cells | 8.61% of cells on run G's final layout | `runs/2026-12-26-empty-build.rst` |
| Cells | about 50,000 | 126,708 synthesized, 146,429 with taps after the tree and its repair (run G) | `runs/2026-12-26-empty-build.rst` |
| Coverage, lines and branches | 90% | 100% and 100% (sign-off coverage check passes on run G) | `runs/2026-12-26-empty-build.rst` |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20; the survivor changes only the free delivery order of a bank | `runs/2026-12-25-signoff.rst` |
| Global route overflow | 0 | 0 on run G's first global route | `runs/2026-12-26-empty-build.rst` |
| Detailed routing | no violation | 0 after 56 passes (3,558 s, 27.1 GB on 8 threads), and 0 after each of the three ECO routes | `runs/2026-12-26-empty-build.rst` |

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
`make signoff` from an empty build folder at commit `6a31cee` (run G,
`runs/2026-12-26-empty-build.rst`). It reached the final layout in
17,431 s (4 h 51 min), and the sign-off took 7,399 s more (24,890 s in
all, 27.1 GB at peak): SIGNOFF FAIL, 18 checks passed; failed: gatesim, equiv, rtl, power
(the netlist), routing and lvs (their stale pending rows only, removed);
open: ir, slack, clocks, electrical. All eight own checks pass.

- The final netlist of run G does not match the RTL. The scan restitch of
  the tree stage moved a repair buffer that fed a scan output and
  functional logic to the chain's new last flop, so port 2's matcher read
  another flop for bit 1 of its address. The restitch now moves a buffer
  only when it feeds nothing but the scan output; the change has run
  through the tree stage only.
- Setup misses by 34.4 ps at SS in func and capture after three ECO
  rounds; the first round had reached -20.1 ps, and the rounds without
  buffering made the worst path slower. The ECO now keeps its best round.
  Hold is met in every mode.
- Both clock trees meet 350 ps and 80 ps at SS and FF on the routed
  layout (fab_clk 344.4 ps and 75.4 ps at SS). The split of wide tree
  nets, made after run G, took fab_clk from 378.7 ps and 107.5 ps to
  339.2 ps and 73.2 ps on the first global route of a side run.
- Setup -34.4 ps and the unbuffered `scan_out[3]` stand in the sign-off's
  slack and electrical checks; the four slew pins of run F are gone. 17
  clock pins exceed 60 ps of slew at TT. Routing, LVS and DRC are clean
  (the pins on the notch edge are clear of the straps).
- The IR drop at SS was not measured on run G, since the sign-off's power
  run needs the workload to pass on the netlist; at FF it reads 1.31%.
- `make signoff` from an empty build folder takes about 6 h 55 min, more
  than a working session allows with its recording; `signoff run
  --release` has not been run.
- The read-back of the hand-off views fails on the shift models
  (`scan_out[0]`, [7], [15]) and the func models (`ahb_hreadyout`), whose
  port drivers sit far from their pins; the tree stage now puts them at
  the pins (not yet run through the chain).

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
| `make cts` | Clock trunks and trees with wide tree nets split, scan restitch, output port buffers at their pins, shift balance, then the repair in every mode |
| `make global_route` | Global route and setup repair on its parasitics |
| `make route` | Guides from one full global route, then the detailed route to the router's last pass (8 threads, 27.1 GB at peak in run G of `runs/2026-12-26-empty-build.rst`) |
| `make eco` | Rounds of repair of func, shift and capture on parasitics extracted from the routed database, one session a mode, with the changed nets on estimates, then a detailed route of the changed nets only and timing of every mode; at most three rounds, until every mode meets setup and hold or a round does not improve on the best, whose database the stage keeps. The final stage reads its database (`FINAL_FROM=route` takes the detailed route's) |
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
