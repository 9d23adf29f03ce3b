# Names for the change list cases

read_db $::env(ECO_START)
set block [ord::get_db_block]
set prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "spare_"}]
set names [dict create]

# count a cell's signal inputs and outputs
proc signal_pins {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return [list $inputs $outputs]
}

# pick a one-input spare, a spare tie cell and a plainly named base cell
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [signal_pins $inst] inputs outputs
  if {[string match "$prefix*" $name]} {
    if {![dict exists $names SPARE] && [llength $inputs] == 1 && [llength $outputs] == 1
        && [[lindex $inputs 0] getNet] ne "NULL" && [[lindex $outputs 0] getNet] eq "NULL"} {
      dict set names SPARE $name
      dict set names IN [[[lindex $inputs 0] getMTerm] getName]
      dict set names OUT [[[lindex $outputs 0] getMTerm] getName]
    }
    if {![dict exists $names SPARE_TIE] && [llength $inputs] == 0 && [llength $outputs] == 1
        && [[lindex $outputs 0] getNet] ne "NULL"} {
      dict set names SPARE_TIE $name
      dict set names TIE_OUT [[[lindex $outputs 0] getMTerm] getName]
    }
  } elseif {![dict exists $names BASE] && [regexp {^[A-Za-z0-9_.]+$} $name] && [llength $inputs] > 0
      && [llength $outputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
    set net [[lindex $outputs 0] getNet]
    if {$net ne "NULL" && [regexp {^[A-Za-z0-9_.]+$} [$net getName]]} {
      dict set names BASE $name
      dict set names BASE_IN [[[lindex $inputs 0] getMTerm] getName]
      dict set names BASE_OUT [[[lindex $outputs 0] getMTerm] getName]
      dict set names DRIVEN_NET [$net getName]
    }
  }
}
foreach key {SPARE IN OUT SPARE_TIE TIE_OUT BASE BASE_IN BASE_OUT DRIVEN_NET} {
  if {![dict exists $names $key]} {
    utl::error FLW 140 "no name found for $key in $::env(ECO_START)"
  }
}

# write one line a name
set out [open $::env(NAMES_OUT) w]
dict for {key value} $names {
  puts $out "$key $value"
  puts "$key $value"
}
close $out
