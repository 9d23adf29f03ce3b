# Hold buffer map and clock arrivals

set stage_input $::env(HOLD_MAP_DB)
set ::clock_tree_built 1
set ::parasitics_first 1
source flow/common.tcl
set corner [lindex $corners 0]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# facts for the driver, one a line
proc record {args} {
  puts "MAP [join $args { }]"
}

# instance pin or port of a reported name, with or without escaped brackets
proc find_term {name} {
  global block
  if {![regexp {^\S+$} $name]} {
    utl::error FLW 90 "unparsed line of the parasitic annotation report: $name"
  }
  foreach candidate [list $name [string map {\\\[ \[ \\\] \]} $name] [string map {\[ \\\[ \] \\\]} $name]] {
    if {[regexp {^(.+)/([^/]+)$} $candidate -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
        return [$inst findITerm $pin_name]
      }
    } elseif {[$block findBTerm $candidate] ne "NULL"} {
      return [$block findBTerm $candidate]
    }
  }
  return NULL
}

# Read the extracted wires when given, else estimate them from placement.
# Only drivers of nets without loads may stay unannotated: the tree's dummy
# loads and the memories' unused outputs.
set spef $::env(HOLD_MAP_SPEF)
if {$spef ne ""} {
  read_spef $spef
  set annotation ""
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  set missing 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found \d+ unannotated drivers\.$} $name]} {
      continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $name -> partial]} {
      incr missing $partial
      continue
    }
    set term [find_term $name]
    if {$term eq "NULL"} {
      utl::error FLW 91 "the parasitic annotation report names $name, which the database does not hold"
    }
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      puts "unannotated driver with loads: $name"
      incr missing
    }
  }
  if {$missing > 0} {
    utl::error FLW 92 "$missing drivers with loads have no parasitics from $spef"
  }
  record parasitics extracted $spef
} else {
  estimate_parasitics -placement
  record parasitics placement
}
constraints_after_parasitics

# Map the hold buffers in one session only. The constraints leave scan_en and
# test_mode free here, so the fanout also runs through the scan paths.
if {$::env(HOLD_MAP_BUFFERS)} {
  set hold_pattern {^hold\d+$}

  # note the stage that first holds each buffer name
  set first_stage [dict create]
  foreach entry $::env(HOLD_MAP_STAGES) {
    if {![regexp {^([^=]+)=(.+)$} $entry -> stage path]} {
      utl::error FLW 93 "stage database entry $entry is not label=path"
    }
    if {![file readable $path]} {
      utl::error FLW 94 "missing stage database $path"
    }
    puts "reading $path for the $stage stage"
    set stage_db [odb::dbDatabase_create]
    odb::read_db $stage_db $path
    set count 0
    foreach inst [[[$stage_db getChip] getBlock] getInsts] {
      set name [$inst getName]
      if {[regexp $hold_pattern $name]} {
        incr count
        if {![dict exists $first_stage $name]} {
          dict set first_stage $name $stage
        }
      }
    }
    odb::dbDatabase_destroy $stage_db
    record stage $stage $path $count
  }

  # Walk back through a buffer chain to the pin or port that drives it.
  proc chain_start {inst} {
    global hold_pattern
    while {1} {
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL"} {
        return [list none -]
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
            set kind [expr {[regexp {^(scan_in|scan_en|test_mode)} $port] ? "scan" : "port"}]
            return [list $kind $port]
          }
        }
        return [list none -]
      }
      set driver_inst [$driver getInst]
      set master [$driver_inst getMaster]
      set pin_name "[$driver_inst getName]/[[$driver getMTerm] getName]"
      if {[regexp $hold_pattern [$driver_inst getName]]} {
        set inst $driver_inst
      } elseif {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} {
        return [list memory $pin_name]
      } elseif {[$master isBlock]} {
        set kind [expr {[string match scan_out* [[$driver getMTerm] getName]] ? "scan" : "partition"}]
        return [list $kind $pin_name]
      } else {
        return [list cell $pin_name]
      }
    }
  }

  # kind of a timing endpoint: port, memory, partition, scan or register
  proc endpoint_kind {pin} {
    if {[$pin is_top_level_port]} {
      return port
    }
    set cell_name [get_name [[$pin instance] cell]]
    set port_name [$pin port_name]
    if {[string match RM_IHPSG13_* $cell_name]} {
      return memory
    }
    if {$port_name in {SCD SCE} || [regexp {^(scan_in|scan_en|test_mode)} $port_name]} {
      return scan
    }
    set master [[ord::get_db] findMaster $cell_name]
    if {$master ne "NULL" && [$master isBlock]} {
      return partition
    }
    return register
  }

  # Classify each buffer by where its chain starts, then by the endpoints
  # that it feeds. A buffer that feeds endpoints of several kinds goes to
  # the first of memory, partition and scan among them.
  set cell_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {![regexp $hold_pattern $name]} {
      continue
    }
    if {![string match sg13g2_buf_* [$master getName]]} {
      utl::error FLW 95 "$name is a [$master getName], not a buffer"
    }
    incr hold_count
    lassign [chain_start $inst] start_kind start
    set endpoints [get_fanout -from [get_pins $name/X] -endpoints_only -flat]
    set kinds {}
    set partition -
    foreach pin $endpoints {
      set kind [endpoint_kind $pin]
      lappend kinds $kind
      if {$kind eq "partition"} {
        set partition [get_name [$pin instance]]
      }
    }
    if {$start_kind eq "partition"} {
      set partition [lindex [split $start /] 0]
    }
    if {$start_kind eq "scan"} {
      set group scan
    } elseif {$start_kind eq "partition"} {
      set group partition_output
    } elseif {$start_kind eq "port"} {
      set group port_input
    } elseif {"memory" in $kinds} {
      set group memory_input
    } elseif {"partition" in $kinds} {
      set group partition_input
    } elseif {"scan" in $kinds} {
      set group scan
    } elseif {[llength $kinds] > 0} {
      set group register
    } else {
      set group none
    }
    set stage [expr {[dict exists $first_stage $name] ? [dict get $first_stage $name] : "unknown"}]
    set first_end [expr {[llength $endpoints] > 0 ? [get_full_name [lindex $endpoints 0]] : "-"}]
    set end_kinds [expr {[llength $kinds] > 0 ? [join [lsort -unique $kinds] ,] : "none"}]
    record hold $name [$master getName] [format %.3f $area] $stage $group $partition $start_kind $start \
      $end_kinds [llength $endpoints] $first_end
  }
  record cell_area [format %.3f $cell_area] $hold_count
}

# Measure clock arrivals in the functional view, as the constraints state it.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# arrival of a pin's rising clock, in ns
proc pin_arrival {pin_name clock} {
  global corner
  sta::worst_slack_cmd max
  set vertex [lindex [[lindex [get_pins $pin_name] 0] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times $clock $corner]} {
    utl::error FLW 96 "no $clock arrival at $pin_name at the $corner corner"
  }
  return [expr {[dict get $times $clock $corner] * 1e9}]
}

# mean of the top's own registers: the partitions and memories are no sinks
set top_mean [dict create]
foreach clock {clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    utl::error FLW 97 "no register arrival of $clock at the $corner corner"
  }
  set values {}
  dict for {pin times} $pins {
    lappend values [expr {[dict get $times $corner] * 1e9}]
  }
  dict set top_mean $clock [expr {[dict get $means $corner] * 1e9}]
  record registers $corner $clock [llength $values] [format %.4f [tcl::mathfunc::min {*}$values]] \
    [format %.4f [tcl::mathfunc::max {*}$values]] [format %.4f [dict get $top_mean $clock]]
}

# Add each partition's register latency from its timing view to its clock
# pin's arrival, as the tree step does.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  set latency_path $::env(PARTITION_DIR)/[$master getName]_${corner}.latency
  if {![file readable $latency_path]} {
    utl::error FLW 98 "missing partition latency $latency_path"
  }
  set handle [open $latency_path]
  set latencies [string trim [read $handle]]
  close $handle
  foreach clock {clk ring_clk} {
    set index [lsearch -exact $latencies $clock]
    set latency [lindex $latencies [expr {$index + 1}]]
    if {$index < 0 || $index % 2 != 0 || ![string is double -strict $latency]} {
      utl::error FLW 99 "no $clock latency in $latency_path"
    }
    set arrival [pin_arrival [$inst getName]/$clock $clock]
    set registers [expr {$arrival + $latency}]
    record partition $corner [$inst getName] $clock [format %.4f $arrival] [format %.4f $latency] \
      [format %.4f $registers] [format %.4f [expr {$registers - [dict get $top_mean $clock]}]]
  }
}

# lead of each history memory clock pin over the top's registers
record lead $memory_clock_lead
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match RM_IHPSG13_2P_* [$master getName]]} {
    continue
  }
  foreach pin_name $memory_clock_pins {
    set arrival [pin_arrival [$inst getName]/$pin_name clk]
    record memory $corner [$inst getName]/$pin_name clk [format %.4f $arrival] \
      [format %.4f [expr {[dict get $top_mean clk] - $arrival}]]
  }
}
record done $corner
