# Flow setup for every stage

# locate kit, project and level
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cells_dir $::env(CELLS_DIR)
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)
source flow/$level.cfg.tcl
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}

# capacitance scale of the extracted wires at each corner
set extraction_cap_scale {slow 1.12 typ 1 fast 0.88}

# name the Liberty file of one corner, failing if it is missing
proc corner_liberty {pattern} {
  set files [lsort [glob -nocomplain $pattern]]
  if {[llength $files] != 1} {
    utl::error FLW 1 "expected one Liberty file for $pattern, found [llength $files]"
  }
  return [lindex $files 0]
}

# Time the cells with the flow platform's Liberty, as sign-off does, at the
# corners that the cell list was filtered for. The kit's copy that the cell
# list filters is a later revision with wider pin capacitance ranges. Timed
# with it, route-4's final top read its worst setup path at +0.077 ns, where
# sign-off read +0.274 ns.
define_corners {*}$corners
foreach corner $corners {
  set filtered [corner_liberty $cells_dir/sg13g2_stdcell_approved_${corner}_*.lib]
  set cell_liberty $platform_dir/lib/[string map {_approved_ _} [file tail $filtered]]
  read_liberty -corner $corner [corner_liberty $cell_liberty]
  foreach master $macro_masters {
    if {[string match RM_IHPSG13_* $master]} {
      read_liberty -corner $corner [corner_liberty $sram_dir/lib/${master}_${corner}_*.lib]
    } else {
      read_liberty -corner $corner [corner_liberty $::env(PARTITION_DIR)/${master}_${corner}.lib]
    }
  }
}

# read technology, cells and macros, then the design
if {[file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach master $macro_masters {
    if {[string match RM_IHPSG13_* $master]} {
      # the flow's copy, whose gate areas carry the memory's own antenna ratio
      read_lef $cells_dir/$master.lef
    } else {
      read_lef $::env(PARTITION_DIR)/$master.lef
    }
  }
  read_verilog $stage_input
  link_design $top_module
}

# restrict cell choices to the approved list
set dont_use {}
set dont_use_file [open $cells_dir/dont_use.txt]
foreach line [split [read $dont_use_file] "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match "#*" $name]} {
    lappend dont_use $name
  }
}
close $dont_use_file
if {[llength $dont_use] == 0} {
  utl::error FLW 2 "empty dont_use list in $cells_dir/dont_use.txt"
}
# The platform's Liberty holds every removed cell, so each must be found.
foreach name $dont_use {
  if {[get_lib_cells -quiet */$name] eq ""} {
    utl::error FLW 4 "$name of $cells_dir/dont_use.txt is in no Liberty read"
  }
}
set_dont_use [get_lib_cells [lmap name $dont_use {string cat */ $name}]]

# set parasitics, and routing layers once tracks exist
source $platform_dir/setRC.tcl

# Estimate clock nets with Metal4's values. With the platform's clock wire
# values the partition's tree read 1.58 ns of insertion before routing and
# 0.93 ns once extracted, and the memory clock lead shrank with it.
set_wire_rc -clock -layer Metal4

# Where the level routes its clock on a layer pair of its own (the top),
# estimate clock wires with that pair's extracted values, horizontal and
# vertical apart, and with each corner's capacitance scale as extracted.
if {[info exists clock_routing_layers]} {
  lassign $clock_wire_rc h_resistance h_capacitance v_resistance v_capacitance
  foreach corner $corners {
    set scale [dict get $extraction_cap_scale $corner]
    set_wire_rc -clock -corner $corner -h_resistance $h_resistance -v_resistance $v_resistance \
      -h_capacitance [expr {$h_capacitance * $scale}] -v_capacitance [expr {$v_capacitance * $scale}]
  }
}

# set the routing layers of signals and clocks
proc set_level_routing_layers {} {
  global min_routing_layer max_routing_layer clock_routing_layers
  if {[info exists clock_routing_layers]} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
  } else {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
  }
}
if {[file extension $stage_input] eq ".odb"} {
  set_level_routing_layers
}

# Read the constraints while capturing the log, and stop on any object that
# matches nothing, because STA only warns and carries on. Then free the scan
# enable and test mode, which the functional constraints hold at 0, so that
# repair buffers their nets and times the shift paths too. Once the tree is
# built the port budgets follow its mean arrival, so the stage that builds it
# reads the constraints again.
proc read_constraints {} {
  set sdc_log ""
  tee -variable sdc_log [list read_sdc $::env(SDC)]
  set sdc_misses [regexp -all -line -inline {^.*(?:not found|matches no|no valid).*$} $sdc_log]
  if {[llength $sdc_misses] > 0} {
    puts [join $sdc_misses "\n"]
    utl::error FLW 3 "constraints in $::env(SDC) match nothing ([llength $sdc_misses] warnings)"
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
}
# at_mean_arrival picks its reference register by the clock arrivals that STA
# has when the constraints are read. Read over bare pins, the top's routed
# reference register arrived 82 ps before the mean with the wires at slow and
# 22 ps at fast (run route-3, 7_route), so the ECO read the residual inputs'
# setup 80 ps better than sign-off: +0.053 ns against -0.027 ns. A stage
# after the tree that sets parasitics first (::parasitics_first) therefore
# reads the constraints after them where the level's configuration asks it
# (constraints_after_parasitics), by calling constraints_after_parasitics.
set defer_constraints [expr {[info exists ::parasitics_first] && $::parasitics_first \
  && $constraints_after_parasitics}]
proc constraints_after_parasitics {} {
  if {$::defer_constraints} {
    read_constraints
  }
}
if {!$defer_constraints} {
  read_constraints
}

# Write the extracted parasitics, nominal and for each corner. The kit's
# extraction rules are nominal only, so each corner's copy has its
# capacitance scaled as sign-off does: 1.12 at slow, 0.88 at fast.
proc write_corner_spefs {base} {
  write_spef $base.spef
  set handle [open $base.spef]
  set nominal [read $handle]
  close $handle
  foreach {corner scale} $::extraction_cap_scale {
    if {[regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled] != 1} {
      utl::error FLW 80 "no *C_UNIT 1 PF line in $base.spef"
    }
    set handle [open ${base}_$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
  }
}
