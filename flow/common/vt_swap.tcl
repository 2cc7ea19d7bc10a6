# Threshold swaps in place for the ECO stages. The kit draws the R, L and SL
# versions of a cell alike but for the implant layers, so a swap keeps every
# pin shape and wire of a routed block and needs neither legalisation nor a
# route. Both detailed routers of this project route the whole block again
# for any change of net (bank-eco-04, top-eco-01), which is why the routed
# stages repair by swaps alone.

proc vt_faster {master} {
  if {[regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} {
    return ${stem}L
  }
  if {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} {
    return ${stem}SL
  }
  return ""
}

# Only the cells off the approved list are barred. The platform's bans on the
# small drive strengths (*x1p*, *xp*) keep the placer's pin access free, which
# a swap on the same layout does not change.
proc vt_usable {master} {
  if {[dict exists $::vt_removed $master]} {
    return 0
  }
  return [expr {[get_lib_cells -quiet */$master] ne ""}]
}

# logic cells and their SLVT count
proc vt_census {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $total $slvt]
}

proc vt_setup {share removed_file} {
  set channel [open $removed_file r]
  set ::vt_removed [dict create]
  foreach name [read $channel] {
    dict set ::vt_removed $name 1
  }
  close $channel
  lassign [vt_census] total slvt
  set ::vt_slvt $slvt
  set ::vt_slvt_limit [expr {int($share * $total)}]
  set ::vt_original [dict create]
  set ::vt_frozen [dict create]
  puts "vt swap: $total logic cells, $slvt SLVT, at most $::vt_slvt_limit SLVT after the swaps"
}

# Clock gates and every cell that drives a clock net keep their threshold, so
# that no swap moves the tree's arrivals.
proc vt_swap_cell {cell} {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst isDoNotTouch] || [dict exists $::vt_frozen [get_full_name $cell]]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return 0
  }
  set faster [vt_faster $master]
  if {$faster eq "" || ![vt_usable $faster]} {
    return 0
  }
  set to_slvt [string match *_SL $faster]
  if {$to_slvt && $::vt_slvt >= $::vt_slvt_limit} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  set name [get_full_name $cell]
  if {![replace_cell $cell $faster]} {
    return 0
  }
  if {![dict exists $::vt_original $name]} {
    dict set ::vt_original $name $master
  }
  if {$to_slvt} {
    incr ::vt_slvt
  }
  return 1
}

# Cells on the paths that miss setup at the corner move one threshold faster,
# pass by pass. The endpoint's own cell is left as it is.
proc vt_swap_setup {corner passes} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set paths [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts "vt swap: no setup miss at $corner before pass $pass"
      return
    }
    set worst [get_property [lindex $paths 0] slack]
    set seen [dict create]
    set swapped 0
    foreach path $paths {
      # the points begin with the launch clock's path, which is the tree's
      set start [get_full_name [get_property $path startpoint]]
      set launched 0
      foreach point [lrange [get_property $path points] 0 end-1] {
        set pin [get_property $point pin]
        if {!$launched} {
          set launched [expr {[get_full_name $pin] eq $start}]
          continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
          continue
        }
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        incr swapped [vt_swap_cell $cell]
      }
    }
    puts [format "vt swap: pass %d, %d setup misses at %s, worst %.1f ps, %d cells swapped, %d SLVT" \
      $pass [llength $paths] $corner $worst $swapped $::vt_slvt]
    unset paths
    if {$swapped == 0} {
      return
    }
  }
}

# The drivers of pins over their slew limit at the corner move one threshold
# faster, which is a stronger drive on the same pins.
proc vt_swap_slew {corner passes} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $corner
    set report [sta::redirect_string_end]
    set drivers [dict create]
    set count 0
    foreach line [split $report "\n"] {
      if {[llength $line] != 5 || ![string is double -strict [lindex $line 2]]} {
        continue
      }
      set pin [get_pins -quiet [lindex $line 0]]
      if {$pin eq ""} {
        continue
      }
      incr count
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_cells -of_objects $driver]
      }
    }
    set swapped 0
    foreach cell [dict values $drivers] {
      incr swapped [vt_swap_cell $cell]
    }
    puts "vt swap: slew pass $pass, $count pins over their limit at $corner, [dict size $drivers] drivers, $swapped swapped"
    if {$swapped == 0} {
      return
    }
  }
}

# Swapped cells on paths under the hold margin at any corner go back to their
# first threshold and stay there. A restore can leave another path to the
# same endpoint the worst, so the search is made again until nothing goes
# back (top-grt-14 read -46.0 ps of hold after a single search).
proc vt_restore_hold {corners margin} {
  set total 0
  for {set pass 1} {$pass <= 8} {incr pass} {
    set restored [vt_restore_hold_pass $corners $margin]
    incr total $restored
    if {$restored == 0} {
      break
    }
  }
  return $total
}

proc vt_restore_hold_pass {corners margin} {
  set restored 0
  foreach corner $corners {
    set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin]
    foreach path $paths {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq ""} {
          continue
        }
        set name [get_full_name $cell]
        if {![dict exists $::vt_original $name]} {
          continue
        }
        set master [dict get $::vt_original $name]
        set current [[[sta::sta_to_db_inst $cell] getMaster] getName]
        if {$current ne $master} {
          if {[string match *_SL $current]} {
            incr ::vt_slvt -1
          }
          replace_cell $cell $master
          dict set ::vt_frozen $name 1
          incr restored
        }
      }
    }
    unset paths
  }
  puts "vt swap: $restored cells back to their first threshold on hold paths under $margin ps"
  return $restored
}
