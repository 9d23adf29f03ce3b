# Standard cells of each level at placement and in the final layout, for the
# block's size against the plan (make cell-count). Physical cells (fill,
# decap, taps, antenna diodes) and macros are counted apart.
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
    set physical 0
    set macros 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        incr macros
      } elseif {[regexp {fill|decap|tap|antenna} [$master getName]] || [$master getType] ne "CORE"} {
        incr physical
      } else {
        incr cells
      }
    }
    puts [format "cell_count: %-8s %-7s %6d standard cells, %6d physical cells, %d macros" $level $stage \
      $cells $physical $macros]
    odb::dbDatabase_destroy $db
  }
}
