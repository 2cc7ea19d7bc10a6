# Counts the resizer's hold buffers in each database named by HOLD_COUNT_ARGS
# (a list of .odb files): instances named hold* (the name repair_timing -hold
# gives them) and instances of the kit's hold cells (HB*). The resizer's own
# RSZ-0032 line reports fewer than it inserts where a repair runs in several
# passes (bank-cts-09: 2 reported, 673 in the database), so records take the
# count from the database.
# Usage: HOLD_COUNT_ARGS="a.odb b.odb" openroad -no_init -no_splash -exit scripts/hold_count.tcl

if {![info exists ::env(HOLD_COUNT_ARGS)] || [llength $::env(HOLD_COUNT_ARGS)] == 0} {
  puts "HOLD_COUNT FAIL: HOLD_COUNT_ARGS names no database"
  exit 1
}
foreach file $::env(HOLD_COUNT_ARGS) {
  if {![file exists $file]} {
    puts "HOLD_COUNT FAIL: no file $file"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set named 0
  set cells 0
  set total 0
  foreach inst [$block getInsts] {
    incr total
    if {[string match hold* [$inst getName]]} {
      incr named
    }
    if {[string match HB* [[$inst getMaster] getName]]} {
      incr cells
    }
  }
  puts [format "HOLD_COUNT %s: %d instances named hold*, %d hold cells (HB*), %d instances" $file $named $cells $total]
  odb::dbDatabase_destroy $db
}
