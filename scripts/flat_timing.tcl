# sta hands a script no arguments, so they come from FLAT_TIMING_ARGS

proc fail {message} {
  puts "FLAT_TIMING FAIL: $message"
  exit 1
}

array set option {
  -top_netlist "" -bank_netlist "" -top_spef "" -bank_spef "" -sdc "" -corner slow
  -banks {u_bank0 u_bank1 u_bank2 u_bank3} -slack 0 -paths 3
}
if {![info exists ::env(FLAT_TIMING_ARGS)]} {
  fail "FLAT_TIMING_ARGS is not set"
}
foreach {name value} $::env(FLAT_TIMING_ARGS) {
  if {![info exists option($name)]} {
    fail "unknown option $name"
  }
  set option($name) $value
}
foreach name {-top_netlist -bank_netlist -sdc} {
  if {$option($name) eq ""} {
    fail "$name is required"
  }
}
foreach name {-top_netlist -bank_netlist -top_spef -bank_spef -sdc} {
  if {$option($name) ne "" && ![file exists $option($name)]} {
    fail "no file $option($name) for $name"
  }
}
if {![string is double -strict $option(-slack)]} {
  fail "-slack $option(-slack) is not a number"
}
set corner_tags {slow WC fast BC typical TC}
if {![dict exists $corner_tags $option(-corner)]} {
  fail "unknown corner $option(-corner), one of [dict keys $corner_tags]"
}
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set platform $::env(FLOW_HOME)/platforms/asap7

# cell libraries of the corner, as the platform lists them
set channel [open $platform/config.mk r]
set config [string map [list "\\\n" " "] [read $channel]]
close $channel
set tag [dict get $corner_tags $option(-corner)]
if {![regexp -line "^export\\s+${tag}_NLDM_LIB_FILES_T\\s*=(.*)\$" $config -> templates]} {
  fail "no ${tag}_NLDM_LIB_FILES_T in $platform/config.mk"
}
set libraries {}
foreach flavour {R L SL} {
  foreach template $templates {
    lappend libraries [string map [list {$(LIB_DIR)} $platform/lib/NLDM PLACEHOLDER $flavour] $template]
  }
}
# the kit's macros have one view, used at every corner
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_64x256} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
  if {![file exists $library]} {
    fail "no library $library"
  }
}

# kit liberty warnings
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}

# both levels linked flat
read_verilog $option(-top_netlist)
read_verilog $option(-bank_netlist)
link_design cribyn_tex

set leaves 0
set black_boxes {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  incr leaves
  if {[$instance liberty_cell] eq "NULL"} {
    lappend black_boxes [get_full_name $instance]
  }
}
$iterator finish
puts "flat_timing: $leaves leaf instances, [llength $black_boxes] without a liberty cell"
if {[llength $black_boxes] > 0} {
  fail "black boxes after linking: [lrange $black_boxes 0 9]"
}
foreach bank $option(-banks) {
  set instance [sta::find_instance $bank]
  if {$instance eq "NULL" || [$instance is_leaf]} {
    fail "$bank is not a linked tex_bank"
  }
}

# parasitics, the bank's once for every instance
if {$option(-top_spef) ne ""} {
  read_spef $option(-top_spef)
}
if {$option(-bank_spef) ne ""} {
  foreach bank $option(-banks) {
    read_spef -path $bank $option(-bank_spef)
  }
}

# Outputs with no load (the tree's dummy loads, unused memory bits) are listed
# as unannotated drivers, so only drivers with a load count.
proc has_load {pin} {
  set loaded 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      set loaded 1
    }
  }
  $iterator finish
  return $loaded
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set section ""
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
    set section [expr {$partial eq "" ? "unannotated" : "partially unannotated"}]
    puts "flat_timing: $line"
  } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      fail "annotation report names an unknown pin $name"
    }
    if {[has_load $pin]} {
      lappend unannotated "$name ($section)"
    }
  } else {
    fail "unparsed line in the annotation report: $line"
  }
}
if {$section eq ""} {
  fail "no annotation report"
}
if {[llength $unannotated] > 0} {
  puts "flat_timing: [llength $unannotated] loaded drivers without parasitics, the first:"
  foreach driver [lrange $unannotated 0 9] {
    puts "  $driver"
  }
  fail "parasitics missing on [llength $unannotated] nets"
}

# Port budgets count from the built tree only with this flag set.
set ::clock_tree_built 1
read_sdc $option(-sdc)
set_propagated_clock [all_clocks]

# The banks' data macros are leaf cells here, and have only a typical view,
# so they get the bank's own 10% on each side. The top's constraints cannot
# name them, since the top's own runs see the bank as one cell.
set bank_macros [get_lib_cells -quiet */fakeram_256x128]
if {[llength $bank_macros] == 0} {
  fail "no fakeram_256x128 in the flat netlist"
}
set_timing_derate -early 0.90 -cell_delay $bank_macros
set_timing_derate -late 1.10 -cell_delay $bank_macros

# results
set results {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e20} {
    fail "no $check path is timed"
  }
  set wns [sta::time_sta_ui $worst]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts [format "flat_timing: %s %s %s wns %.1f tns %.1f" [file rootname [file tail $option(-sdc)]] \
    $option(-corner) $check $wns $tns]
  lappend results $check $wns
}
foreach side {max min} {
  report_checks -path_delay $side -group_path_count $option(-paths) -digits 1
}

set misses {}
dict for {check wns} $results {
  if {$wns < $option(-slack)} {
    lappend misses [format "%s wns %.1f below %s" $check $wns $option(-slack)]
  }
}
if {[llength $misses] > 0} {
  fail [join $misses "; "]
}
puts "FLAT_TIMING PASS"
