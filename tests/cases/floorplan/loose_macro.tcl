# Bad input: a memory left movable
read_db $::env(TEST_INPUT)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    puts "unfixed [$inst getName]"
    break
  }
}
write_db $::env(TEST_OUTPUT)
