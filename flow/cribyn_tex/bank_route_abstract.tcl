# The banks are routed over, on M6 and M7, with their abstract's M5
# obstruction taken out of the cell and kept as a routing obstruction of the
# top over each bank instead.
#
# Why: with the obstruction in the bank cell, the global router takes about
# half of the M6 tracks over every bank as well (M6 resources 1,389,625 with
# it, 2,094,313 without the banks; scratch runs top-route-02 on 4_cts.odb,
# no pin access). The same M5 rectangles written as obstructions of the top
# leave M5 as blocked (1,049,073 against 1,047,189) and give M6 back
# (2,094,313). The detailed router reads both forms alike, so the swap changes
# what the global router plans with, not what may be drawn: the top's signals
# still stay off M5 over the banks, as the requirements' layer split asks.
#
# The instances take a copy of the bank cell named tex_bank_route, which has
# the same pins and power straps and no M5 obstruction; after the detailed
# route, bank_route_abstract_undo.tcl gives them tex_bank back, so that the
# final database, DEF, netlist and GDS name the bank cell.
set db [ord::get_db]
set block [ord::get_db_block]
set bank [$db findMaster tex_bank]
if {$bank eq "NULL"} {
  utl::error FLW 951 "bank_route_abstract: no tex_bank cell in the database"
}

set lef ""
foreach file $::env(ADDITIONAL_LEFS) {
  if {[file tail $file] eq "tex_bank.lef"} {
    set lef $file
  }
}
if {$lef eq ""} {
  utl::error FLW 952 "bank_route_abstract: no tex_bank.lef in ADDITIONAL_LEFS"
}

# the M5 obstruction of the abstract, one rectangle over the whole bank
set channel [open $lef r]
set text [read $channel]
close $channel
if {![regexp {\n(\s*OBS\s*\n.*?\n\s*END)\s*\n} $text -> obs]} {
  utl::error FLW 953 "bank_route_abstract: $lef has no OBS section"
}
set m5 [regexp -all -inline {LAYER M5 ;\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $obs]
if {[llength $m5] != 5} {
  utl::error FLW 954 "bank_route_abstract: expected one M5 obstruction rectangle in $lef, found [expr {[llength $m5] / 5}]"
}
lassign [lrange $m5 1 4] ox0 oy0 ox1 oy1
set stripped [regsub {LAYER M5 ;\s*RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;\s*} $obs {}]
set text [string map [list $obs $stripped] $text]
set text [regsub {MACRO tex_bank\n} $text "MACRO tex_bank_route\n"]
set text [regsub {END tex_bank\n} $text "END tex_bank_route\n"]
if {[regexp {LAYER M5 ;\s*RECT\s+0 } $text]} {
  utl::error FLW 955 "bank_route_abstract: the M5 obstruction is still in the copy"
}

set route [$db findMaster tex_bank_route]
if {$route eq "NULL"} {
  set copy $::env(OBJECTS_DIR)/tex_bank_route.lef
  # only the macro; the tech and sites are in the database already
  regexp {(MACRO tex_bank_route\n.*END tex_bank_route\n)} $text -> macro
  set channel [open $copy w]
  puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $channel $macro
  puts $channel "END LIBRARY"
  close $channel
  read_lef -library $copy
  set route [$db findMaster tex_bank_route]
}
if {[llength [$route getObstructions]] != [expr {[llength [$bank getObstructions]] - 1}]} {
  utl::error FLW 956 "bank_route_abstract: tex_bank_route has [llength [$route getObstructions]] obstructions, tex_bank [llength [$bank getObstructions]]"
}

# The timing engine asks the two cells for the same arcs when one is swapped
# for the other, so the copy gets the bank's slow view under its own name.
source $::env(TOP_FLOW)/bank_route_liberty.tcl

set tech [$db getTech]
set layer [$tech findLayer M5]
set dbu [$tech getDbUnitsPerMicron]
set swapped 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $bank} {
    continue
  }
  set transform [odb::dbTransform]
  # the banks stand in R0, where the cell's origin is the instance's origin
  if {[$inst getOrient] ne "R0"} {
    utl::error FLW 957 "bank_route_abstract: [$inst getName] stands in [$inst getOrient], not R0"
  }
  lassign [$inst getOrigin] x y
  odb::dbObstruction_create $block $layer \
    [expr {$x + round($ox0 * $dbu)}] [expr {$y + round($oy0 * $dbu)}] \
    [expr {$x + round($ox1 * $dbu)}] [expr {$y + round($oy1 * $dbu)}]
  if {![$inst swapMaster $route]} {
    utl::error FLW 958 "bank_route_abstract: [$inst getName] did not take tex_bank_route"
  }
  incr swapped
}
if {$swapped != 4} {
  utl::error FLW 959 "bank_route_abstract: $swapped banks swapped, expected 4"
}
utl::info FLW 950 "bank_route_abstract: 4 banks on tex_bank_route, M5 obstruction ($ox0 $oy0 $ox1 $oy1) kept as 4 top obstructions"
