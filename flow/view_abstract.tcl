# Block abstract

read_db $::env(BUILD_DIR)/9_final.odb
source flow/$::env(LEVEL).cfg.tcl
set lef_path $::env(VIEWS_DIR)/$top_module.lef
write_abstract_lef -bloat_occupied_layers $lef_path

# Open the pin strips on the pin layers. The whole-area obstructions cover
# the edge pins, which would leave the chip's router no access to them: the
# north pins are on the vertical pin layer, the west and east pins on the
# horizontal one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set lef_file [open $lef_path]
set lef [read $lef_file]
close $lef_file
set obs_start [string first "  OBS" $lef]
set obs [string range $lef $obs_start end]

set pattern "(LAYER $pin_layer ;\\s+RECT\\s+\\S+\\s+\\S+\\s+\\S+\\s+)(\\S+)"
if {![regexp $pattern $obs]} {
  utl::error FLW 51 "no $pin_layer obstruction in the abstract"
}
regsub $pattern $obs "\\1[format %.3f [expr {$die_top - 1.0}]]" obs

set pattern "(LAYER $pin_layer_horizontal ;\\s+RECT\\s+)(\\S+)(\\s+\\S+\\s+)(\\S+)"
if {![regexp $pattern $obs]} {
  utl::error FLW 52 "no $pin_layer_horizontal obstruction in the abstract"
}
regsub $pattern $obs "\\1[format %.3f [expr {$die_left + 1.0}]]\\3[format %.3f [expr {$die_right - 1.0}]]" obs

set lef_file [open $lef_path w]
puts -nonewline $lef_file "[string range $lef 0 [expr {$obs_start - 1}]]$obs"
close $lef_file
