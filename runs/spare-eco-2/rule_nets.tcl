# Nets and their non-default rules

read_db $::env(ECO_START)
set out [open $::env(RULE_NETS) w]
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  puts $out "[$net getName] [$net getSigType] [expr {$rule eq "NULL" ? "-" : [$rule getName]}]"
}
close $out
