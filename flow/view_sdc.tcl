# Hand-off constraints of one mode

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cells_dir $::env(CELLS_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source flow/$level.cfg.tcl

# Read cells, memories and partition views at every corner. The cells are
# timed with the flow platform's Liberty at the cell list's corners, as the
# flow and sign-off do.
define_corners {*}$corners
foreach corner $corners {
  set filtered [file tail [glob $cells_dir/sg13g2_stdcell_approved_${corner}_*.lib]]
  read_liberty -corner $corner $platform_dir/lib/[string map {_approved_ _} $filtered]
  foreach master $macro_masters {
    if {[string match RM_IHPSG13_* $master]} {
      read_liberty -corner $corner [glob $sram_dir/lib/${master}_${corner}_*.lib]
    } else {
      read_liberty -corner $corner $::env(PARTITION_DIR)/${master}_${corner}.lib
    }
  }
}

# read the final netlist and its wires
read_verilog $build_dir/9_final.v
link_design $top_module
foreach corner $corners {
  read_spef -corner $corner $build_dir/9_final_$corner.spef
}

# Read the constraints with the clocks propagated, so that each port budget
# refers to the register nearest the tree's mean arrival at every corner.
# The written file names that register, which leaves the chip team no need
# for the helper that the constraints source.
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(SDC)
set sdc_log [sta::redirect_string_end]
puts $sdc_log
foreach line [split $sdc_log "\n"] {
  if {[regexp {Warning|Error} $line] && ![regexp {No common period} $line]} {
    puts "ERROR constraints: $line"
    exit 1
  }
}

write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
