# openroad hands a script no arguments, so they come from LAYOUT_SHAPES_ARGS: odb and output file
lassign $::env(LAYOUT_SHAPES_ARGS) odb_file shape_file

read_db $odb_file
set block [ord::get_db_block]
set out [open $shape_file w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# placement blockages
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# instances by kind, then by the unit their name starts with
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  } elseif {[string match hold* $name]} {
    # the resizer's hold buffers, drawn as their own kind
    set kind hold
  } elseif {[regexp {^(u_\w+)} $name -> unit]} {
    set kind $unit
  } elseif {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
    set kind flop
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
