# Fill

set stage_input $::env(BUILD_DIR)/[expr {[info exists ::env(FILL_SOURCE)] ? $::env(FILL_SOURCE) : "7_eco"}].odb
set ::clock_tree_built 1
source flow/common.tcl

# Fill with plain fill cells. Decap cells break M1.b on this kit.
filler_placement $fill_cells
check_placement -verbose
global_connect
report_design_area

write_db $build_dir/8_fill.odb
