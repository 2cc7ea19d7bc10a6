set block [ord::get_db_block]
set die [$block getDieArea]
set die_west [expr {[$die xMin] / 1000.0}]
set die_east [expr {[$die xMax] / 1000.0}]
set die_north [expr {[$die yMax] / 1000.0}]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / 1000.0}]
set core_east [expr {[$core xMax] / 1000.0}]
set core_south [expr {[$core yMin] / 1000.0}]
set core_north [expr {[$core yMax] / 1000.0}]

# An entry is a port, whose bits go most significant first, or a range
# name[first:last] in the written order.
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
        utl::error FLW 931 "pin order entry $entry matches no port"
      }
      foreach bit [lsort -integer -decreasing $bits] {
        lappend pins "$entry\[$bit\]"
      }
    }
  }
  close $channel
  foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} {
      utl::error FLW 932 "pin $pin in $path is no port"
    }
  }
  return $pins
}

# Spread pins evenly from first to last along one edge, each on a track of its layer.
proc place_row {pins layer edge first last} {
  set die [[ord::get_db_block] getDieArea]
  set track [dict get {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}} $layer]
  lassign $track offset pitch
  set size [dict get {M4 {0.192 0.024} M5 {0.024 0.192} M6 {0.256 0.032} M7 {0.032 0.256}} $layer]
  set count [llength $pins]
  set step [expr {($last - $first) / max($count - 1, 1)}]
  set places {}
  set index 0
  foreach pin $pins {
    set along [expr {$first + $index * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / 1000.0}] $along] }
      east  { set location [list [expr {[$die xMax] / 1000.0}] $along] }
      south { set location [list $along [expr {[$die yMin] / 1000.0}]] }
      north { set location [list $along [expr {[$die yMax] / 1000.0}]] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend places $along
    incr index
  }
  return $places
}

set flow $::env(TOP_FLOW)
set fill_ram [[ord::get_db] findMaster fakeram7_64x256]
set fill_ram_south [expr {$core_north - [$fill_ram getHeight] / 1000.0 - 2.16}]
set die_centre [expr {($die_west + $die_east) / 2.0}]

# quad request, west edge, first entry northmost
set west_pins [read_pin_order $flow/pins_west.txt]
place_row $west_pins M4 west [expr {$core_north - 20.0}] [expr {$core_south + 20.0}]

# texel return, east edge below the fill buffer
set east_pins [read_pin_order $flow/pins_east.txt]
place_row $east_pins M4 east [expr {$fill_ram_south - 2.0}] [expr {$core_south + 2.0}]

# Pass-through bus on M7, bit 0 westmost: lsu_in on the south edge in the
# order of pins_south.txt, lsu_out on the north edge in the order of
# pins_north_pass.txt, the i-th pin of the second at the x of the i-th of the
# first, so that each bit runs straight north over the banks. The bus keeps
# to the width of the bank array, because M7 over the strips is needed by
# their own logic and M7 over the banks is free.
set bank [[ord::get_db] findMaster tex_bank]
set array_west [expr {round($::env(TOP_WEST_STRIP) / 0.054) * 0.054}]
set array_east [expr {$array_west + 2 * [$bank getWidth] / 1000.0 + $::env(TOP_CHANNEL)}]
set lsu_in [read_pin_order $flow/pins_south.txt]
set lsu_x [place_row $lsu_in M7 south [expr {$array_west + 1.0}] [expr {$array_east - 1.0}]]
set lsu_out [read_pin_order $flow/pins_north_pass.txt]
if {[llength $lsu_out] != [llength $lsu_in]} {
  utl::error FLW 935 "pins_north_pass.txt lists [llength $lsu_out] pins, pins_south.txt [llength $lsu_in]"
}
foreach pin $lsu_out x $lsu_x {
  place_pin -pin_name $pin -layer M7 -location [list $x $die_north] -pin_size {0.032 0.256} -force_to_die_boundary
}

# clocks, resets and scan on the west half of the north edge
set control_pins [read_pin_order $flow/pins_north_control.txt]
place_row $control_pins M5 north [expr {$core_west + 10.0}] [expr {$die_centre - 2.0}]

# l2 link and register port on the east half, over the fill buffer and miss logic
set link_pins [read_pin_order $flow/pins_north_link.txt]
place_row $link_pins M5 north [expr {$die_centre + 2.0}] [expr {$core_east - 1.0}]

# every port must have a place
set placed [concat $west_pins $east_pins $lsu_in $lsu_out $control_pins $link_pins]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $placed} {
    utl::error FLW 933 "port [$bterm getName] is in no pin order file"
  }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
  utl::error FLW 934 "a port is listed twice in the pin order files"
}
