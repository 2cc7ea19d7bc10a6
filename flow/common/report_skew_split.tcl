# Report: splits each failing setup path into clock skew and data path, so
# that a miss can be told apart as the tree's or the logic's. Run in the
# flow's environment (make ... run RUN_SCRIPT=...), on the stage database
# REPORT_DB (default 5_1_grt.odb) with its SDC, at the slow corner; global
# route parasitics where the database has routes, placement ones otherwise.
# It decides nothing: it prints, for each register-to-register path, its
# slack, the capture clock pin's arrival less the launch clock pin's, and
# the slack that would be left with the two arrivals equal.
# A stage may source it on its own loaded design with its parasitics, with
# ::skew_split_channel open on its report.
set out stdout
if {[info exists ::skew_split_channel]} {
  set out $::skew_split_channel
  set stage "this stage"
} else {
  source $::env(SCRIPTS_DIR)/load.tcl
  set stage [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "5_1_grt.odb"}]
  load_design $stage [file rootname $stage].sdc
  if {[file exists $::env(TOP_FLOW)/bank_route_liberty.tcl] && [llength [get_cells -quiet -hierarchical -filter "ref_name==tex_bank_route"]] > 0} {
    source $::env(TOP_FLOW)/bank_route_liberty.tcl
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    # the clock wires as the top's tree and repair estimate them; without
    # this the platform's 51 ohm/um gave the clocks more skew than the flow
    # saw (the splits of top-cts-07 and top-cts-08)
    if {[info exists ::env(TOP_FLOW)]} {
      set_wire_rc -clock -layers {M5 M6}
    }
    estimate_parasitics -placement
  }
}
set count [expr {[info exists ::env(REPORT_PATHS)] ? $::env(REPORT_PATHS) : 2000}]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 -slack_max 0]
# the path objects are read out before any arrival is asked for, which
# updates the timing and frees them
set rows {}
foreach path $paths {
  lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set timed 0
set meet 0
set kinds [dict create ena 0 d 0 port 0 other 0]
foreach row $rows {
  lassign $row slack start end
  set start_pin [get_pins -quiet $start]
  set end_pin [get_pins -quiet $end]
  if {$start_pin eq "" || $end_pin eq ""} {
    dict incr kinds port
    puts $out [format "skew split: %-70s slack %7.1f port path from %s" $end $slack $start]
    continue
  }
  set launch [get_pins -quiet -of_objects [get_cells -of_objects $start_pin] -filter "name==CLK"]
  set capture [get_pins -quiet -of_objects [get_cells -of_objects $end_pin] -filter "name==CLK"]
  if {$launch eq "" || $capture eq ""} {
    dict incr kinds other
    puts $out [format "skew split: %-70s slack %7.1f no register clock pin at one end, from %s" $end $slack $start]
    continue
  }
  set skew [expr {[get_property $capture arrival_max_rise] - [get_property $launch arrival_max_rise]}]
  set zero [expr {$slack - $skew}]
  incr timed
  if {$zero >= 0} {
    incr meet
  }
  dict incr kinds [expr {[string match */ENA $end] ? "ena" : "d"}]
  puts $out [format "skew split: %-70s slack %7.1f skew %7.1f zero-skew %7.1f from %s" $end $slack $skew $zero $start]
}
puts $out "skew split: $stage, [llength $rows] failing endpoints; $timed register to register, of which $meet meet with equal clock arrivals; clock gate enables [dict get $kinds ena], data pins [dict get $kinds d], port paths [dict get $kinds port], other [dict get $kinds other]"
