# Mean, earliest and latest tex_clk arrival at the top's registers by group
# and corner, with placement parasitics, run through the flow's make:
#   make -C $FLOW_HOME DESIGN_CONFIG=flow/cribyn_tex/config.mk WORK_HOME=... \
#     FLOW_VARIANT=... BANK_VIEWS=... CLOCK_GROUPS_ODB=5_1_grt.odb \
#     RUN_SCRIPT=$PWD/scripts/clock_groups.tcl run
# Each register's latency is the one that sign-off's port budgets use. A port
# register here is one that reaches a port through buffers and inverters
# only, which is narrower than sign-off's own set.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_GROUPS_ODB) 4_cts.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc registers_after {net depth} {
  if {$depth > 8} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      registers_after [[$inst findITerm Y] getNet] [expr {$depth + 1}]
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      dict set ::port_registers [$inst getName] 1
    }
  }
}

proc register_before {net depth} {
  set driver [$net getFirstOutput]
  if {$depth > 8 || $driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  if {[is_repeater $inst]} {
    register_before [[$inst findITerm A] getNet] [expr {$depth + 1}]
  } elseif {[$inst findITerm CLK] ne "NULL"} {
    dict set ::port_registers [$inst getName] 1
  }
}

# registers at the data ports
set ::port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {clk$|^scan|rst_n$} $name]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    registers_after [$bterm getNet] 0
  } else {
    register_before [$bterm getNet] 0
  }
}

# groups
set arrivals [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] tex_clk] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set name [$inst getName]
  if {[string match lsu_stage1* $name]} {
    set group "south edge"
  } elseif {[string match lsu_out* $name]} {
    set group "north edge"
  } else {
    set group "other free"
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set group gated
    }
  }
  set groups [list all $group]
  if {[dict exists $::port_registers $name]} {
    lappend groups "port registers"
  }
  dict for {corner time} $corners {
    foreach key $groups {
      dict lappend arrivals [list $key $corner] [expr {$time * 1e12}]
    }
  }
}

foreach key [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $key]
  puts [format "clock_groups: %-16s %-5s registers %5d mean %6.1f min %6.1f max %6.1f" \
    [lindex $key 0] [lindex $key 1] [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
