# Clock network power at typical without workload (inputs at 0.1) and the
# clock cells' count and area. Run from the project root with the
# environment of scripts/clock_map.tcl, CORNERS=typ.
set stage_input $::env(CLOCK_MAP_DB)
set ::clock_tree_built 1
set ::parasitics_first 1
source flow/common.tcl
if {$::env(CLOCK_MAP_SPEF) ne ""} { read_spef $::env(CLOCK_MAP_SPEF) } else { estimate_parasitics -placement }
constraints_after_parasitics
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_power_activity -input -activity 0.1
report_power -corner typ
# clock network cells
set area 0.0; set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set m [$inst getMaster]
  foreach it [$inst getITerms] {
    if {[$it isOutputSignal] && [$it getNet] ne "NULL" && [[$it getNet] getSigType] eq "CLOCK" && ![$m isBlock]} {
      incr count; set area [expr {$area + [$m getWidth]*[$m getHeight]/1e6}]; break
    }
  }
}
puts [format "CLOCKCELLS %d %.0f" $count $area]
