# usage: FEED_POINTS_ARGS="odb layer pitch_um out.toml" openroad -no_init -no_splash -exit feed_points.tcl
lassign $::env(FEED_POINTS_ARGS) odb layer_name pitch out
read_db $odb
set block [ord::get_db_block]
set unit [$block getDefUnits]
set core [$block getCoreArea]

# strap centres of each supply on the layer
proc strap_centres {net layer_name} {
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centres]
}

set step [expr {round($pitch * $unit)}]
set lines [list "# feed points on a $pitch um grid, one on the nearest $layer_name strap" \
  "# written by scripts/feed_points.tcl from [file tail $odb]" {[power]}]
foreach name {VDD VSS} {
  set centres [strap_centres [$block findNet $name] $layer_name]
  if {[llength $centres] == 0} {
    utl::error FLW 971 "no $layer_name straps on $name"
  }
  set points {}
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    set best [lindex $centres 0]
    foreach centre $centres {
      if {abs($centre - $x) < abs($best - $x)} {
        set best $centre
      }
    }
    for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
      lappend points [format {["%s", %.3f, %.3f]} $layer_name [expr {double($best) / $unit}] [expr {double($y) / $unit}]]
    }
  }
  lappend lines "sources.$name = \[\n  [join $points ",\n  "]\n\]"
  utl::info FLW 972 "$name: [llength $points] feed points on [llength $centres] straps"
}
set channel [open $out w]
puts $channel [join $lines \n]
close $channel
