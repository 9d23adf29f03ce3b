# Standard cells of each level at placement and in the final layout, for the
# block's size against the plan (make cell-count). Spare cells (name prefix
# spare_), physical cells (fill, decap, taps, antenna diodes) and macros are
# counted apart.
foreach level {olc_chan olc_top} {
  foreach stage {4_place 9_final} {
    set path $::env(BUILD)/$level/$stage.odb
    if {![file readable $path]} {
      error "cell_count: no database $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set cells 0
    set spares 0
    set spare_area 0.0
    set physical 0
    set macros 0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        incr macros
      } elseif {[string match spare_* [$inst getName]]} {
        incr spares
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      } elseif {[regexp {fill|decap|tap|antenna} [$master getName]] || [$master getType] ne "CORE"} {
        incr physical
      } else {
        incr cells
      }
    }
    puts [format "cell_count: %-8s %-7s %6d standard cells, %4d spare cells (%.0f um2), %6d physical cells, %d macros" \
      $level $stage $cells $spares $spare_area $physical $macros]
    odb::dbDatabase_destroy $db
  }
}
