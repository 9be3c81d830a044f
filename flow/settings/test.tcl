# ==============================================================================
# test.tcl : scan order, shift balance and test-mode repair
# ==============================================================================

# Window of clock arrival (ps). Clusters whose arrival trails the latest
# unvisited one by less than this are taken nearest first, which shortens
# the chain wire. A window of 10 ps left hops at -3 ps at FF.
set scan_arrival_window   4.0

# Longest hop taken inside the window (um), and the widest window taken to
# find a cluster within that reach (ps)
set scan_hop_reach        40.0
set scan_arrival_stretch  16.0

# Delay cells on the cluster controller's scan leg, and the share of the
# measured gap in mean arrival that they may leave uncovered
set balance_cells         {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set balance_tolerance     0.15

# Largest scan leg delay that the clock controller simulation covers (ps)
set balance_limit         500.0

# Modes repaired after the tree, each with its constraints
set repair_modes          {func shift capture}
set repair_mode_sdc       {func func.sdc shift shift.sdc capture capture.sdc}

# Setup passes of the mode repair stay short. Func and capture share their
# clocks and nearly all their paths, and the tree's own repair has already
# worked on func for its full count, so a short pass finds the paths that
# only a test mode has.
set mode_setup_iterations 100

# Delay cells for the endpoints that the hold repair leaves, at most this
# many cells on each of at most this many endpoints
set mend_cell             HB4xp67_ASAP7_75t_R
set mend_cells_max        6
set mend_endpoints        100

# Buffer between an input port that buffer_ports left (scan inputs, inputs
# under case analysis) and its loads, and between a scan output and its
# flop. An output port's driver sits within the reach (um) of its pin.
set input_port_buffer     BUFx2_ASAP7_75t_R
set output_port_reach     10.0
