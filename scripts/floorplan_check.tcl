# openroad hands a script no arguments, so they come from FLOORPLAN_CHECK_ARGS

set problems {}

proc report {item value good} {
  if {$good} {
    puts "floorplan_check: $item: $value"
  } else {
    puts "floorplan_check: $item: $value FAIL"
    lappend ::problems $item
  }
}

proc finish {} {
  if {[llength $::problems] > 0} {
    puts "FLOORPLAN_CHECK FAIL: [join [lsort -unique $::problems] {, }]"
    exit 1
  }
  puts "FLOORPLAN_CHECK PASS"
  exit 0
}

proc abort {message} {
  puts "FLOORPLAN_CHECK FAIL: $message"
  exit 1
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return -1
  }
  return $number
}

# make-style settings, last assignment wins and nothing is expanded
proc read_config {path} {
  set settings [dict create]
  set channel [open $path r]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
  return $settings
}

# An entry is a port, a range name[high:low] or a bus name for all its bits,
# most significant first.
proc read_pin_order {path} {
  set block [ord::get_db_block]
  set channel [open $path r]
  set pins {}
  foreach entry [split [read $channel] \n] {
    set entry [string trim $entry]
    if {$entry eq "" || [string index $entry 0] eq "#"} {
      continue
    }
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> name first last]} {
      set step [expr {$first > $last ? -1 : 1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend pins "$name\[$bit\]"
      }
    } elseif {[$block findBTerm $entry] ne "NULL"} {
      lappend pins $entry
    } else {
      set bits {}
      foreach bterm [$block getBTerms] {
        if {[regexp "^${entry}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
          lappend bits $bit
        }
      }
      if {[llength $bits] == 0} {
        report "pin order entry $entry" "matches no port" 0
      }
      foreach bit [lsort -integer -decreasing $bits] {
        lappend pins "$entry\[$bit\]"
      }
    }
  }
  close $channel
  return $pins
}

proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    return unplaced
  }
  set edges {}
  foreach bpin $bpins {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      return unplaced
    }
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        lappend edges west
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend edges east
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend edges north
      } elseif {[$box yMin] <= [$die yMin]} {
        lappend edges south
      } else {
        lappend edges inside
      }
    }
  }
  return [lsort -unique $edges]
}

# place of a pin along its edge, y on the west and east edges, x on the others
proc pin_along {bterm edge} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {$edge in {west east}} {
    return [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# standard cells and macros, without tap and filler cells
proc instance_area {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# side of a macro that holds its signal pins
proc pin_side {inst} {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    lappend sides [expr {([$pin xMin] + [$pin xMax]) / 2.0 < $centre ? "west" : "east"}]
  }
  return [lsort -unique $sides]
}

# arguments
set arguments $argv
if {[llength $arguments] == 0 && [info exists env(FLOORPLAN_CHECK_ARGS)]} {
  set arguments $env(FLOORPLAN_CHECK_ARGS)
}
array set option {
  -odb "" -area_odb "" -config "" -pins "" -chains 8 -max_layer M5
  -aspect 1.5 -aspect_tolerance 2 -utilization 54 -utilization_tolerance 3
  -macro_master "" -north_margin 5.0 -centre_tolerance 0.5 -halo ""
  -max_power_layer "" -same_x ""
}
foreach {name value} $arguments {
  if {![info exists option($name)]} {
    abort "unknown option $name"
  }
  set option($name) $value
}
foreach name {-odb -config -pins} {
  if {$option($name) eq ""} {
    abort "$name is required"
  }
}
if {$option(-area_odb) eq ""} {
  set option(-area_odb) [file join [file dirname $option(-odb)] 2_1_floorplan.odb]
}
foreach name {-odb -area_odb -config} {
  if {![file exists $option($name)]} {
    abort "no file $option($name) for $name"
  }
}
set settings [read_config $option(-config)]

# placed design
if {[catch {read_db $option(-odb)} message]} {
  abort "cannot read $option(-odb): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  abort "$option(-odb) holds no block"
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
if {$core_width <= 0 || $core_height <= 0} {
  abort "$option(-odb) has no core area"
}

lassign [instance_area $block] placed_cells placed_macros
set placed_area [expr {$placed_cells + $placed_macros}]
puts [format "floorplan_check: placed utilization: %.1f%%, for information" \
  [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

# area at floorplan time
# The floorplan database holds the synthesized netlist after the scan swap and
# before tap cells and placement buffers.
set floorplan_db [odb::dbDatabase_create]
if {[catch {odb::read_db $floorplan_db $option(-area_odb)} message]} {
  abort "cannot read $option(-area_odb): $message"
}
set floorplan_block [[$floorplan_db getChip] getBlock]
lassign [instance_area $floorplan_block] cell_area macro_area
set floorplan_core [$floorplan_block getCoreArea]
set core_area [expr {[microns [$floorplan_core dx]] * [microns [$floorplan_core dy]]}]
if {$core_area <= 0} {
  abort "$option(-area_odb) has no core area"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_text [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
# A level whose specification gives no starting utilization (the top's
# outline is fixed by its banks and channels) passes -utilization none, and
# the figure is printed, not judged.
if {$option(-utilization) eq "none"} {
  puts "floorplan_check: starting utilization: $utilization_text, for information (no target)"
} else {
  report "starting utilization" $utilization_text \
    [expr {abs($utilization - $option(-utilization)) <= $option(-utilization_tolerance)}]
}

set synth_odb [file join [file dirname $option(-area_odb)] 1_synth.odb]
if {[file exists $synth_odb]} {
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db $synth_odb
  lassign [instance_area [[$synth_db getChip] getBlock]] synth_cells synth_macros
  puts [format "floorplan_check: utilization before the scan swap: %.1f%%, for information" \
    [expr {100.0 * ($synth_cells + $synth_macros) / $core_area}]]
}

# core shape
set aspect [expr {$core_height / $core_width}]
report "core aspect ratio" [format "%.3f (%.2f x %.2f um)" $aspect $core_width $core_height] \
  [expr {abs($aspect / $option(-aspect) - 1.0) * 100.0 <= $option(-aspect_tolerance)}]

# macro keep-outs
# A keep-out counts when the macro has a halo, a placement blockage covers the
# ring, or no placement row enters the ring (tapcell cuts the rows this way).
if {$option(-halo) eq ""} {
  if {![dict exists $settings MACRO_PLACE_HALO]} {
    abort "no -halo and no MACRO_PLACE_HALO in $option(-config)"
  }
  set option(-halo) [dict get $settings MACRO_PLACE_HALO]
}
lassign $option(-halo) halo_x halo_y
set units [$block getDefUnits]
set halo_dx [expr {round($halo_x * $units)}]
set halo_dy [expr {round($halo_y * $units)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set ring_x0 [expr {max([$box xMin] - $halo_dx, [$core xMin])}]
  set ring_y0 [expr {max([$box yMin] - $halo_dy, [$core yMin])}]
  set ring_x1 [expr {min([$box xMax] + $halo_dx, [$core xMax])}]
  set ring_y1 [expr {min([$box yMax] + $halo_dy, [$core yMax])}]

  set kinds {}
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend kinds "instance halo"
  }
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $ring_x0 && [$area yMin] <= $ring_y0 && [$area xMax] >= $ring_x1 && [$area yMax] >= $ring_y1} {
      lappend kinds "placement blockage"
      break
    }
  }
  set rows_inside 0
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMax] > $ring_x0 && [$area xMin] < $ring_x1 && [$area yMax] > $ring_y0 && [$area yMin] < $ring_y1} {
      incr rows_inside
    }
  }
  if {$rows_inside == 0} {
    lappend kinds "rows cut"
  }
  report "keep-out of [$inst getName] ($halo_x x $halo_y um)" \
    [expr {[llength $kinds] > 0 ? [join $kinds ", "] : "none, $rows_inside rows enter it"}] \
    [expr {[llength $kinds] > 0}]
}

# data macro pair on the vertical centre line
if {$option(-macro_master) ne ""} {
  set pair {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $option(-macro_master)} {
      lappend pair [list $inst [microns [[$inst getBBox] xMin]]]
    }
  }
  if {[llength $pair] != 2} {
    report "$option(-macro_master) macros" "[llength $pair] found, 2 expected" 0
  } else {
    set pair [lsort -real -index 1 $pair]
    set west [lindex $pair 0 0]
    set east [lindex $pair 1 0]
    set centre [expr {$core_x + $core_width / 2.0}]
    set core_top [expr {$core_y + $core_height}]
    set west_edge [microns [[$west getBBox] xMax]]
    set east_edge [microns [[$east getBBox] xMin]]
    report "macros back to back on the centre line x = [format %.2f $centre] um" \
      [format "west ends at %.2f, east starts at %.2f" $west_edge $east_edge] \
      [expr {abs($west_edge - $centre) <= $option(-centre_tolerance) && abs($east_edge - $centre) <= $option(-centre_tolerance)}]
    foreach inst [list $west $east] side {west east} orient {R0 MY} {
      set box [$inst getBBox]
      set top [microns [$box yMax]]
      set middle [expr {([microns [$box yMin]] + $top) / 2.0}]
      report "[$inst getName] in the north part" \
        [format "top %.2f of core top %.2f, centre y %.2f" $top $core_top $middle] \
        [expr {$core_top - $top <= $option(-north_margin) && $middle > $core_y + $core_height / 2.0}]
      report "[$inst getName] orientation" [$inst getOrient] [expr {[$inst getOrient] eq $orient}]
      set sides [pin_side $inst]
      report "[$inst getName] pins face" $sides [expr {$sides eq $side}]
    }
  }
}

# pin edges
set listed {}
foreach {edge path} $option(-pins) {
  if {![file exists $path]} {
    abort "no pin order file $path"
  }
  set wrong {}
  set pins [read_pin_order $path]
  foreach pin $pins {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      lappend wrong "$pin missing"
      continue
    }
    set found [pin_edge $bterm]
    if {$found ne $edge} {
      lappend wrong "$pin on $found"
    }
  }
  report "$edge edge pins from [file tail $path]" \
    "[llength $pins] listed, [llength $wrong] elsewhere[expr {[llength $wrong] > 0 ? " ([join [lrange $wrong 0 4] {, }])" : ""}]" \
    [expr {[llength $wrong] == 0 && [llength $pins] > 0}]
  set listed [concat $listed $pins]

  # The flow places a west or east file from north to south, and a north or
  # south file from west to east.
  set direction [expr {$edge in {west east} ? -1 : 1}]
  set swapped {}
  set previous {}
  foreach pin $pins {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL" || [pin_edge $bterm] ne $edge} {
      continue
    }
    set along [pin_along $bterm $edge]
    if {[llength $previous] > 0 && ($along - [lindex $previous 1]) * $direction <= 0} {
      lappend swapped "$pin placed before [lindex $previous 0]"
    }
    set previous [list $pin $along]
  }
  report "$edge edge pin order from [file tail $path]" \
    "[llength $swapped] out of order[expr {[llength $swapped] > 0 ? " ([join [lrange $swapped 0 4] {, }])" : ""}]" \
    [expr {[llength $swapped] == 0}]
}
set unlisted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
    lappend unlisted [$bterm getName]
  }
}
report "ports in no pin order file" [llength $unlisted] [expr {[llength $unlisted] == 0}]

# Pairs of buses whose bit i stand at the same x on their edges (-same_x
# {first second}: the pass-through bus runs straight north, each lsu_out[i]
# over its lsu_in[i]).
foreach {first second} $option(-same_x) {
  set pairs 0
  set apart {}
  foreach bterm [$block getBTerms] {
    if {![regexp "^${first}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      continue
    }
    set partner [$block findBTerm "$second\[$bit\]"]
    if {$partner eq "NULL" || [llength [$bterm getBPins]] == 0 || [llength [$partner getBPins]] == 0} {
      lappend apart "$second\[$bit\] missing"
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set other [[lindex [$partner getBPins] 0] getBBox]
    if {[$box xMin] + [$box xMax] != [$other xMin] + [$other xMax]} {
      lappend apart "$second\[$bit\]"
    }
    incr pairs
  }
  report "$second at the x of $first" \
    "$pairs pairs, [llength $apart] apart[expr {[llength $apart] > 0 ? " ([join [lrange $apart 0 4] {, }])" : ""}]" \
    [expr {$pairs > 0 && [llength $apart] == 0}]
}

# scan chains
# A chain counts when its scan_in reaches a cell and its scan_out is driven by
# a cell other than a tie cell.
set chains 0
set scan_ports 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  incr scan_ports
  set input_net [$bterm getNet]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input_net eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$input_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set driven 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set driven 1
    }
  }
  if {$loads > 0 && $driven} {
    incr chains
  }
}
report "scan chains connected" "$chains of $scan_ports scan_in ports" [expr {$chains == $option(-chains)}]

# routing layers
set limit [layer_number $option(-max_layer)]
if {$limit < 0} {
  abort "bad -max_layer $option(-max_layer)"
}
if {![dict exists $settings MAX_ROUTING_LAYER]} {
  report "MAX_ROUTING_LAYER" "not set in [file tail $option(-config)]" 0
}
dict for {name value} $settings {
  if {[layer_number $value] >= 0 || [string match *LAYER* $name]} {
    set number [layer_number $value]
    report "setting $name" $value [expr {$number >= 0 && $number <= $limit}]
  }
}
# Supply pins are held to -max_power_layer: a top is fed from above its
# routing layers, a partition is joined at its own top layer.
if {$option(-max_power_layer) eq ""} {
  set option(-max_power_layer) $option(-max_layer)
}
set power_limit [layer_number $option(-max_power_layer)]
if {$power_limit < 0} {
  abort "bad -max_power_layer $option(-max_power_layer)"
}
set high_pins 0
set high_power_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set number [layer_number [[$box getTechLayer] getName]]
      if {$supply && $number > $power_limit} {
        incr high_power_pins
      } elseif {!$supply && $number > $limit} {
        incr high_pins
      }
    }
  }
}
report "signal pins above $option(-max_layer)" $high_pins [expr {$high_pins == 0}]
report "supply pins above $option(-max_power_layer)" $high_power_pins [expr {$high_power_pins == 0}]

finish
