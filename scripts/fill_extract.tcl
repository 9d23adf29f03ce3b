# Extraction with the metal fill as ground

set odb $::env(FILL_ODB)
set shapes $::env(FILL_SHAPES)
set base $::env(FILL_SPEF)
set_thread_count 1

if {[catch {
  read_db $odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]

  # add the fill to VSS
  # The fill is floating in silicon. Tied to VSS it is extracted as ground,
  # which bounds the coupling from above.
  if {$shapes ne ""} {
    set ground [$block findNet VSS]
    if {$ground eq "NULL" || [$ground getSigType] ne "GROUND"} {
      error "no ground net VSS in $odb"
    }
    set swire [odb::dbSWire_create $ground ROUTED]
    set handle [open $shapes]
    gets $handle header
    if {![regexp {^units (\d+)$} $header -> file_units]} {
      error "unparsed first line of $shapes: $header"
    }
    set die [$block getDieArea]
    set counts [dict create]
    set outside 0
    while {[gets $handle line] >= 0} {
      if {[llength $line] != 5 || ![string is integer -strict [lindex $line 1]]} {
        error "unparsed line of $shapes: $line"
      }
      lassign $line name x1 y1 x2 y2
      if {![dict exists $counts $name]} {
        set layer($name) [$tech findLayer $name]
        if {$layer($name) eq "NULL"} {
          error "layer $name of $shapes is not in the technology"
        }
        dict set counts $name 0
      }
      set box {}
      foreach value [list $x1 $y1 $x2 $y2] {
        lappend box [expr {int(round(double($value) * $dbu / $file_units))}]
      }
      lassign $box x1 y1 x2 y2
      if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
        incr outside
      }
      odb::dbSBox_create $swire $layer($name) $x1 $y1 $x2 $y2 FILLWIRE
      dict incr counts $name
    }
    close $handle
    if {$outside > 0} {
      error "$outside fill shapes of $shapes lie outside the die"
    }
    if {[dict size $counts] == 0} {
      error "no fill shape in $shapes"
    }
    dict for {name count} $counts {
      puts "FILL $name $count"
    }
  } else {
    puts "FILL none"
  }

  # extract with the flow's rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $base.spef

  # scale the capacitance for each corner, as the flow does
  set handle [open $base.spef]
  set nominal [read $handle]
  close $handle
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {[regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled] != 1} {
      error "no *C_UNIT 1 PF line in $base.spef"
    }
    set handle [open ${base}_$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
  }
} message]} {
  puts "ERROR $message"
  exit 1
}
puts "EXTRACTED $base"
