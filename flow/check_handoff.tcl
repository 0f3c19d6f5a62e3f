# INPUTS
set views $::env(CHECK_VIEWS)
set job $::env(CHECK_JOB)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# BLOCK VIEWS
# The abstract and the three models are read as a chip reads them. The sky130hd technology LEF has no
# OVERLAP layer, so OpenROAD drops the outline polygon with a warning, and the check reads it from the text.
if {$job eq "block"} {
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $views/lef/hsc.lef
  set master [[ord::get_db] findMaster hsc]
  if {$master eq "NULL"} {
    error "no hsc in $views/lef/hsc.lef"
  }
  foreach mterm [$master getMTerms] {
    puts "LEF_PIN [$mterm getName]"
  }
  foreach corner $::env(CHECK_CORNERS) {
    read_liberty $views/lib/hsc_$corner.lib
    puts "LIB_CELL $corner [llength [get_lib_cells hsc_$corner/hsc]]"
  }
  exit
}

# NETLIST
# The kit's own views, not the flow's run-time copies, so that the netlist is read as the chip reads it.
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach sram $srams {
  read_lef $kit/sky130_sram_macros/lef/$sram.lef
  read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set netlist [expr {$job eq "netlist_pg" ? "hsc_pg.v" : "hsc.v"}]
read_verilog $views/netlist/$netlist
link_design hsc
puts "INSTANCES [llength [get_cells *]]"
foreach port [get_ports *] {
  puts "PORT [get_full_name $port]"
}

# CONSTRAINTS
if {[string match sdc_* $job]} {
  read_sdc $views/sdc/hsc_[string range $job 4 end].sdc
  foreach clock [all_clocks] {
    puts "CLOCK [get_name $clock] [get_property $clock period]"
  }
}
