# After global placement: clock roots and port buffers beside their pins, then the scan chains stitched by location
# The clock roots and their select gates move here as well as in the trunk step, so that the resizer's repair after
# placement finds the SCAN_CLK and test_mode nets into them short and adds no buffer on the way.

set place_post_dir [file dirname [file normalize [info script]]]
source $place_post_dir/clock_roots.tcl
clock_roots_place 0
source $place_post_dir/port_buffers.tcl
source $place_post_dir/scan_stitch.tcl
