# Synthesis, one level
yosys -import

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set work $::env(SYNTH_WORK)
set rtl_dir [expr {[info exists ::env(SYNTH_RTL)] ? $::env(SYNTH_RTL) : "rtl"}]
set cell_lib $::env(SYNTH_CELLS)/sg13g2_stdcell_approved_slow_1p08V_125C.lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
file mkdir $out $work

# Read cell and memory views as black boxes
read_liberty -lib $cell_lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty -lib $sram_dir/${sram}_slow_1p08V_125C.lib
}

# Take the package, or a copy of it with another lag count
set package $rtl_dir/olc_pkg.sv
if {[info exists ::env(SYNTH_LAGS)] && $::env(SYNTH_LAGS) ne ""} {
  set handle [open $package]
  set text [read $handle]
  close $handle
  if {![regsub {localparam int LAGS = \d+;} $text "localparam int LAGS = $::env(SYNTH_LAGS);" text]} {
    error "no LAGS parameter in $package"
  }
  set package $work/olc_pkg.sv
  set handle [open $package w]
  puts -nonewline $handle $text
  close $handle
}

set sources [list $package]
foreach file [lsort [glob $rtl_dir/*.sv]] {
  if {[file tail $file] ne "olc_pkg.sv"} { lappend sources $file }
}

# Stand the partition in the top as a black box
# The partition is hardened on its own, so only its port list is read here.
# The header is cut from its source because its body names modules that the
# top does not elaborate.
if {$top eq "olc_top"} {
  set handle [open $rtl_dir/olc_chan.sv]
  set text [regsub -all {//[^\n]*} [read $handle] ""]
  close $handle
  set start [string first "module olc_chan" $text]
  set paren [string first "(" $text $start]
  if {$start < 0 || $paren < 0} { error "no port list of olc_chan in $rtl_dir/olc_chan.sv" }
  set depth 0
  for {set index $paren} {$index < [string length $text]} {incr index} {
    set char [string index $text $index]
    if {$char eq "("} { incr depth }
    if {$char eq ")"} { incr depth -1 }
    if {$depth == 0} break
  }
  if {$depth != 0} { error "unbalanced port list of olc_chan" }
  set handle [open $work/olc_chan_ports.sv w]
  puts $handle "[string range $text $start $index];\nendmodule"
  close $handle
  read_slang --top olc_chan $package $work/olc_chan_ports.sv
  select olc_chan
  write_verilog -noattr -selected $work/olc_chan_ports.v
  select -clear
  blackbox olc_chan
  set sources [lsearch -all -inline -not $sources */olc_chan.sv]
}

# Elaborate with hierarchy
read_slang --keep-hierarchy --top $top {*}$sources
hierarchy -check -top $top

# Map to generic gates, hierarchy kept
# Adders use the default Brent-Kung carry tree.
synth -top $top -noabc

# Name flops after their registers
yosys rename -wire -suffix _reg t:\$_*DFF*

# Map every register to one plain flop
# Only sg13g2_dfrbpq_1 is offered, with its reset pin tied inactive, so that
# scan insertion can swap it for sg13g2_sdfrbpq_1 one for one. Synchronous
# resets and enables stay in logic.
dfflibmap -liberty $cell_lib -dont_use sg13g2_dfrbp_* -dont_use sg13g2_dfrbpq_2 -dont_use sg13g2_sdf*
opt
setundef -zero

# Map logic for delay
# The target leaves the 8.51 ns period room for clock-to-output, setup,
# uncertainty, derate, wires and the scan mux. The script skips the usual
# dc2 rewrite, which flattened the carry trees of the NCO and lag adders into
# ripple chains. The stock flow's scripts, built on map, doubled the cell
# count for the same timing.
set delay_target 6000
set script [open $work/abc.script w]
puts $script "strash\n&get -n\n&st\n&dch -f\n&nf -D $delay_target\n&put"
puts $script "buffer\nupsize -D $delay_target\ndnsize -D $delay_target\nstime -p"
close $script
set constraints [open $work/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_2"
puts $constraints "set_load 6.0"
close $constraints
abc -liberty $cell_lib -constr $work/abc.constr -script $work/abc.script
splitnets
opt_clean

# Report cells per unit before flattening
set stat_libs [list -liberty $cell_lib]
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  lappend stat_libs -liberty $sram_dir/${sram}_slow_1p08V_125C.lib
}
tee -o $out/synth_stat.txt stat {*}$stat_libs -top $top
write_verilog -noattr -noexpr -nohex -nodec $work/1_synth_hier.v

# Flatten and tie constants
flatten
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped
tee -a $out/synth_stat.txt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
