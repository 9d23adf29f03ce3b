# Abstract read-back

read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)

set master [[ord::get_db] findMaster $::env(VIEW_LEVEL)]
if {$master eq "NULL"} {
  puts "ERROR the abstract holds no macro $::env(VIEW_LEVEL)"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# print the outline, every pin shape and every obstruction in um
proc box_text {box} {
  set values {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend values [format %.3f [expr {$value / double($::dbu)}]]
  }
  return "[[$box getTechLayer] getName] [join $values]"
}

puts [format "SIZE %.3f %.3f %s" [expr {[$master getWidth] / double($dbu)}] \
  [expr {[$master getHeight] / double($dbu)}] [$master getType]]
foreach mterm [$master getMTerms] {
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts "PIN [$mterm getName] [$mterm getIoType] [$mterm getSigType] [box_text $box]"
      incr shapes
    }
  }
  if {$shapes == 0} {
    puts "PIN [$mterm getName] [$mterm getIoType] [$mterm getSigType] none"
  }
}
foreach box [$master getObstructions] {
  puts "OBS [box_text $box]"
}
puts "SESSION_DONE"
