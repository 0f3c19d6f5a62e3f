# INPUTS
set odb $::env(HANDOFF_ODB)
set out $::env(HANDOFF_OUT)
set mode $::env(HANDOFF_MODE)
set views $::env(HSC_VIEWS)
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
file mkdir $out/sdc $out/work

# CORNERS
# All three corners are loaded, so that the register chosen for each port budget is the one nearest the mean
# clock arrival at every corner, as in sign-off.
set corners {ss_100C_1v60 slow tt_025C_1v80 typ ff_n40C_1v95 fast}
define_corners {*}[dict keys $corners]
dict for {corner view} $corners {
  read_liberty -corner $corner $cell_libs/sky130_fd_sc_hd__$corner.lib
  foreach lib [glob $views/*_TT_1p8V_25C_$view.lib] {
    read_liberty -corner $corner $lib
  }
}
read_db $odb
dict for {corner view} $corners {
  read_spef -corner $corner $out/spef/hsc_$corner.spef
}

# CONSTRAINTS
# The SDC measures the mean clock arrival of the routed tree while it is read, and write_sdc then gives each
# port budget as a plain number against that register's clock pin.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp -digits 4 $out/work/hsc_${mode}_written.sdc

# LIBRARY NAMES
# write_sdc names the SRAM derates by the libraries of the flow's run-time copies, which exist only in this
# build. They are written against any library, as in the source SDC, once each.
set handle [open $out/work/hsc_${mode}_written.sdc]
set written [split [string trimright [read $handle]] "\n"]
close $handle
set lines {}
foreach line $written {
  regsub {get_lib_cells \{[^/\}]+/(sky130_sram_\w+)\}} $line {get_lib_cells {*/\1}} line
  if {[string match set_timing_derate* $line] && $line in $lines} {
    continue
  }
  lappend lines $line
}
set handle [open $out/sdc/hsc_$mode.sdc w]
puts $handle [join $lines "\n"]
close $handle

# MODEL CONSTRAINTS
# The timing models must not contain the boundary driver, because the chip times its own driver into the pin.
# A driver on a clock port would add its delay to the clock latency and so to every arc of the model, and
# one on a data port would add it to the port's setup and subtract it from its hold. Clock ports lose their
# driver, and data ports get the slew that it gives at the pin instead, the largest over the three corners.
if {$mode eq "func"} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set handle [open $out/work/hsc_func_model.sdc w]
  foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]*)\}\]$} $line -> ports]} {
      if {[llength $ports] != 1} {
        error "set_driving_cell names several ports at once: $ports"
      }
      if {$ports in $clock_ports} {
        continue
      }
      set port [get_ports $ports]
      set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
      set line "set_input_transition [format %.4f $slew] \[get_ports {$ports}\]"
    }
    puts $handle $line
  }
  close $handle
}
