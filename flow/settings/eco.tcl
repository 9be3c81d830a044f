# ==============================================================================
# eco.tcl : repair on the routed database
# ==============================================================================

# Setup is repaired to the sign-off's slack of zero. Hold keeps a margin for
# the difference between the flow's extraction and the sign-off's, which read
# within a few picoseconds of each other on hold paths.
set eco_setup_margin     0.0
set eco_hold_margin      5.0
set eco_hold_buffer_pct  10
set eco_repair_tns_pct   100
set eco_iterations       1500

# Routes of the changed nets, each after the one before stopped on a pin
# without access. Run E's ECO stopped twice on DRT-1231 and its third
# route ran to its end.
set eco_route_attempts   5

# Rounds of repair, route and extraction, each from the result of the one
# before, until every mode meets setup and hold
set eco_rounds           3

# Nets over the slew limit after repair_design give their farther loads to a
# new buffer (eco_slew.tcl), for at most this many rounds a repair
set eco_slew_cell        BUFx6f_ASAP7_75t_L
set eco_slew_rounds      3

# Slew target of the repair sessions (ps), below Liberty's limit of 320 ps
# at every corner. The nets that a repair changes are routed again after
# it, on estimates until then, and the route can take a longer way: each
# check of the routed result counts the pins over Liberty's limit itself.
set eco_slew_target      290.0

# Later capture clocks (eco_skew.tcl): a register that misses setup at SS
# takes a buffer ahead of its clock pin, shared by the failing registers of
# its leaf net, within the latest arrival of its domain, its launch slack
# and its hold slack, each less the margin (ps). One buffer gave 21 to
# 27 ps on run I's routed tree, so a register with less room than
# min_room is left alone; a chain within eco_skew_close of its target stops.
set eco_skew_cell      BUFx8_ASAP7_75t_SL
set eco_skew_margin    5.0
set eco_skew_min_room  27.0
set eco_skew_stages    3
set eco_skew_close     12.0

# Buffers beside weak drivers (eco_drive.tcl): a net on a path that misses
# setup at SS, driven by a cell of drive strength eco_drive_max_strength or
# less, whose farthest load lies eco_drive_min_length um or more away, takes
# a buffer beside its driver, read from the worst eco_drive_endpoints
# failing endpoints. Run I's worst path crossed 112 um from an OAI21x1.
set eco_drive_cell          BUFx6f_ASAP7_75t_SL
set eco_drive_max_strength  2
set eco_drive_min_length    50.0
set eco_drive_endpoints     1000

# Earlier launch clocks (eco_launch.tcl): a register that launches a path
# missing setup at SS moves its clock pin to a leaf net within
# eco_launch_distance um (its driver) that arrives earlier, from the same
# source, keeping its input setup slack and output hold slack the margin
# (ps) above the gain; a gain under eco_launch_min_gain is not taken.
set eco_launch_margin    5.0
set eco_launch_distance  15.0
set eco_launch_min_gain  3.0
