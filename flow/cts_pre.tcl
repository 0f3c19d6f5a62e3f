source $::env(HSC_ROOT)/flow/conb_padding.tcl

# CLOCK GATES AT THEIR SINKS
# Flat synthesis leaves one clock gate for each enable, wherever its registers lie. A gate whose registers
# spread over the die needs a tree of its own below it as deep as the main one, and the tree builder then
# delays every ungated register to match it: in run F1 that put 19 clkbuf_16 at the root and 7 ns of
# insertion at ss. Each gate's sinks are grouped into tiles; a group that stands apart gets its own copy of
# the gate, and every gate moves to the centroid of its own sinks, so that the gated trees stay local.
# Every gate becomes sdlclkp_4, since many drive their registers with no buffer between.
set block [ord::get_db_block]
set tile [ord::microns_to_dbu 400]
set smallest_group 8

proc sink_groups {sinks tile smallest} {
  set groups [dict create]
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    if {!$found} {
      set box [[$sink getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    dict lappend groups "[expr {$x / $tile}],[expr {$y / $tile}]" [list $sink $x $y]
  }

  # Groups under the smallest size join the group whose centroid is nearest.
  while {[dict size $groups] > 1} {
    set weakest ""
    dict for {key members} $groups {
      if {[llength $members] < $smallest && ($weakest eq "" || [llength $members] < [llength [dict get $groups $weakest]])} {
        set weakest $key
      }
    }
    if {$weakest eq ""} {
      break
    }
    lassign [centroid [dict get $groups $weakest]] wx wy
    set nearest ""
    dict for {key members} $groups {
      if {$key eq $weakest} {
        continue
      }
      lassign [centroid $members] cx cy
      set distance [expr {abs($cx - $wx) + abs($cy - $wy)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $key
        set best $distance
      }
    }
    dict set groups $nearest [concat [dict get $groups $nearest] [dict get $groups $weakest]]
    dict unset groups $weakest
  }
  return [dict values $groups]
}

proc centroid {members} {
  set sx 0
  set sy 0
  foreach member $members {
    lassign $member -> x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $members]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set strong_gate [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set groups [sink_groups $sinks $tile $smallest_group]
  set inputs {}
  foreach pin {CLK GATE SCE} {
    lappend inputs $pin [[$gate findITerm $pin] getNet]
  }

  set index 0
  foreach members $groups {
    if {$index == 0} {
      set owner $gate
    } else {
      set owner [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach {pin net} $inputs {
        [$owner findITerm $pin] connect $net
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
      $net setSigType CLOCK
      [$owner findITerm GCLK] connect $net
      foreach member $members {
        set sink [lindex $member 0]
        $sink disconnect
        $sink connect $net
      }
      incr copies
    }
    $owner swapMaster $strong_gate
    lassign [centroid $members] x y
    $owner setLocation $x $y
    $owner setPlacementStatus PLACED
    incr index
  }
}
global_connect
utl::info FLW 50 "[llength $gates] clock gates, $copies copies added, each at the centroid of its own sinks."
detailed_placement
check_placement -verbose
