# Block timing view, one corner

set stage_input $::env(BUILD_DIR)/9_final.odb
set ::clock_tree_built 1
set ::parasitics_first 1
set ::timing_view 1
source flow/common.tcl
set corner [lindex $corners 0]

# Take the extracted parasitics, then the constraints, which leave out their
# driving cells for the view, since write_timing_model counts a port's
# driving cell into every arc.
read_spef $build_dir/9_final_$corner.spef
constraints_after_parasitics

# The chip drives the clock ports through its own tree, so count no source
# latency in the view.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $::env(VIEWS_DIR)/${top_module}_$corner.lib
