# Routing the router's violations again, for the ECO stages of both levels
# (flow/tex_bank/eco.tcl, flow/cribyn_tex/eco.tcl). The nets that a router
# report names lose their wires, and the detailed router, which keeps every
# net that still has its wires, routes them again and repairs what is left
# where it is.

# Nets named in a router report, as {violation_count nets}. A clock net is
# kept as routed where the violation names a signal net as well, so that the
# signal net goes round it; where its other party is a supply net (a strap)
# it has no other way out, and it is routed again too, with the layers that
# its tree was built for. prefix names the stage in the messages.
proc drc_report_nets {report_file prefix} {
  if {![file exists $report_file]} {
    utl::error FLW 969 "$prefix: no router report $report_file"
  }
  set channel [open $report_file r]
  set report [read $channel]
  close $channel
  set count [regexp -all {violation type} $report]
  if {[string trim $report] ne "" && $count == 0} {
    utl::error FLW 969 "$prefix: no violation found in the router report $report_file"
  }
  set block [ord::get_db_block]
  set nets {}
  set kept {}
  foreach {all srcs} [regexp -all -inline {srcs:([^\n]*)} $report] {
    set signal {}
    set clock {}
    set supply 0
    foreach name [regexp -all -inline {net:\S+} $srcs] {
      # the report writes a net as the database names it, escapes and all
      set net [$block findNet [string range $name 4 end]]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} [string range $name 4 end]]]
      }
      if {$net eq "NULL"} {
        puts "$prefix: $name is no net of the block"
      } elseif {[$net isSpecial]} {
        incr supply
      } elseif {[$net getSigType] eq "CLOCK"} {
        lappend clock $net
      } else {
        lappend signal $net
      }
    }
    lappend nets {*}$signal
    if {[llength $signal] == 0} {
      lappend nets {*}$clock
    } else {
      lappend kept {*}$clock
    }
  }
  set nets [lsort -unique $nets]
  set kept [lsort -unique $kept]
  if {[llength $kept] > 0} {
    set names {}
    foreach net $kept {
      lappend names [$net getName]
    }
    puts "$prefix: clock nets that meet a signal net in the router report, kept: [join $names { }]"
  }
  return [list $count $nets]
}

proc clear_wires {nets} {
  set cleared 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

# Rounds of routing the violations again, until none is left, a round leaves
# no fewer than the one before, or max_rounds. The report written by each
# detailed route is report_file; the first round reads first_report. Needs
# the global router set up (layers and adjustments). Returns the violations
# left.
proc drc_reroute_rounds {first_report report_file max_rounds drt_args prefix} {
  set source $first_report
  set last_count -1
  for {set round 1} {$round <= $max_rounds} {incr round} {
    lassign [drc_report_nets $source $prefix] count nets
    if {$count == 0} {
      puts "$prefix: no router violation left before round $round"
      return 0
    }
    if {$last_count >= 0 && $count >= $last_count} {
      puts "$prefix: $count router violations, no fewer than the $last_count before round [expr {$round - 1}]; no more rounds"
      return $count
    }
    set last_count $count
    global_route -start_incremental
    set cleared [clear_wires $nets]
    set names {}
    foreach net $nets {
      lappend names [$net getName]
    }
    puts "$prefix: $count router violations name [llength $nets] nets; $cleared lose their wires (round $round): [join $names { }]"
    if {$cleared == 0} {
      utl::warn FLW 943 "$prefix: the router's violations name no net that could be routed again; $count left"
      global_route -end_incremental
      return $count
    }
    global_route -end_incremental
    set route_start [clock seconds]
    # a report left from before must not be read as this route's
    file delete -force $report_file
    detailed_route {*}$drt_args -output_drc $report_file
    puts [format "%s: detailed route of violation round %d, %.1f min" $prefix $round [expr {([clock seconds] - $route_start) / 60.0}]]
    set source $report_file
  }
  lassign [drc_report_nets $source $prefix] count nets
  return $count
}
