# Start layout of a level for sign-off's [frozen] check, from release 1.0's
# floorplan database (build/LEVEL/2_floorplan.odb of commit cee7fbb), run
# by `make start-layout`. It keeps the die and core area, the rows, the
# placed partitions and memories, and the ports with their pins; it drops
# the standard cells (unplaced at this stage) and every net that reaches no
# port, so that the committed database stays small. A DEF would not do: it
# carries no core area, and the top's rows cover the strip only.
if {![file readable $::env(START_DB)]} {
  error "start_layout: no database $::env(START_DB)"
}
read_db $::env(START_DB)
set block [ord::get_db_block]
set dropped_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
    incr dropped_cells
  }
}
set dropped 0
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped
  }
}
set core [$block getCoreArea]
puts "start_layout: [llength [$block getBTerms]] ports, [llength [$block getInsts]] cells,\
  [llength [$block getRows]] rows, core [$core xMin] [$core yMin] [$core xMax] [$core yMax];\
  dropped $dropped_cells standard cells and $dropped nets"
write_db $::env(START_OUT)
