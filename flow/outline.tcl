# Partition and strip outline

# The partition's outline and the top's strip depend on each other through
# the 2:1 die, so both come from this one step and both floorplans read it.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out_dir $::env(OUTLINE_DIR)
file mkdir $out_dir
set site_width 0.48
set row_height 3.78

# take each level's settings into its own namespace
namespace eval chan {source flow/olc_chan.cfg.tcl}
namespace eval top {source flow/olc_top.cfg.tcl}

# read cell and memory outlines
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$chan::lag_memory.lef
read_lef $sram_dir/lef/$top::history_memory.lef
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# area of one LEF master in um2
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 60 "no LEF master $name"
  }
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# round a length up to a whole number of sites or rows
proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# print a line and keep it for the floorplan reports
set derivation {}
proc note {text} {
  lappend ::derivation $text
  puts $text
}

# Measure one synthesized netlist: cell and memory area, plain flops and tied
# pins. The partition stands in the top's netlist as a black box and is
# skipped. Each tie cell will drive up to tie_fanout pins.
proc measure {netlist scan_cell tie_fanout skip} {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  set result [dict create std_area 0.0 macro_area 0.0 flops 0 scan_extra 0.0 \
    tie_cells 0 tied_pins 0 tie_extra 0.0 cells 0]
  set scan_area [master_area $scan_cell]
  foreach {line master} [regexp -all -inline -line {^\s*([A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\($} $text] {
    if {$master in [concat module $skip]} {
      continue
    }
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master eq "NULL"} {
      utl::error FLW 61 "$netlist instantiates $master, which has no LEF"
    }
    set area [master_area $master]
    if {[$db_master isBlock]} {
      dict set result macro_area [expr {[dict get $result macro_area] + $area}]
      continue
    }
    dict incr result cells
    dict set result std_area [expr {[dict get $result std_area] + $area}]
    if {[string match sg13g2_dfrbp* $master]} {
      dict incr result flops
      dict set result scan_extra [expr {[dict get $result scan_extra] + $scan_area - $area}]
    }
  }

  # count the pins on each tie cell's net, less its declaration and driver
  foreach {match master net} [regexp -all -inline {(sg13g2_tie(?:hi|lo))\s+\S+\s*\(\s*\.L_(?:HI|LO)\(\s*([^\s)]+)\s*\)} $text] {
    set pattern "(?:^|\[^\\w\$\\\\\])[regsub -all {\W} $net {\\&}](?!\[\\w\$\])"
    set pins [expr {[regexp -all $pattern $text] - 2}]
    set shared [expr {($pins + $tie_fanout - 1) / $tie_fanout}]
    dict incr result tie_cells
    dict incr result tied_pins $pins
    dict set result tie_extra [expr {[dict get $result tie_extra] + ($shared - 1) * [master_area $master]}]
  }
  return $result
}

# list the area estimate of one level
proc estimate {label numbers growth tie_fanout} {
  dict with numbers {}
  set scanned [expr {$std_area + $scan_extra + $tie_extra}]
  set total [expr {$scanned * (1.0 + $growth)}]
  note $label
  note [format "  %-36s %10.0f um2" "synthesized cells ($cells)" $std_area]
  note [format "  %-36s %+10.0f um2" "scan flops ($flops)" $scan_extra]
  note [format "  %-36s %+10.0f um2" "tie cells, $tied_pins pins at $tie_fanout a cell" $tie_extra]
  note [format "  %-36s %+10.0f um2" "tree and repair ([expr {round(100 * $growth)}]%)" [expr {$total - $scanned}]]
  note [format "  %-36s %10.0f um2" "cells after repair" $total]
  note [format "  %-36s %10.0f um2" "memories" $macro_area]
  return $total
}

set chan_numbers [measure $::env(CHAN_NETLIST) $chan::scan_cell $chan::tie_fanout {}]
set top_numbers [measure $::env(TOP_NETLIST) $top::scan_cell $top::tie_fanout olc_chan]
set chan_cells [estimate "partition $::env(CHAN_NETLIST)" $chan_numbers $chan::growth_allowance $chan::tie_fanout]
set top_cells [estimate "top, own logic $::env(TOP_NETLIST)" $top_numbers $top::growth_allowance $top::tie_fanout]

# partition core at its target utilization
set chan_macro_area [dict get $chan_numbers macro_area]
set core_area [expr {($chan_cells + $chan_macro_area) / $chan::target_utilization}]
note [format "%-38s %10.0f um2" "partition core at [expr {round(100 * $chan::target_utilization)}]%" $core_area]

# Strip rows run the width of the top's core, from the partitions' halo up
# to the core's north edge, less the history memories and their halos.
set channel $chan::top_channel
set margin $chan::top_margin
set halo $top::macro_halo
set core_x [expr {floor($margin / $site_width) * $site_width}]
set core_y [expr {floor($margin / $row_height) * $row_height}]
set history [$db findMaster $top::history_memory]
set history_width [expr {[$history getWidth] / double($dbu)}]
set history_height [expr {[$history getHeight] / double($dbu)}]
set history_blocked [expr {4 * ($history_width + 2 * $halo) * ($history_height + $halo)}]
set strip_rows_needed [expr {$top_cells / $top::strip_utilization}]
note [format "%-38s %10.0f um2" "strip rows at [expr {round(100 * $top::strip_utilization)}]%" $strip_rows_needed]
note [format "%-38s %10.0f um2" "history memories and halos" $history_blocked]

# row area of the strip for a partition width w and strip height s
proc strip_rows {w s} {
  global channel margin halo core_x core_y history_blocked
  set row_width [expr {4 * $w + 3 * $channel + 2 * $margin - 2 * $core_x}]
  return [expr {$row_width * ($s + $margin - $core_y - $halo) - $history_blocked}]
}

# For a 2:1 die, 4w + 3c + 2m = 2 (h + s + 2m), so w = h/2 + (2s + 2m - 3c)/4.
proc width_for {h s} {
  global channel margin
  return [expr {$h / 2.0 + (2 * $s + 2 * $margin - 3 * $channel) / 4.0}]
}

# height whose 2:1 width gives the partition core area, for a strip s
proc height_for {s} {
  global core_area
  set low 0.0
  set high 20000.0
  for {set step 0} {$step < 60} {incr step} {
    set h [expr {($low + $high) / 2.0}]
    set w [width_for $h $s]
    if {($w - 2 * $chan::core_margin_x) * ($h - 2 * $chan::core_margin_y) < $core_area} {
      set low $h
    } else {
      set high $h
    }
  }
  return $high
}

# Solve for the strip: a taller strip widens the partitions, and with them
# the strip, so its row area rises with s and one bisection finds it.
set strip_min [expr {$history_height + 2 * $halo + $margin - $core_y}]
set low $strip_min
set high 5000.0
for {set step 0} {$step < 60} {incr step} {
  set s [expr {($low + $high) / 2.0}]
  set h [height_for $s]
  if {[strip_rows [width_for $h $s] $s] < $strip_rows_needed} {
    set low $s
  } else {
    set high $s
  }
}
set strip_needed $high
set h [height_for $strip_needed]
set w [width_for $h $strip_needed]
note [format "%-38s %7.1f um (at least %.1f for a history memory and halos)" "strip from the area" $strip_needed $strip_min]
note [format "%-38s %7.1f x %7.1f um (w = h/2 + s/2 - 10)" "area-derived partition" $w $h]

# hold the width to lag memory A, its halos and two corridors
set lag [$db findMaster $chan::lag_memory]
set lag_width [expr {[$lag getWidth] / double($dbu)}]
set width_min [expr {$lag_width + 2 * $chan::macro_halo + 2 * $chan::corridor_min + 2 * $chan::core_margin_x + 2 * $site_width}]
note [format "%-38s %7.1f um (memory %.2f, halos, corridors %.0f)" "width bound" $width_min $lag_width $chan::corridor_min]
if {$w < $width_min} {
  set w $width_min
  set h [expr {$core_area / ($w - 2 * $chan::core_margin_x) + 2 * $chan::core_margin_y}]
  note "width held at the bound, height from the area, strip grows"
}

# Snap the core to sites and rows. A taller partition would squeeze the
# strip, so widen it until the strip is whole again.
set core_width [round_up [expr {$w - 2 * $chan::core_margin_x}] $site_width]
set core_height [round_up [expr {$h - 2 * $chan::core_margin_y}] $row_height]
set h [expr {$core_height + 2 * $chan::core_margin_y}]
set w_strip [width_for $h $strip_needed]
if {$core_width + 2 * $chan::core_margin_x < $w_strip} {
  set core_width [round_up [expr {$w_strip - 2 * $chan::core_margin_x}] $site_width]
}
set w [expr {$core_width + 2 * $chan::core_margin_x}]
set top_width [expr {4 * $w + 3 * $channel + 2 * $margin}]
set top_height [expr {$top_width / 2.0}]
set strip [expr {$top_height - $h - 2 * $margin}]
set strip_area [strip_rows $w $strip]
note [format "%-38s %7.2f x %7.2f um" "partition outline" $w $h]
note [format "%-38s %7.1f %%" "partition planned utilization" [expr {100 * ($chan_cells + $chan_macro_area) / ($core_width * $core_height)}]]
note [format "%-38s %7.2f x %7.2f um, strip %.2f um" "top outline" $top_width $top_height $strip]
note [format "%-38s %10.0f um2, planned utilization %.1f %%" "strip rows" $strip_area [expr {100 * $top_cells / $strip_area}]]

# Hold the outline frozen at RTL freeze. A later RTL change moves the
# derived figures above (by 2 um in the partition's width for the receive
# FIFOs' head registers), so they are only set beside the frozen outline,
# with the strip's planned utilization on it.
set outline [dict create width $w height $h strip $strip strip_needed $strip_needed \
  top_width $top_width top_height $top_height]
if {[info exists chan::frozen_outline]} {
  dict for {name value} $chan::frozen_outline {
    if {![dict exists $outline $name]} {
      utl::error FLW 62 "frozen outline figure $name is not an outline figure"
    }
    note [format "%-38s %10.3f um, derived %.3f um" "frozen $name" $value [dict get $outline $name]]
    dict set outline $name $value
  }
  set frozen_rows [strip_rows [dict get $outline width] [dict get $outline strip]]
  set frozen_core [expr {([dict get $outline width] - 2 * $chan::core_margin_x) *
    ([dict get $outline height] - 2 * $chan::core_margin_y)}]
  note [format "%-38s %7.1f %%" "partition planned utilization, frozen" \
    [expr {100 * ($chan_cells + $chan_macro_area) / $frozen_core}]]
  note [format "%-38s %10.0f um2, planned utilization %.1f %%" "strip rows, frozen" $frozen_rows \
    [expr {100 * $top_cells / $frozen_rows}]]
}

# write the numbers for both floorplans and the derivation for their reports
# Rewrite the numbers only when they change, so that make rebuilds no
# floorplan after an edit that leaves the outline as it was.
set numbers ""
dict for {name value} $outline {
  append numbers [format "set outline_%s %.3f\n" $name $value]
}
set previous ""
if {[file exists $out_dir/outline.tcl]} {
  set handle [open $out_dir/outline.tcl]
  set previous [read $handle]
  close $handle
}
if {$numbers ne $previous} {
  set handle [open $out_dir/outline.tcl w]
  puts -nonewline $handle $numbers
  close $handle
}
set handle [open $out_dir/outline.txt w]
puts $handle [join $derivation "\n"]
close $handle
