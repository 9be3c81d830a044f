# ==============================================================================
# pdn.tcl : power grid settings
# ==============================================================================

set rail_width      0.018
set rail_pitch      0.54
set m5_width        0.12
set m5_spacing      0.072
set m5_pitch        5.4
set m6_width        0.288
set m6_spacing      0.096
set m6_pitch        5.4
set m7_width        0.544
set m7_spacing      0.48
set m7_pitch        10.8
set m7_offset       2.0
set m67_cut_pitch   {0.34 0.08}
set macro_m5_pitch  2.4
# M6 strap pitch of the small macros' own grids, by master. The tags keep
# 1.6 um. Over the FIFO macros M6 is the only horizontal layer left, and
# straps at 1.6 um took 42% of its tracks across the FIFO column, where the
# first global route of the clock-insertion trees overflowed and a clock
# trunk net took 274 um of route for 94 um between its pins. The FIFOs take
# the core's pitch, except the address FIFO, where the sign-off read the
# block's worst static drop at that pitch in run F (3.05% of VDD and 3.02%
# of VSS at SS, against 3%; hub-route record of 2026-12-26). It takes half
# the core's pitch, one extra pair between two of the core's.
set small_macro_m6_pitch {
  fakeram7_64x28    1.6
  fakeregfile_64x64 5.4
  fakeregfile_32x46 2.7
}
set pdn_halo        0.5

# IR drop estimate: supply per corner, the toggle rate used when no workload
# SAIF is given, and the fixed power of each macro in mW
set corner_supply   {slow 0.63 fast 0.77}
set ir_activity     0.2
set macro_power_mw  {fakeram_256x128 4.0 fakeram7_64x28 1.0 fakeregfile_64x64 2.0 fakeregfile_32x46 2.0}
