# ==============================================================================
# floorplan.tcl : outline, macro and pin settings
# ==============================================================================

# The die is a box with its northeast corner notched out for the L3 controller
set die_box         284.0
set die_notch       156.5
set core_margin     2.16
set target_util     0.53

set row_height      0.27
set site_width      0.054

# Keep-out around every macro, and the cell density allowed where the
# crossbar and read mux meet (percent) over a corner zone and channel mouths
set macro_halo      2.0
set channel_density 50.0
set corner_zone     30.0
set channel_mouth   12.0

# Gaps beside tag and FIFO macros. The FIFO macros block M1 to M4 and
# face west, so each gets a channel of 6 um of rows for its pins behind the
# next one, and the corner keeps 12 um clear for the turn between the legs:
# with 3 um and 6 um, all 331 overflow edges of the global route gathered
# over the FIFOs and the corner.
set tag_gap         3.0
set fifo_gap        10.0
set fifo_corner_gap 12.0

set tap_cell        TAPCELL_ASAP7_75t_R
set tap_distance    25

# Notch pins keep this far from the inside corner. Packed into the corner,
# their routes overflowed the global route there (235 edges, 191 on M6) and
# the repair's incremental route did not finish.
set notch_pin_clearance 8.0

# Pins on M4 along the west and notch edges, M5 along the south and notch edges
set pin_layer_hor   M4
set pin_layer_ver   M5
