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

The block is not signed off. The table gives each target of the block
owner's requirements against the latest measurement and the run that made
it. The layout figures come from run H of `runs/2026-12-27-release-run.rst`:
one `make signoff` from an empty build folder at commit `c5ab333`, on the
frozen RTL and outline, which reached the final GDS in 21,737 s (6 h 2 min).
Its sign-off command stopped at once, since `--record` and `--release`
cannot be given in one run; on the same build folder, at commit `7e664e1`
with the same flow, constraints and RTL, `make signoff
SIGNOFF_ARGS=--record` then ran the sign-off to its verdict in 2 h 42 min
(section 6.4): SIGNOFF FAIL, with setup, clock-pin slew and slew at FF
open and IR failing only through a pending row that it no longer needed.

The RTL was repaired after run J (`runs/2026-12-28-rtl-repairs.rst`,
commits `8c7858b` to `f59021c`): doorbells are loaded in the handshake
cycle and mailboxes passed over take turns, `scan_en` closes each clock
controller's scan leg so that no `scan_clk` edge reaches a domain in
capture, and each reset synchronizer takes the assertion on a clock edge.
No layout of the repaired RTL has been routed, so every layout figure below
is of the RTL before the repairs, and the RTL figures (bench, coverage,
mutants, cells) are of the repaired RTL.

Run J of `runs/2026-12-28-weak-drivers.rst` is the latest layout: the flow
of commit `0a99ff0` from run I's clock trees, with buffers beside weak
drivers of long nets and later capture clocks in each ECO round. Its final
layout reads -2.8 ps of setup on the flow's extraction and passes every
own check; no `make signoff` has run on it. A sign-off run on its first
ECO round (a side run with a copied configuration) failed only setup
(-17.6 ps, equal to the flow's check), clock-pin slew (2 pins) and the
record of the copied name. Where the table names run J, its figures
replace run H's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, fab_clk and clu_clk | 1.0 GHz at SS | setup WNS -2.8 ps at SS in func and capture, 8 endpoints, TNS -9.0 ps, on the flow's extraction of run J's final layout (no sign-off); -17.6 ps in the sign-off of run J's first ECO round; +0.1 ps in every mode after a fourth ECO round with an earlier launch clock (side trial), where the sign-off's slack check passes (+0.07 ps setup, +5.1 ps hold); run H's sign-off -23.2 ps | `runs/2026-12-28-weak-drivers.rst`, `runs/2026-12-27-release-run.rst` |
| Hold | 0 at every corner | met in every mode at SS, TT and FF, +3.7 ps at worst (sign-off of run J's first ECO round); +5.1 ps at FF on run J's final layout (flow's extraction) | `runs/2026-12-28-weak-drivers.rst` |
| Function of the final netlist | equal to the RTL | equal: on run H's final netlist the sign-off's equivalence with the synthesized netlist, its gate-level bench (44 runs) and its comparison with the RTL pass in all their own items (each failed only through run G's pending row, since removed) | `runs/2026-12-27-release-run.rst` |
| Throughput at the stash port | 4.0 cycles per line | 4.000 | bench run `test=workload` |
| Latency, last ingress beat to first stash beat | 14 cycles | 13 | bench run `test=latency` |
| Burst acceptance, four ports spread across mailboxes | no stall | ready high over 48 lines, port p's line k in the bank of mailbox 4k + p at one offset | bench run `test=workload` |
| Insertion delay, port to flop | 350 ps at SS | fab_clk 342.1 ps and clu_clk 268.3 ps max on run J's final layout (own CLOCKS check) | `runs/2026-12-28-weak-drivers.rst` |
| Skew per domain | 80 ps | fab_clk 78.2 ps at SS and 68.2 ps at FF, clu_clk 37.7 ps at SS and 23.8 ps at FF, on run J's final layout (own CLOCKS check) | `runs/2026-12-28-weak-drivers.rst` |
| Clock-pin slew | 60 ps at TT | 2 of 19,252 clock pins over, worst 64.6 ps (sign-off clocks check of run J's first ECO round); run H: 44 pins, 76.4 ps | `runs/2026-12-28-weak-drivers.rst` |
| Signal slew | 0.32 ns at FF | none over (sign-off electrical check of run J's first ECO round); run H: 9 pins, worst 0.330 ns | `runs/2026-12-28-weak-drivers.rst` |
| Power on the workload | none set | 126.4 mW at SS (sign-off power check on run H's final layout) | `runs/2026-12-27-release-run.rst` |
| Utilization over the L | 53% | 52.8% on run J's final layout (own TARGETS check) | `runs/2026-12-28-weak-drivers.rst` |
| Static IR drop per rail | 3% | at SS 1.97% VDD and 1.93% VSS (sign-off ir check of run J's first ECO round), at FF 1.31% VDD and 1.29% VSS on run J's final layout (own IR_FF check) | `runs/2026-12-28-weak-drivers.rst` |
| SLVT share | 32% of cells | 8.74% of cells on run J's final layout (own SLVT check) | `runs/2026-12-28-weak-drivers.rst` |
| Cells | about 50,000 | 128,525 synthesized from the repaired RTL; run H (RTL before the repairs): 126,708 synthesized, 146,204 with taps after the tree and its repair | `runs/2026-12-28-rtl-repairs.rst`, `runs/2026-12-27-release-run.rst` |
| Coverage, lines and branches | 90% | 100% and 100% on the repaired RTL (sign-off coverage check) | `runs/2026-12-28-rtl-repairs.rst` |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 on the repaired RTL (sign-off mutants check passes); the survivor changes only the free delivery order of a bank | `runs/2026-12-28-rtl-repairs.rst` |
| Global route overflow | 0 | 0 on run H's first global route | `runs/2026-12-27-release-run.rst` |
| Detailed routing | no violation | 0 after 24 passes (4,811 s, 26.8 GB on 8 threads), and 0 after each of the three ECO routes; sign-off DRC passes | `runs/2026-12-27-release-run.rst` |
| Hand-off views | read back by their consumers | LEF, GDS, constraints and all seven timing models pass, worst arc 0.81 ps from the flat layout (run H) | `runs/2026-12-27-release-run.rst` |

## Release

Release 1.0 is commit `eb101b5`, and the block is not signed off in it.
Its layout is run H's (`runs/2026-12-27-release-run.rst`), built by `make
signoff` from an empty build folder at `c5ab333`, whose flow, constraints
and RTL the release commit keeps unchanged; the release commit adds the
record of run H's sign-off (`runs/signoff.csv`) and the pending rows. `signoff
run --release` on that layout at the release commit gave `SIGNOFF FAIL
dryas_msf (not signed off): 26 passed; failed: slack, clocks, electrical`
(section 6.5 of the record), each figure equal to the record. The three
open items are those of `signoff/pending`:

- setup -23.2 ps at SS in func and capture on 29 endpoints;
- clock-pin slew over 60 ps at TT on 44 of 19,252 pins, worst 76.4 ps;
- slew over 0.32 ns at FF on 9 pins, worst 0.330 ns.

`make views` writes the hand-off views from the final database: GDS with
the macros merged, LEF with the L outline, Liberty of func at SS, TT and FF
and of shift and capture at SS and FF, the netlist, SPEF and the SDC of
each mode (see `doc/integration.rst`). The commits after the release change
the flow for the next build (a split of resistive nets, later capture
clocks, buffers beside weak drivers and earlier launch clocks in the ECO
stage; later clocks for the port capture registers and clock gates split
above a 40 um span at the tree stage); a build at those commits is not
release 1.0.

## Status

Figures come from the runs named, on the RTL of commit `7ab0dba` (frozen)
and the flow of the commits after it.

RTL freeze is declared at commit `7ab0dba`. The RTL and its testbench are
frozen: a later change needs a reason from a report, a review or a failing
test. Three repairs came after the freeze, each with a test that fails on
the RTL before it (doorbell, clock controllers, reset synchronizers; record
of 2026-12-28). The bench's test-mode run was reworked after the freeze because it did
not hold on stitched gate netlists, which gate simulation requires. The L
outline is fixed at a 284 um box with a 156.5 um notch (box area
80,656 um2), derived in section 5 of the specification from the measured
placement and the growth by the tree.

Closed: the specification and its review, the Murphi models, the full RTL
at six banks with a four-cycle bank, the testbench (twelve runs, all
passing) with mutants and coverage in CI, the three mode SDCs, scan
stitching into 16 chains with a shift simulation through every chain, the
project's own sign-off scripts, and a complete flow from RTL to a routed
layout, GDS and hand-off views whose read-back passes, run from an empty
build folder by one `make signoff` to the final GDS, views and own checks
(run H).

Open: everything listed in `signoff/pending`, with the figures of run J
(`runs/2026-12-28-weak-drivers.rst`).

- Setup: run J's final layout misses by 2.8 ps at SS in func and capture
  on the flow's extraction (8 endpoints, TNS -9.0 ps), all launched by one
  register, `gen_port[1].u_ing.head_line[1]_reg`, on a late leaf of
  fab_clk. The sign-off of its first ECO round read -17.6 ps, equal to the
  flow's check. A fourth ECO round that moved that register's clock pin to
  an earlier leaf 7 um away met setup and hold in every mode (+0.1 ps,
  +5.1 ps) in a side trial, and the sign-off's slack check passed on that
  layout (+0.07 ps); the step is in the ECO stage from the commit
  that records it, and no layout has been built by `make` with it. Run J's
  gain came from buffers beside weak drivers of long nets (an OAI21x1
  drove 112 um) and later capture clocks in each ECO round.
- Clock-pin slew at TT is over 60 ps on 2 of 19,252 pins (64.6 ps worst)
  in the sign-off of run J's first ECO round; the split of clock gates
  above 40 um took the other 42 of run H.
- Slew at FF passes in that sign-off, and hold is met in every mode and
  corner (+3.7 ps). Static IR drop is 1.97% at SS and 1.31% at FF, and
  both clock trees meet 350 ps and 80 ps at SS and FF, fab_clk's skew with
  1.8 ps to spare (78.2 ps), since the later allowance registers set its
  latest arrival.
- `make signoff` from an empty build folder took 6 h 2 min to the final
  GDS (run H) and the sign-off 1 h 53 min to 2 h 42 min more; run J's ECO
  stage alone took 2 h 27 min. The whole chain is still more than one
  working session.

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
`signoff run --early` on the placed database, the floorplan and scan
target check, the clock controller bench on the RTL, the doorbell unit bench
and the structural check that no asynchronously asserted reset reaches a
flop that keeps its value through the reset.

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
| `make signoff` | The whole flow, then the views, `signoff run` in full and the own checks side by side (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; `SIGNOFF_ARGS=--release` applies the release bars and needs a recorded run before it, since the two cannot be given together) |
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
| `tests/` | OCC, doorbell, scan shift, four-state reset and IR test benches, the reset cone check, the own checks' fault harness, and the read-back of the hand-off views |
