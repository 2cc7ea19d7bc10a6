# openroad hands a script no arguments, so they come from CLOCK_REPORT_ARGS

proc fail {message} {
  puts "CLOCK_REPORT FAIL: $message"
  exit 1
}

array set option {
  -odb "" -sdc "" -corner slow -spef "" -libs "" -skew "" -bank_insertion ""
}
if {![info exists ::env(CLOCK_REPORT_ARGS)]} {
  fail "CLOCK_REPORT_ARGS is not set"
}
foreach {name value} $::env(CLOCK_REPORT_ARGS) {
  if {![info exists option($name)]} {
    fail "unknown option $name"
  }
  set option($name) $value
}
foreach name {-odb -sdc -skew} {
  if {$option($name) eq ""} {
    fail "$name is required"
  }
}
foreach path [concat $option(-odb) $option(-sdc) $option(-spef) $option(-libs)] {
  if {![file exists $path]} {
    fail "no file $path"
  }
}
if {![string is double -strict $option(-skew)]} {
  fail "-skew $option(-skew) is not a number"
}
set corner_tags {slow WC fast BC typical TC}
if {![dict exists $corner_tags $option(-corner)]} {
  fail "unknown corner $option(-corner), one of [dict keys $corner_tags]"
}
set corner $option(-corner)
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set platform $::env(FLOW_HOME)/platforms/asap7

# cell libraries of the corner, as the platform lists them
set channel [open $platform/config.mk r]
set config [string map [list "\\\n" " "] [read $channel]]
close $channel
set tag [dict get $corner_tags $corner]
if {![regexp -line "^export\\s+${tag}_NLDM_LIB_FILES_T\\s*=(.*)\$" $config -> templates]} {
  fail "no ${tag}_NLDM_LIB_FILES_T in $platform/config.mk"
}
set libraries {}
foreach flavour {R L SL} {
  foreach template $templates {
    lappend libraries [string map [list {$(LIB_DIR)} $platform/lib/NLDM PLACEHOLDER $flavour] $template]
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_64x256} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
lappend libraries {*}$option(-libs)
foreach library $libraries {
  if {![file exists $library]} {
    fail "no library $library"
  }
}

suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
if {[catch {read_db $option(-odb)} message]} {
  fail "cannot read $option(-odb): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$option(-odb) holds no block"
}

if {$option(-spef) ne ""} {
  read_spef $option(-spef)
  set parasitics [file tail $option(-spef)]
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Port budgets count from the built tree only with this flag set.
set ::clock_tree_built 1
read_sdc $option(-sdc)
set_propagated_clock [all_clocks]

# bank insertion delay, given or from the bank view
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tex_bank"} {
    lappend banks [$inst getName]
  }
}
set bank_range {}
if {[llength $banks] > 0} {
  set source $option(-bank_insertion)
  if {[string is double -strict $source]} {
    set bank_range [list $source $source $source]
  } elseif {$source ne ""} {
    if {![file exists $source]} {
      fail "no bank clock report $source"
    }
    set channel [open $source r]
    set text [read $channel]
    close $channel
    if {![regexp -line "^clock_report: tex_clk $corner registers \\d+ min (\\S+) mean (\\S+) max (\\S+)\$" $text -> low mean high]} {
      fail "no tex_clk $corner register line in $source"
    }
    set bank_range [list $low $mean $high]
  } else {
    set view ""
    foreach library $option(-libs) {
      set channel [open $library r]
      set text [read $channel]
      close $channel
      if {[regexp {cell\s*\(\s*"?tex_bank"?\s*\)} $text]} {
        set view $library
        break
      }
    }
    if {$view eq ""} {
      fail "the design holds tex_bank, but no -bank_insertion and no tex_bank view in -libs"
    }
    set values {}
    set pattern {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"}
    foreach side {min max} {
      if {![regexp [string map [list SIDE $side] $pattern] $text -> value]} {
        fail "no ${side}_clock_tree_path in $view"
      }
      lappend values $value
    }
    # The views of a bank without a tree carry a zero tree path.
    if {[lindex $values 0] == 0 && [lindex $values 1] == 0} {
      fail "$view gives a zero clock tree path, so -bank_insertion is needed"
    }
    set bank_range [list [lindex $values 0] [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}] [lindex $values 1]]
  }
}

# A sink whose net is the clock port's own, or reached through clock gates
# alone, has no tree above it.
set stage_cache [dict create]
proc net_stages {net} {
  global stage_cache
  if {[dict exists $stage_cache $net]} {
    return [dict get $stage_cache $net]
  }
  set stages 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne ""} {
    set instance [$driver getInst]
    set cell [sta::find_liberty_cell [[$instance getMaster] getName]]
    if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      set stages 1
    }
    foreach input [$instance getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK} && [$input getNet] ne "NULL"} {
        incr stages [net_stages [$input getNet]]
      }
    }
  }
  dict set stage_cache $net $stages
  return $stages
}

proc figure {value} {
  return [format %.1f $value]
}

puts "clock_report: [file tail $option(-odb)] $corner, parasitics from $parasitics"
set failures {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks {}
  foreach edge {rise fall} {
    set edge_time [sta::time_sta_ui [$clock time $edge]]
    foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {$early eq "" || $late eq ""} {
        continue
      }
      lappend sinks [list $pin [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
    }
  }
  if {[llength $sinks] == 0} {
    lappend failures "$name reaches no register"
    continue
  }

  # registers, macros and banks
  set registers {}
  set flat_sinks {}
  set bare_sinks 0
  foreach sink $sinks {
    lassign $sink pin early late
    set iterm [sta::sta_to_db_pin $pin]
    set instance [$iterm getInst]
    if {[$iterm getNet] eq "NULL" || [net_stages [$iterm getNet]] == 0} {
      incr bare_sinks
    }
    set master [$instance getMaster]
    set arrival [expr {($early + $late) / 2.0}]
    if {[$master getName] eq "tex_bank"} {
      lassign $bank_range low mean high
      puts "clock_report: $name $corner bank [get_full_name $pin] arrival [figure $arrival]\
        with bank registers [figure [expr {$early + $low}]] to [figure [expr {$late + $high}]]"
      lappend flat_sinks [expr {$early + $low}] [expr {$late + $high}]
    } elseif {[$master isBlock]} {
      puts "clock_report: $name $corner macro [get_full_name $pin] arrival [figure $arrival]\
        (early [figure $early] late [figure $late])"
      lappend flat_sinks $early $late
    } else {
      lappend registers [list $early $arrival $late]
      lappend flat_sinks $early $late
    }
  }
  if {$bare_sinks > 0} {
    lappend failures "$name has no clock buffer above $bare_sinks sinks"
  }
  if {[llength $registers] == 0} {
    lappend failures "$name reaches no standard-cell register"
    continue
  }
  set low [tcl::mathfunc::min {*}[lsearch -all -inline -index 0 -subindices $registers *]]
  set mean [expr {[tcl::mathop::+ {*}[lsearch -all -inline -index 1 -subindices $registers *]] / [llength $registers]}]
  set high [tcl::mathfunc::max {*}[lsearch -all -inline -index 2 -subindices $registers *]]
  puts "clock_report: $name $corner registers [llength $registers] min [figure $low] mean [figure $mean] max [figure $high]"
  set skew [expr {[tcl::mathfunc::max {*}$flat_sinks] - [tcl::mathfunc::min {*}$flat_sinks]}]
  puts "clock_report: $name $corner skew [figure $skew] over every sink, early to late"
  if {$skew > $option(-skew)} {
    lappend failures "$name skew [figure $skew] above $option(-skew) at $corner"
  }
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

if {[llength $failures] > 0} {
  fail [join $failures "; "]
}
puts "CLOCK_REPORT PASS"
