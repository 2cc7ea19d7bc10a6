# usage: SWAP_PINS_ARGS="INPUT.odb OUTPUT.odb [PIN PIN]" openroad -no_init -exit tests/cases/floorplan_swap_pins.tcl
lassign $env(SWAP_PINS_ARGS) input output first second
if {$first eq ""} {
  set first {lkp_set[4]}
  set second {lkp_set[3]}
}
read_db $input
set block [ord::get_db_block]

# swap the places of two pins, by default two neighbouring lookup set bits on
# the bank's west edge
set pins {}
set shapes {}
foreach name [list $first $second] {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    exit 1
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  lappend pins $bpin
  lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBox_destroy $box
}
foreach bpin [lreverse $pins] shape $shapes {
  odb::dbBox_create $bpin {*}$shape
}
write_db $output
