# Final views

set stage_input $::env(BUILD_DIR)/8_fill.odb
set ::clock_tree_built 1
source flow/common.tcl

# write the database, the DEF and the netlist without fill
write_db $build_dir/9_final.odb
write_def $build_dir/9_final.def
write_verilog -remove_cells $fill_cells $build_dir/9_final.v

# extract the final wires for the hand-off SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_corner_spefs $build_dir/9_final
