# PROCEDURES OF THE FINAL ECO (flow/eco_final.tcl)

# The slew buffering of the later rounds is defined in their own script, which runs its rounds when it is
# sourced; only its procedure definitions are taken here. A file without them stops the stage.
proc source_procs {file names} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set command ""
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {[info complete $command]} {
      if {[regexp {^\s*proc\s+(\S+)} $command -> name] && [lsearch -exact $names $name] >= 0} {
        uplevel #0 $command
      }
      set command ""
    }
  }
  foreach name $names {
    if {[info procs $name] eq ""} {
      error "no procedure $name in $file"
    }
  }
}
source_procs $::env(HSC_ROOT)/flow/eco_rounds.tcl {macro_boxes iterm_place sta_pin}

# ONE BUFFER TOWARDS THE FARTHEST LOAD OVER THE LIMIT
# The later rounds put their buffer half-way to the centre of a net's loads and leave alone a macro that
# holds one of the net's pins. Trial E8 (this stage with that rule, on F6's round 2) left 14 pins over the
# limit on 5 nets, the worst an input on the north edge of bank 5 (mirrored, pins on top) whose driver sits
# south of it: 366 fF and 3.3 kOhm of wire round the macro, with the buffer beside the driver since ten
# other loads lay there. Here the buffer serves the net's farthest load over the limit (T), or its
# farthest load where only the driver's pin is over. A macro is in the way when the box spanned by the
# driver and T overlaps its inside, whether or not T is one of its pins; the buffer then stands 20 um
# clear of the side that makes the path driver-buffer-T shorter, half-way along the crossing (clamped to
# the macro's extent), and takes the loads beyond the macro's centre line. With no macro in the way it
# stands half-way to T and takes the loads nearer to it than to the driver.
proc in_the_way {box dx dy tx ty} {
  lassign $box x0 y0 x1 y1
  return [expr {max(min($dx, $tx), $x0 + 1) < min(max($dx, $tx), $x1 - 1)
    && max(min($dy, $ty), $y0 + 1) < min(max($dy, $ty), $y1 - 1)}]
}

proc clamp {value low high} {
  return [expr {min(max($value, $low), $high)}]
}

# PINS THAT THE VIOLATOR LISTS LEAVE OUT
# The timer's violator list can leave out a pin that its verbose report of the worst pin shows over the
# limit: on run F6's first-round database, with the flow's slow extraction, the capacitance list was empty
# and its count 0, while the verbose report gave bank 4's dout1[23] at 28.17 fF against 27.56 fF as its
# worst, VIOLATED, and the sign-off found that pin and one slew pin more than the flow's 25. The worst pin
# of a check is therefore read from the verbose report too ("Pin <name> <edge>" and, below it, a slack line
# that ends "(VIOLATED)" when it misses); a report with a VIOLATED line and no pin before it stops the stage.
proc worst_violator {check} {
  sta::redirect_string_begin
  report_check_types -max_$check -verbose
  set report [sta::redirect_string_end]
  set pin {}
  foreach line [split $report "\n"] {
    if {[regexp {^Pin\s+(\S+)} [string trim $line] -> name]} {
      set pin $name
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$pin eq {}} {
        error "a violated $check line with no pin before it: '$line'"
      }
      return $pin
    }
  }
  return {}
}

proc violators {check} {
  sta::redirect_string_begin
  report_check_types -max_$check -violators
  set report [sta::redirect_string_end]
  set names {}
  foreach line [split $report "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> name]} {
      error "unparsed $check line: '$line'"
    }
    lappend names $name
  }
  set worst [worst_violator $check]
  if {$worst ne {} && [lsearch -exact $names $worst] < 0} {
    utl::info FLW 86 "$worst: over its $check limit in the verbose report, not in the violator list."
    lappend names $worst
  }
  return $names
}

proc buffer_far_loads {block} {
  set over [dict create]
  foreach name [violators slew] {
    set pin [get_pins -quiet $name]
    if {$pin eq {}} {
      utl::info FLW 88 "$name: over the slew limit and not a cell pin; no buffer."
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    dict lappend over [[$iterm getNet] getName] $iterm
  }
  set boxes [macro_boxes $block]
  set buffers 0
  dict for {name pins} $over {
    set net [$block findNet $name]
    set driver {}
    set loads {}
    set clock 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$driver eq {} || [[[$driver getInst] getMaster] isBlock] || [llength $loads] == 0 || $clock} {
      utl::info FLW 82 "$name: no buffer (no cell driver, no load or a clock)."
      continue
    }
    lassign [iterm_place $driver] dx dy
    set candidates {}
    foreach iterm $pins {
      if {$iterm ne $driver} {
        lappend candidates $iterm
      }
    }
    if {[llength $candidates] == 0} {
      set candidates $loads
    }
    set target {}
    set reach -1.0
    foreach iterm $candidates {
      lassign [iterm_place $iterm] x y
      if {abs($x - $dx) + abs($y - $dy) > $reach} {
        set reach [expr {abs($x - $dx) + abs($y - $dy)}]
        set target $iterm
      }
    }
    lassign [iterm_place $target] tx ty
    set blocking {}
    foreach box $boxes {
      if {[in_the_way $box $dx $dy $tx $ty]} {
        set blocking $box
        break
      }
    }
    set far {}
    if {$blocking ne {}} {
      lassign $blocking x0 y0 x1 y1
      if {abs($ty - $dy) >= abs($tx - $dx)} {
        set by [clamp [expr {($dy + $ty) / 2.0}] $y0 $y1]
        set sides [list [list [expr {$x0 - 20}] $by] [list [expr {$x1 + 20}] $by]]
        set centre [expr {($y0 + $y1) / 2.0}]
        set axis y
      } else {
        set bx [clamp [expr {($dx + $tx) / 2.0}] $x0 $x1]
        set sides [list [list $bx [expr {$y0 - 20}]] [list $bx [expr {$y1 + 20}]]]
        set centre [expr {($x0 + $x1) / 2.0}]
        set axis x
      }
      set best {}
      foreach side $sides {
        lassign $side sx sy
        set length [expr {abs($sx - $dx) + abs($sy - $dy) + abs($sx - $tx) + abs($sy - $ty)}]
        if {$best eq {} || $length < [lindex $best 0]} {
          set best [list $length $sx $sy]
        }
      }
      lassign $best length bx by
      foreach load $loads {
        lassign [iterm_place $load] x y
        if {($axis eq "y" && ($y - $centre) * ($dy - $centre) < 0)
            || ($axis eq "x" && ($x - $centre) * ($dx - $centre) < 0)} {
          lappend far [sta_pin $load]
        }
      }
    } else {
      set bx [expr {($dx + $tx) / 2.0}]
      set by [expr {($dy + $ty) / 2.0}]
      foreach load $loads {
        lassign [iterm_place $load] x y
        if {abs($x - $bx) + abs($y - $by) < abs($x - $dx) + abs($y - $dy)} {
          lappend far [sta_pin $load]
        }
      }
    }
    if {[llength $far] == 0} {
      utl::info FLW 83 "$name: no load to put behind a buffer at ($bx, $by)."
      continue
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $far -location [list $bx $by] \
      -buffer_name final_slew -net_name final_slew_net
    utl::info FLW 84 [format "%s: driver at (%.0f, %.0f), farthest load over the limit at (%.0f, %.0f)%s;\
      %d of %d loads through a buffer at (%.0f, %.0f)." $name $dx $dy $tx $ty \
      [expr {$blocking eq {} ? "" : ", a macro in the way"}] [llength $far] [llength $loads] $bx $by]
    incr buffers
  }
  utl::info FLW 85 "[dict size $over] nets over the slew limit; $buffers buffers."
}

# A macro output over its capacitance limit gets a buffer at its pin, as buffer_macro_outputs in
# flow/eco_procs.tcl does, but from both the violator list and the verbose report's worst pin.
proc buffer_macro_outputs_all {block} {
  set buffers 0
  foreach name [violators capacitance] {
    set pin [get_pins -quiet $name]
    if {$pin eq {}} {
      utl::info FLW 89 "$name: over the capacitance limit and not a cell pin; no buffer."
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal]} {
      continue
    }
    set loads {}
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      lappend loads $load
    }
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads -location [list $x $y] \
      -buffer_name macro_output -net_name macro_output_net
    utl::info FLW 66 "$name drives [llength $loads] loads through a buffer at ($x, $y)."
    incr buffers
  }
  utl::info FLW 67 "$buffers macro outputs over their capacitance limit get a buffer."
}

# A summary on the global route's parasitics: the flow's figures (flow/eco_procs.tcl) and the slew pins over
# a mark below the design's limit (constraints/func.sdc), which is set back after the count.
proc design_slew_limit {} {
  set channel [open $::env(HSC_ROOT)/constraints/func.sdc]
  set text [read $channel]
  close $channel
  if {![regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} $text -> limit]} {
    error "no design max transition in constraints/func.sdc"
  }
  return $limit
}

proc summary_at {tag mark} {
  set figures [summary $tag]
  set limit [design_slew_limit]
  set_max_transition $mark [current_design]
  set marked [sta::max_slew_violation_count]
  set_max_transition $limit [current_design]
  utl::info FLW 95 "$tag: $marked slew pins over $mark ns."
  return [linsert $figures end $marked]
}

# Whether a summary_at shows a slew pin over its mark or a capacitance pin over its limit, in the counts or
# the verbose report's worst pin.
proc over_mark {figures} {
  lassign $figures setup hold slews caps marked
  return [expr {$marked > 0 || $caps > 0 || [worst_violator capacitance] ne {}}]
}

# Whether anything misses: setup, hold, the round's counts, antenna nets, or a worst pin in the verbose reports.
proc anything_over {figures} {
  lassign $figures setup hold slews caps antennas
  return [expr {$setup < 0 || $slews > 0 || $caps > 0 || $hold < 0 || $antennas > 0
    || [worst_violator slew] ne {} || [worst_violator capacitance] ne {}}]
}
