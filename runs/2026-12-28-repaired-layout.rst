.. ==========================================================================
.. 2026-12-28-repaired-layout.rst - run K: layout of the repaired RTL
.. ==========================================================================

==============================================
2026-12-28 Run K: layout of the repaired RTL
==============================================

1. Run
======

Run K is the first layout of the repaired RTL (RTL-repairs record of
2026-12-28): ``make signoff SIGNOFF_ARGS=--record THREADS=6`` at commit
``c7f2db7``, started at 16:40 UTC in the build folder of the placement at
``f59021c``. Synthesis, floorplan, power grid, both placements and the tree
stage were taken from that folder, whose stamps matched the inputs of
``c7f2db7``. The run went on from the global route, with the detailed route
and the ECO on their pinned 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
   * - cts (tree), earlier start
     - 1,136
     - 4.85
   * - repair_modes, earlier start
     - 621
     - 2.84
   * - global_route
     - 1,328
     - 6.52
   * - route (8 threads)
     - 3,517
     - 26.76
   * - eco (8 threads, 3 rounds)
     - 7,695
     - 24.07
   * - final
     - 263
     - 5.95
   * - gds
     - 21
     - 1.61

The final GDS was written at 20:14 UTC, 3 h 34 min after the start.

2. Tree and global route
========================

After the tree stage and its repair in every mode, on placement parasitics,
setup read -6.7 ps at SS in func and capture (TNS -12.8 ps) and hold
+14.8 ps at FF. The stage split 147 clock gates across their flops and
23 tree nets wider than 45 um. At the end of the tree stage, at SS:

.. code-block:: text

   Clock        Sinks     Min ps    Mean ps     Max ps    Skew ps    Macros ps
   clu_clk       2706      226.3      245.1      256.0       29.7      231-233
   fab_clk      16702      269.1      301.0      321.2       52.1      285-311

The global route had no overflow. On its parasitics setup read -54.2 ps
(TNS -2.94 ns) after the first route and +0.4 ps after the stage's
repair, with hold +5.7 ps at FF, the best global route of any run so far
(run J: -13.5 ps).

3. Detailed route and ECO
=========================

The detailed route ended with no violation. On the flow's extraction at
the start of the ECO, setup read -77.3 ps at SS (TNS -2.14 ns, run J
-73.5 ps) and hold -7.3 ps at FF. The ECO ran all three rounds, each better
than the one before, and kept the third:

.. code-block:: text

   Pass    Mode     Corner  Setup WNS    Setup TNS   Hold WNS     Hold TNS  ECO cells
   before1 func     slow        -77.3      -2138.6       -2.3         -2.3          0
   before1 func     fast        148.4          0.0       -7.3        -10.9          0
   after1  capture  slow          0.3          0.0       22.7          0.0        143
   check1  func     slow        -12.4       -179.9       22.6          0.0        143
   check1  func     fast        151.9          0.0        2.8          0.0        143
   after2  capture  slow          0.1          0.0       22.6          0.0        148
   check2  func     slow        -11.9        -91.4       22.6          0.0        148
   check2  func     fast        149.4          0.0        5.1          0.0        148
   after3  capture  slow          0.1          0.0       22.6          0.0        148
   check3  func     slow         -8.3        -46.7       22.6          0.0        148
   check3  func     fast        152.8          0.0        5.1          0.0        148
   Kept round 3, worst slack -8.3 ps

Capture read the same as func at every check, and shift met setup and hold
at every pass (+215.1 ps or more at SS, +2.8 ps or more at FF). The first
round placed 27 buffers beside weak drivers (-77.3 to -59.2 ps on
estimates) and 39 later capture clocks (to -48.5 ps), and moved no launch
clock. The later rounds added no buffer and only resized and swapped
cells. The first round's route stopped once on DRT-1231 (an SE pin of a
window register) and ran to its end on the second attempt.

4. Final layout
===============

On the flow's extraction: setup -8.3 ps at SS in func and capture (TNS
-46.7 ps), hold +5.1 ps at FF, no router violation, no
antenna violation, every net routed.

.. code-block:: text

   Clock        Sinks     Min ps    Mean ps     Max ps    Skew ps    Macros ps
   clu_clk       2706      225.9      245.1      257.9       32.1      242-246
   fab_clk      16702      277.8      303.8      344.9       67.1      290-333

The final stage's path report lists 11 failing paths at SS:

.. table:: Setup misses of the final layout

   ==============================================  =====================================  ==========
   Start                                           End                                    Slack (ps)
   ==============================================  =====================================  ==========
   ``ing1_valid`` (port budget of 550 ps)          ``gen_port[1].u_ing.allowance[*]``     -8.3 to -3.5
   ``u_fifo.u_addr.u_ram`` (read data)             ``u_stash.credits[5]_reg``             -7.3
   ``gen_port[3].u_match.stage1_group_hit[0]``     ``gen_port[3].u_match.mr_bank[2]``     -2.2
   ==============================================  =====================================  ==========

The FIFO path leaves the address macro through a BUFx10 that takes
163.4 ps with its load, and reaches the credit count through the line-start
logic. The doorbell's lane pick, the worst clu_clk path at placement, no
longer misses.

The layout picture is ``repaired-layout.png`` (written by
``flow/image.tcl``).

5. Sign-off
===========

``make signoff`` started ``signoff run signoff/dryas_msf.toml --out
build/signoff/full -j 6 --record`` at 20:14 UTC. Its design check failed
at once on a thirteenth bench run, over the sign-off command's bound of
twelve, which commit ``3baa68d`` had added. That run was stopped, the
entry taken out again (commits ``5b64a5f`` and ``3ccd89e``, which change
only the bench list and its notes), and the same command was started by
hand at 20:17 UTC on the same build folder. It ended at 22:06 UTC after
6,521 s:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed
           fail final/test=test_mode: fails from seed1, seed2, seed3, ones: capture:
           no STATUS read completed in 4 fab_clk pulses
   OPEN  slack        64 of 66 items passed
           fail setup/func/SS: -0.007946 ns, ing1_valid to gen_port[1].u_ing.allowance[10]_reg/D;
           11 of 40446 endpoints miss, by 0.04348 ns in all (the same in capture)
   OPEN  clocks       18 of 21 items passed
           fail slew/func/TT: 84.53 ps (at most 60), u_ahb.u_regs.gen_window[51].mask[8]_reg/CLK;
           14 of 19408 pins over (the same in shift and capture)
   SIGNOFF FAIL dryas_msf (not signed off): 25 passed; failed: gatesim; open: slack, clocks

Every other check passed: lock, size, structure, design, equiv, bench (17
of 17), coverage (100% of lines and branches), power (127.5 mW on the
workload at SS), mutants (29 of 30, 20 of 20 control), drc, rtl,
crossings, grid, lvs, placement, macros, parasitics, electrical (no pin
over 0.32 ns of slew, worst 0.319 ns at FF), corners, ir (1.98% VDD and
1.93% VSS at SS), exceptions, constrained, sdc, routing and goals. Hold is
met in every mode and corner, +5.1 ps at worst. The run wrote its 15
figures to ``runs/signoff.csv``.

The gate-level failure is the testbench's. After the shift of the
``test_mode`` run the bench left test mode and entered it again one
``scan_clk`` edge later, raising ``test_mode`` and ``scan_en`` while
``scan_clk`` was high. The fab controller's scan select had not yet let
go, so the scan leg passed a rising edge to the domain with ``scan_en``
high. On the stitched netlist every fab flop took its chain neighbour, the
AHB slave's one-hot state register took an illegal code (000001 to
110111), and no later read completed. The RTL and the synthesized netlist
have no chains, so the same edge captured their functional inputs with
``fab_rst_n`` low and they passed. Commit ``689ecba`` makes the bench wait
three ``scan_clk`` edges. With it, ``signoff run --only bench,gatesim`` on
this layout gave bench 17 of 17 and gatesim 24 of 24, and ``--only
coverage,mutants`` gave 100% and 29 of 30 mutants (20 of 20 control).

Clock-pin slew at TT misses on the 14 flops of one clock gate,
``u_ahb.u_regs.gen_window[51].u_gate_mask.u_icg`` (ICGx5). Its 20 flops
span 16.8 by 21.1 um, under the 40 um at which the tree stage splits a
gate, but its routed leaf net carries 14.2 fF of wire on M1 to M4, with
49 vias between M2 and M3. On the flow's extraction at TT its output
slew is 40.7 ps, and 84.5 ps at the far flops.

6. Own checks
=============

``make signoff`` ran the views with their read-back and the project's own
checks on the final database beside the sign-off command. The views and
their read-back passed: every timing model within 0.71 ps of the flat
layout. The own checks passed, 8 of 8:

.. code-block:: text

   XPROP           PASS  no unknown data output while its valid is high
   OCC             PASS  RTL (0, 250, 500 ps), SS and FF: 12,960 captures each, 0 misses
   CLOCKS          PASS  fab_clk 277.8 / 303.8 / 344.9 ps, skew 67.1 ps at SS and 61.9 ps at FF
                         clu_clk 225.9 / 245.1 / 257.9 ps, skew 32.0 ps at SS and 25.9 ps at FF
   SLVT            PASS  9.80% of cells, limit 32%
   IR_FF           PASS  VDD 10.05 mV (1.31%), VSS 9.92 mV (1.29%), limit 3%
   CAPTURE_CLOCKS  PASS  fab_clk 16,687 flops and 15 macro pins through u_occ_fab,
                         clu_clk 2,703 flops and 3 macro pins through u_occ_clu
   TARGETS         PASS  utilization 53.4% (cells 19,146 um2), 19,320 scan flops in 16 chains
   SCAN            PASS  16 chains flushed, 0 mismatches

The controller netlist runs are the first on the gated scan leg. At SS and
FF no ``scan_clk`` pulse reaches either domain between the fall and the
rise of ``scan_en``, the selected domain gets exactly its one or two
pulses and the stopped domain none. The shortest phases of two-pulse
captures at a flop are 518 / 482 ps (fab_clk) and 515 / 485 ps (clu_clk)
at SS. The first capture pulse comes at most 24.1 ns after ``scan_en``
falls, and the first full shift pulse at most 33.4 ns after it rises. The
shift balance of the tree stage put 53.2 ps of delay cells on the cluster
controller's scan leg.

7. Open
=======

- Setup misses by 7.9 ps at SS in func and capture on 11 endpoints (sign-off).
  The worst are port 1's ``allowance`` registers behind ``ing1_valid`` and
  its 550 ps input budget (to -7.9 ps), and ``u_stash.credits[5]`` behind
  the FIFO address macro's read data (-7.3 ps). The ECO's later launch
  clocks moved no register, and its later rounds added no buffer.
- Clock-pin slew at TT: 14 pins of one clock gate's leaf net over 60 ps
  (84.5 ps). The tree stage's split judges a gate by the span of its flops
  only, and the route's wire on this net is not bounded. Splitting by the
  estimated wire, or a routing rule for gated leaf nets, changes the tree
  or route stage and needs a new layout.
- The gate-level bench failed on the stitched netlist in this sign-off
  (test_mode, section 5). The testbench now waits for the scan select to
  let go before it enters test mode again (commit ``689ecba``), and a
  sign-off run of the bench and the gate-level bench alone passes on this
  layout. No full sign-off has run with that testbench.
- The testbench changes the test controller's inputs 2.25 ns after a
  ``scan_clk`` rise, in the high phase, where the test procedure allows
  changes of ``scan_en`` only in the low phase. The AHB slave's state register is one-hot after
  synthesis and leaves an illegal code only through a clocked reset, which
  the fault above showed after a stray shift edge.
- ``make signoff`` ended FAILED because its sign-off command was stopped
  and started again by hand (section 5). The views and the own checks
  inside it passed.
