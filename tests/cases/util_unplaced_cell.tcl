# usage: UNPLACE_ARGS="INPUT.odb OUTPUT.odb" openroad -no_init -exit tests/cases/util_unplaced_cell.tcl
lassign $env(UNPLACE_ARGS) input output
read_db $input
set block [ord::get_db_block]

# take the first standard cell out of its row
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus UNPLACED
    write_db $output
    exit 0
  }
}
exit 1
