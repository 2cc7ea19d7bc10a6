source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# One corner is loaded at a time. With both loaded, the fast model would get
# the slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 941 "bank views are written one corner a session, not for $corner"
}

read_db $::env(BANK_ODB)
read_sdc $::env(BANK_FLOW)/views.sdc
set view $::env(VIEWS_DIR)/tex_bank_$corner.lib

# A bank with its clock tree keeps the tree in the arcs, which the top's tree
# builder reads as the insertion delay behind each bank clock pin: the routed
# bank with its extracted parasitics, or the bank after its tree
# (BANK_TREE=1) with placement parasitics, so that the top's tree can be built
# before the bank is routed.
if {[info exists ::env(BANK_SPEF)] || [info exists ::env(BANK_TREE)]} {
  if {[info exists ::env(BANK_SPEF)]} {
    read_spef $::env(BANK_SPEF)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }
  set_propagated_clock [all_clocks]
  write_timing_model -library_name tex_bank_$corner $view
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement

  # The placed bank has no clock tree yet, so its arcs count from an ideal clock.
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name tex_bank_$corner $view

  # The model still gives the unbuffered clock net's delay (735 ps at the slow
  # corner) as its clock tree path, and a top with an ideal clock subtracts that
  # from every output arc. The tree path is zeroed to match the ideal arcs.
  set channel [open $view r]
  set text [read $channel]
  close $channel
  regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*} $text {\10.00000} text
  regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*} $text {\10.00000} text

  # The placed bank has no tree either, so its clock pin carries the whole
  # unbuffered net (835 fF), which the top's tree builder would drive as one
  # sink. The bank's tree starts at a BUFx12f beside the port, so the pin gets
  # that buffer's input.
  regsub {(pin\("tex_clk"\) \{\s*direction : input;\s*clock : true;\s*capacitance : )[0-9.]+} $text {\12.1758} text

  set channel [open $view w]
  puts -nonewline $channel $text
  close $channel
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/tex_bank.lef
}
