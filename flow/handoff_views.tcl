# INPUTS
set odb $::env(HANDOFF_ODB)
set out $::env(HANDOFF_OUT)
file mkdir $out/work $out/netlist
read_db $odb

# ABSTRACT
# The raw abstract covers the whole die on every layer. handoff_lef.py cuts it to the L and adds the outline.
write_abstract_lef -bloat_occupied_layers $out/work/hsc_raw.lef

# NETLISTS
# The netlist for timing leaves out the cells without a signal pin (taps, decap, fill). The one with supply
# pins keeps every instance, for LVS and power analysis.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/netlist/hsc.v
write_verilog -include_pwr_gnd $out/netlist/hsc_pg.v
