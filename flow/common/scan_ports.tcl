# Scan inputs have no port buffer, since they were unread when the flow
# buffered the ports, and the chains were joined to them directly. Each gets
# a buffer beside its pin, which also gives hold repair a place to start.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set added 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set loads {}
  set buffered 0
  foreach iterm [$net getITerms] {
    # hold repair may have put a hold buffer (HB*) ahead of the port buffer
    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
    lappend loads $iterm
  }
  if {$buffered || [llength $loads] == 0} {
    continue
  }

  set box [$bterm getBBox]
  set name "scan_port_buffer_$added"
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set buffered_net [odb::dbNet_create $block "${name}_net"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered_net
  incr added
}
utl::info FLW 961 "$added scan input ports buffered"

# Scan outputs are joined to the chains' last flops after the ports were
# buffered, so each gets a buffer beside its pin as well, which the sign-off
# port check asks for (signoff-bank-06: eight without).
set added 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {$buffered || [llength [$net getITerms]] == 0} {
    continue
  }

  set box [$bterm getBBox]
  set name "scan_out_buffer_$added"
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block "${name}_net"]
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  incr added
}
utl::info FLW 977 "$added scan output ports buffered"

global_connect
detailed_placement
