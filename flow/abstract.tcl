# Partition abstract and timing view

# The view takes the partition's clock insertion delay from its database, so
# read the database after the tree (ABSTRACT_SOURCE). Its port budgets then
# follow the tree's mean arrival, which needs the parasitics first.
set stage_input $::env(BUILD_DIR)/$::env(ABSTRACT_SOURCE).odb
regexp {^(\d+)_} $::env(ABSTRACT_SOURCE) -> stage_number
if {$stage_number >= 5} {
  set ::clock_tree_built 1
}
# The constraints leave out their driving cells for the view (see there).
set ::timing_view 1
source flow/common.tcl
set corner [lindex $corners 0]

# take parasitics from the final extraction at this corner once routed,
# else from placement
if {$stage_number >= 9} {
  read_spef $build_dir/$::env(ABSTRACT_SOURCE)_$corner.spef
} else {
  estimate_parasitics -placement
}
if {$stage_number >= 5} {
  read_constraints
}

# The top drives the clock ports through its own tree: count no source
# latency in the view. Every arc of the view is taken at one input slew, and
# the top drives each clock pin from a buffer of its own beside the pin, so
# the view takes the clock ports at view_clock_transition, a little above
# that buffer's slew, which keeps the view's input hold on the safe side.
# Data inputs stay sharp: a slower data edge only adds delay inside.
set_clock_latency -source 0 [all_clocks]
set_input_transition $view_clock_transition [get_ports {clk ring_clk}]

# Record the mean register latency of each clock at this corner. The top's
# tree hangs the partition's clock pins this far ahead of its own registers.
if {$stage_number >= 5} {
  set latency_file [open $build_dir/${top_module}_${corner}.latency w]
  foreach clock {clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    puts $latency_file [format "%s %.4f" $clock [expr {[dict get $means $corner] * 1e9}]]
  }
  close $latency_file
}

# write one corner's view, and the outline and pins once
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $build_dir/${top_module}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$top_module.lef
}

# Open the pin strip on the pin layer. The whole-area obstruction covers the
# north-edge pins, which would leave the top's router no access to them.
if {$corner eq "slow"} {
  set die_top [expr {[[[ord::get_db_block] getDieArea] yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set lef_file [open $build_dir/$top_module.lef]
  set lef [read $lef_file]
  close $lef_file
  set obs_start [string first "  OBS" $lef]
  set pattern "(LAYER $pin_layer ;\\s+RECT\\s+\\S+\\s+\\S+\\s+\\S+\\s+)(\\S+)"
  set obs [string range $lef $obs_start end]
  if {![regexp $pattern $obs -> head top]} {
    utl::error FLW 50 "no $pin_layer obstruction in the abstract"
  }
  regsub $pattern $obs "\\1[format %.3f [expr {$die_top - 1.0}]]" obs
  set lef_file [open $build_dir/$top_module.lef w]
  puts -nonewline $lef_file "[string range $lef 0 [expr {$obs_start - 1}]]$obs"
  close $lef_file
}
