# ==============================================================================
# image.tcl : layout picture of a stage database
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage $::env(IMAGE_STAGE)
read_db $build_dir/$stage.odb

# Standard cells are too small to draw at this size, so cell density is shown
# as a heat map over the macros, pins and outline before routing, and the
# signal wiring after it.
set options [list \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names false} \
  -display_option {Blockages/* false} \
  -display_option {Instances/Physical/* false}]
if { $stage in {place cts} } {
  lappend options -display_option [list "Heat Maps/Placement Density" true]
}
save_image -width 800 {*}$options $report_dir/$stage.png
