# Extract the routed database

set stage_input $::env(BUILD_DIR)/$::env(EXTRACT_SOURCE).odb
set ::clock_tree_built 1
source flow/common.tcl

# Extraction drops the router's patches, so this session writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_corner_spefs $build_dir/$::env(EXTRACT_SOURCE)
