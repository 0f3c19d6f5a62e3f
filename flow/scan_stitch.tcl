# Eight chains are stitched by location after the first global placement. execute_dft_plan is not used: it
# can end a chain on a synchronizer's first stage and mixes clocks freely.
set block [ord::get_db_block]
set chain_count 8

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return {none {}}
}

# Clock domain: the port reached from the flop's clock pin through clock gates, buffers and inverters.
proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind ne "cell"} {
      break
    }
    set inst [$driver getInst]
    set gate_clock [$inst findITerm CLK]
    if {$gate_clock ne "NULL"} {
      set net [$gate_clock getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  utl::error FLW 20 "No clock port found for [$flop getName]."
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# UNITS
# A unit is one flop, or the stages of one synchronizer in order, so that a first stage always feeds the
# scan input of its own second stage and never ends a chain.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__s(e?)df} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set synchronizers {}
set units {}
foreach flop $flops {
  if {[regexp {^(.*u_(?:reset_)?sync[^./]*)[./]} [$flop getName] -> prefix]} {
    dict lappend synchronizers $prefix $flop
  } else {
    lappend units [list $flop]
  }
}
dict for {prefix stages} $synchronizers {
  set ordered {}
  foreach stage $stages {
    set fed 0
    foreach other $stages {
      set q [[$other findITerm Q] getNet]
      if {$q ne "NULL" && $q eq [[$stage findITerm D] getNet]} {
        set fed 1
      }
    }
    if {!$fed} {
      set ordered [list $stage]
    }
  }
  while {[llength $ordered] < [llength $stages]} {
    set q [[[lindex $ordered end] findITerm Q] getNet]
    set next ""
    foreach stage $stages {
      if {$q ne "NULL" && [[$stage findITerm D] getNet] eq $q} {
        set next $stage
      }
    }
    if {$next eq "" || [llength $ordered] != 1 && [lsearch -exact $ordered $next] >= 0} {
      utl::error FLW 21 "Stages of $prefix do not form one chain."
    }
    lappend ordered $next
  }
  lappend units $ordered
}

# BANDS
# No chain crosses between clk and pclk: the two clocks reach the block through separate pads, and a hold
# check on one shared edge does not cover their skew outside it. The pclk flops take the last chain, and the
# clk flops are cut into seven horizontal bands of equal flop count. Each chain runs east through the lower
# half of its band and back west through the upper half, so both ends lie near the west edge and its ports.
proc serpentine {band} {
  set middle [lindex [lindex [lsort -real -index 0 $band] [expr {[llength $band] / 2}]] 0]
  set lower {}
  set upper {}
  foreach member $band {
    if {[lindex $member 0] < $middle} {
      lappend lower $member
    } else {
      lappend upper $member
    }
  }
  set sequence {}
  foreach member [concat [lsort -real -index 1 $lower] [lsort -real -decreasing -index 1 $upper]] {
    lappend sequence {*}[lindex $member 3]
  }
  return $sequence
}

set core_records {}
set apb_records {}
foreach unit $units {
  lassign [center [lindex $unit 0]] x y
  set domain [clock_domain [lindex $unit 0]]
  foreach stage [lrange $unit 1 end] {
    if {[clock_domain $stage] ne $domain} {
      utl::error FLW 26 "Synchronizer [lindex $unit 0] has stages on two clocks."
    }
  }
  switch -- $domain {
    clk {lappend core_records [list $y $x $domain $unit]}
    pclk {lappend apb_records [list $y $x $domain $unit]}
    default {utl::error FLW 22 "Flop [[lindex $unit 0] getName] is clocked from $domain, not clk or pclk."}
  }
}
if {![llength $apb_records] || ![llength $core_records]} {
  utl::error FLW 27 "Found [llength $core_records] clk units and [llength $apb_records] pclk units."
}

set core_records [lsort -real -index 0 $core_records]
set core_total 0
foreach record $core_records {
  incr core_total [llength [lindex $record 3]]
}
set core_chains [expr {$chain_count - 1}]
set chains {}
set band {}
set count 0
foreach record $core_records {
  lappend band $record
  incr count [llength [lindex $record 3]]
  set chain [llength $chains]
  if {$count >= round(double($core_total) * ($chain + 1) / $core_chains) || $record eq [lindex $core_records end]} {
    lappend chains [serpentine $band]
    set band {}
  }
}
lappend chains [serpentine $apb_records]
if {[llength $chains] != $chain_count} {
  utl::error FLW 23 "Made [llength $chains] chains instead of $chain_count."
}

# STITCH
proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set index 0
foreach sequence $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 24 "Ports scan_in\[$index\] and scan_out\[$index\] are missing."
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  set crossings 0
  set last_domain ""
  set position 0
  foreach flop $sequence {
    set scan_data [$flop findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set previous [net_of $block [$flop findITerm Q] "scan_chain_${index}_$position"]
    set domain [clock_domain $flop]
    if {$last_domain ne "" && $domain ne $last_domain} {
      incr crossings
    }
    set last_domain $domain
    incr position
  }
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    remove_dead_driver $old
  }
  $scan_out connect $previous
  if {$crossings} {
    utl::error FLW 28 "Scan chain $index crosses clock domains $crossings times."
  }
  utl::info FLW 25 "Scan chain $index: [llength $sequence] $last_domain flops, ends on [[lindex $sequence end] getName]."
  incr index
}
