# usage: SINK_ON_PORT_ARGS="INPUT.odb OUTPUT.odb" openroad -no_init -exit tests/cases/clock_sink_on_port.tcl
lassign $env(SINK_ON_PORT_ARGS) input output
read_db $input
set block [ord::get_db_block]
set port_net [[$block findBTerm tex_clk] getNet]

# move the first flop's clock pin from its tree leaf onto the port net
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    $clock_pin disconnect
    $clock_pin connect $port_net
    write_db $output
    exit 0
  }
}
exit 1
