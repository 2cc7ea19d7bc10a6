# After the detailed route the banks take their own cell back (see
# bank_route_abstract.tcl), so that every later view names tex_bank.
set db [ord::get_db]
set bank [$db findMaster tex_bank]
set route [$db findMaster tex_bank_route]
set swapped 0
if {$route ne "NULL"} {
  source $::env(TOP_FLOW)/bank_route_liberty.tcl
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $route} {
      if {![$inst swapMaster $bank]} {
        utl::error FLW 960 "bank_route_abstract_undo: [$inst getName] did not take tex_bank back"
      }
      incr swapped
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "tex_bank_route"} {
    utl::error FLW 961 "bank_route_abstract_undo: [$inst getName] is still on tex_bank_route"
  }
}
utl::info FLW 962 "bank_route_abstract_undo: $swapped banks back on tex_bank"
