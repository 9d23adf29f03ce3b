# Bad input: one cell's VDD pin left off the grid
read_db $::env(TEST_INPUT)
foreach inst [[ord::get_db_block] getInsts] {
  set iterm [$inst findITerm VDD]
  if {$iterm ne "NULL" && ![[$inst getMaster] isBlock]} {
    $iterm disconnect
    puts "disconnected [$inst getName]/VDD"
    break
  }
}
write_db $::env(TEST_OUTPUT)
