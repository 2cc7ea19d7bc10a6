#!/usr/bin/env tclsh

proc fail {message} {
  puts "SCAN_FLUSH FAIL: $message"
  exit 1
}

set root [file normalize [file join [file dirname [info script]] ..]]
array set option [list -netlist "" -odb "" -top "" -chains "" -clocks tex_clk -models "" \
  -lengths "" -spread 1 -groups "" -bound 2048 -work [file join $root build checks scan_flush]]
foreach {name value} $argv {
  if {![info exists option($name)]} {
    fail "unknown option $name"
  }
  set option($name) $value
}
if {($option(-netlist) eq "") == ($option(-odb) eq "") || $option(-top) eq ""
    || ![string is integer -strict $option(-chains)] || $option(-chains) < 1} {
  fail "usage: -netlist FILE or -odb FILE, -top MODULE, -chains N, optional -clocks -models -lengths -spread -groups -bound -work"
}
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set chains $option(-chains)
set work [file normalize $option(-work)]
file delete -force $work
file mkdir $work

# netlist, written from a database when one is given
if {$option(-odb) ne ""} {
  set odb [file normalize $option(-odb)]
  if {![file exists $odb]} {
    fail "no database $odb"
  }
  set netlist [file join $work netlist.v]
  set script [open [file join $work write_netlist.tcl] w]
  puts $script "read_db {$odb}"
  puts $script "write_verilog {$netlist}"
  close $script
  if {[catch {exec openroad -no_init -no_splash -threads 1 -exit [file join $work write_netlist.tcl] \
      > [file join $work write_netlist.log] 2>@1} message]} {
    fail "openroad could not write the netlist: $message"
  }
} else {
  set netlist [file normalize $option(-netlist)]
}
if {![file exists $netlist]} {
  fail "no netlist $netlist"
}
set channel [open $netlist r]
set netlist_text [read $channel]
close $channel

# ports of the top module
if {![regexp -indices "(?:^|\n)module\\s+$option(-top)\\s*\\(" $netlist_text start]} {
  fail "module $option(-top) not found in $netlist"
}
set end [string first "\nendmodule" $netlist_text [lindex $start 1]]
set body [string range $netlist_text [lindex $start 1] $end]
set ports {}
foreach line [split $body \n] {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
    set width [expr {$high eq "" ? 1 : abs($high - $low) + 1}]
    lappend ports [list $name $direction $width]
  }
}
if {[llength $ports] == 0} {
  fail "no port declarations found in module $option(-top)"
}

# scan flops on the chains
set flop_count [regexp -all {\n\s*SDF[HL]x\d+_ASAP7_75t_\w+\s} $netlist_text]
set plain_flops [regexp -all {\n\s*DFF[HL]\w*_ASAP7_75t_\w+\s} $netlist_text]
if {$plain_flops > 0} {
  fail "$plain_flops flops without scan in the netlist"
}

# dut instance
set scan_ports 0
set instance "  $option(-top) dut (\n"
set connections {}
foreach port $ports {
  lassign $port name direction width
  if {$name in $option(-clocks)} {
    lappend connections "    .$name (shift_clock)"
  } elseif {$name eq "scan_en"} {
    lappend connections "    .$name (scan_enable)"
    incr scan_ports
  } elseif {$name in {scan_in scan_out}} {
    if {$width != $chains} {
      fail "$name is $width bits wide, $chains chains expected"
    }
    lappend connections "    .$name ([expr {$name eq "scan_in" ? "chain_in" : "chain_out"}])"
    incr scan_ports
  } elseif {$direction eq "input"} {
    lappend connections "    .$name ($width'b0)"
  } else {
    lappend connections "    .$name ()"
  }
}
if {$scan_ports != 3} {
  fail "scan_en, scan_in and scan_out are not all ports of $option(-top)"
}
foreach clock $option(-clocks) {
  if {[lsearch -index 0 $ports $clock] < 0} {
    fail "clock $clock is not a port of $option(-top)"
  }
}
append instance [join $connections ",\n"] "\n  );\n"
set channel [open [file join $work scan_flush_dut.svh] w]
puts -nonewline $channel $instance
close $channel

# cell models for every threshold voltage
# The stock files carry only the RVT names, so each is copied with the cell
# names renamed. Their clock gates are replaced by a plain latch model, and the
# shared primitives are guarded by the stock files' own defines.
set stock [file join $::env(FLOW_HOME) platforms asap7 verilog stdcell]
set stock_files [glob -nocomplain [file join $stock asap7sc7p5t_*.v]]
lappend stock_files [file join $stock empty.v]
if {[llength $stock_files] < 2} {
  fail "no ASAP7 cell models under $stock"
}
set model_files {}
foreach suffix {R L SL} {
  foreach file $stock_files {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    set kept {}
    set skip 0
    foreach line [split $text \n] {
      if {[string match "module ICG*" $line]} {
        set skip 1
      }
      if {!$skip} {
        lappend kept $line
      }
      if {[string match "endmodule*" $line]} {
        set skip 0
      }
    }
    set text [join $kept \n]
    regsub -all -line {^(module \w+)_ASAP7_75t_R\y} $text "\\1_ASAP7_75t_$suffix" text
    set copy [file join $work cells_${suffix}_[file tail $file]]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    lappend model_files $copy
  }
}

# A model netlist (a hardened block's) adds its scan flops once for each
# instance of its modules in the netlist, and its clock gates to the models.
set model_texts {}
foreach model $option(-models) {
  set model [file normalize [file join $root $model]]
  if {![file exists $model]} {
    fail "no model $model"
  }
  set channel [open $model r]
  set model_text [read $channel]
  close $channel
  lappend model_texts $model_text
  foreach {whole module} [regexp -all -inline {(?:^|\n)module\s+(\w+)\s*\(} $model_text] {
    set start [string first $whole $model_text]
    set end [string first "\nendmodule" $model_text $start]
    set module_flops [regexp -all {\n\s*SDF[HL]x\d+_ASAP7_75t_\w+\s} [string range $model_text $start $end]]
    set instances [regexp -all "\\n\\s*$module\\s+\\S+\\s*\\(" $netlist_text]
    incr flop_count [expr {$module_flops * $instances}]
  }
}

set clock_gates [lsort -unique [regexp -all -inline {ICG\w+_ASAP7_75t_\w+} [join [concat [list $netlist_text] $model_texts]]]]
set channel [open [file join $work clock_gates.v] w]
puts $channel "`timescale 1ns/10ps"
foreach gate $clock_gates {
  puts $channel "module $gate (GCLK, ENA, SE, CLK);"
  puts $channel "  output GCLK;"
  puts $channel "  input ENA, SE, CLK;"
  puts $channel "  reg enable_latch;"
  puts $channel "  always @(CLK or ENA or SE)"
  puts $channel "    if (!CLK)"
  puts $channel "      enable_latch <= ENA | SE;"
  puts $channel "  assign GCLK = CLK & enable_latch;"
  puts $channel "endmodule"
}
close $channel
lappend model_files [file join $work clock_gates.v]

foreach model $option(-models) {
  set model [file normalize [file join $root $model]]
  if {![file exists $model]} {
    fail "no model $model"
  }
  lappend model_files $model
}

# compile and shift
set compile_log [file join $work compile.log]
set image [file join $work scan_flush.vvp]
set command [list iverilog -g2012 -o $image -s scan_flush -I $work \
  -Pscan_flush.CHAINS=$chains -Pscan_flush.BOUND=$option(-bound) \
  {*}$model_files $netlist [file join $root scripts scan_flush.sv]]
if {[catch {exec {*}$command > $compile_log 2>@1} message]} {
  fail "compile error, see $compile_log"
}
set sim_log [file join $work sim.log]
if {[catch {exec timeout 1800 vvp -n $image > $sim_log 2>@1} message]} {
  fail "simulation did not finish cleanly ($message), see $sim_log"
}

# chain report
set channel [open $sim_log r]
set lines [split [read $channel] \n]
close $channel
set lengths [lrepeat $chains ""]
set errors {}
set done 0
foreach line $lines {
  if {[regexp {^chain (\d+) length (\d+) inverted ([01])$} $line -> chain length inverted]} {
    lset lengths $chain $length
    puts $line
    if {$length == 0} {
      lappend errors "chain $chain is a plain wire"
    }
  } elseif {[regexp {^chain (\d+) broken} $line -> chain]} {
    lset lengths $chain broken
    puts $line
    lappend errors "chain $chain broken"
  } elseif {[string match "chain *" $line]} {
    fail "unparsed line: $line"
  } elseif {[string match "scan_flush: analysis done*" $line]} {
    set done 1
  }
}
if {!$done} {
  fail "no analysis line in $sim_log"
}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {[lindex $lengths $chain] eq ""} {
    fail "no result for chain $chain"
  }
}

if {[llength $errors] == 0} {
  set total [tcl::mathop::+ {*}$lengths]
  if {$total != $flop_count} {
    lappend errors "chains hold $total flops, the netlist has $flop_count scan flops"
  }
  # chains are balanced within each group: by default all of them, or the
  # group sizes given in order (a top's own chains, then its blocks')
  set groups [expr {$option(-groups) eq "" ? [list $chains] : $option(-groups)}]
  if {[tcl::mathop::+ {*}$groups] != $chains} {
    fail "groups $groups do not add up to $chains chains"
  }
  set first 0
  foreach size $groups {
    set group [lrange $lengths $first [expr {$first + $size - 1}]]
    set spread [expr {[tcl::mathfunc::max {*}$group] - [tcl::mathfunc::min {*}$group]}]
    if {$spread > $option(-spread)} {
      lappend errors "lengths of chains $first to [expr {$first + $size - 1}] differ by $spread, at most $option(-spread) allowed"
    }
    incr first $size
  }
  if {$option(-lengths) ne "" && $option(-lengths) ne $lengths} {
    lappend errors "lengths $lengths, expected $option(-lengths)"
  }
}

if {[llength $errors] > 0} {
  fail [join $errors "; "]
}
puts "SCAN_FLUSH PASS: $chains chains, lengths $lengths, $flop_count scan flops"
