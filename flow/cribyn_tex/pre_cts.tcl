# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M5 and above, and M5 has 19.
set_wire_rc -clock -layer M5

# The tree builder puts every pin that is not a register clock (banks,
# memories, clock gates) on one macro tree, which clocked the gates up to
# 400 ps ahead of the flops that drive their enables. These pins leave
# tex_clk here, so that the builder makes a plain register tree, and are
# hung back at their own arrival after it.
set ::memory_clock_pins {}
set ::bank_clock_pins {}
set ::gate_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {fakeregfile_128x64 fakeram7_64x256}} {
    set list_name ::memory_clock_pins
    set pins {clk rclk wclk}
  } elseif {$master eq "tex_bank"} {
    set list_name ::bank_clock_pins
    set pins {tex_clk}
  } elseif {[string match ICG* $master]} {
    set list_name ::gate_clock_pins
    set pins {CLK}
  } else {
    continue
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend $list_name [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 981 "clock pins taken off the tree: [llength $::memory_clock_pins] memory,\
  [llength $::bank_clock_pins] bank, [llength $::gate_clock_pins] clock gate"
