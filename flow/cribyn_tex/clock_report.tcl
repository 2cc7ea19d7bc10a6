source $::env(TOP_FLOW)/clock_taps.tcl

proc arrival_line {label iterms} {
  set arrivals [lsort -real [lmap iterm $iterms {pin_arrival $iterm}]]
  if {[llength $arrivals] == 0} {
    return [format "%-24s none" $label]
  }
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  return [format "%-24s %5d  min %6.1f  mean %6.1f  max %6.1f" $label [llength $arrivals] \
    [lindex $arrivals 0] [expr {$sum / [llength $arrivals]}] [lindex $arrivals end]]
}

# clock arrivals at the slow corner, in ps
set block [ord::get_db_block]
set gate_pins {}
set gated_flops {}
set bank_pins {}
set memory_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gate_pins [$inst findITerm CLK]
    lappend gated_flops {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
  } elseif {$master eq "tex_bank"} {
    lappend bank_pins [$inst findITerm tex_clk]
  } elseif {[string match fake* $master]} {
    foreach pin {clk rclk wclk} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend memory_pins $iterm
      }
    }
  }
}
puts [arrival_line "tex_clk free flops" [tree_sinks [$block findNet tex_clk]]]
puts [arrival_line "gated flops" $gated_flops]
puts [arrival_line "clock gates" $gate_pins]
puts [arrival_line "memories" $memory_pins]
foreach iterm $bank_pins {
  puts [arrival_line [iterm_name $iterm] [list $iterm]]
}
puts [arrival_line "cfg_clk flops" [tree_sinks [$block findNet cfg_clk]]]

report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
