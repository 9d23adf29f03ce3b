# Clock path stage by stage: each driver's arrival and slew at slow from a
# sink up the tree, on placement parasitics or an extracted SPEF. Run from
# the project root with the environment of scripts/clock_map.tcl and SINKS.
set stage_input $::env(CLOCK_MAP_DB)
set ::clock_tree_built 1
set ::parasitics_first 1
source flow/common.tcl
set spef $::env(CLOCK_MAP_SPEF)
if {$spef ne ""} { read_spef $spef } else { estimate_parasitics -placement }
constraints_after_parasitics
set_case_analysis 0 [get_ports {scan_en test_mode}]
sta::worst_slack_cmd max
foreach sink $::env(SINKS) {
  set pin [get_pins $sink]
  # walk up: report arrival and slew at each input pin on the path
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set lines {}
  for {set i 0} {$i < 40} {incr i} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set dname "[$inst getName]/[[$driver getMTerm] getName]"
    set dp [get_pins $dname]
    set arr [get_property $dp arrival_max_rise]
    set slew [get_property $dp slew_max]
    set cap 0
    lappend lines [format "PATH %s %s %s arr %.4f slew %.4f net %s loads %d" $sink $dname [[$inst getMaster] getName] [expr {$arr}] [expr {$slew}] [$net getName] [expr {[llength [$net getITerms]]-1}]]
    set input NULL
    foreach c {A CLK GATE_CLK} { set t [$inst findITerm $c]; if {$t ne "NULL" && [$t getNet] ne "NULL"} { set input $t; break } }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  puts "PATH $sink sink arr [format %.4f [get_property $pin arrival_max_rise]] slew [format %.4f [get_property $pin slew_max]]"
  foreach l $lines { puts $l }
}
