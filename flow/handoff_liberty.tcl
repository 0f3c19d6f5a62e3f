# INPUTS
set odb $::env(HANDOFF_ODB)
set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set views $::env(HSC_VIEWS)
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
file mkdir $out/lib

# ONE CORNER
# The SRAMs have a typical view only. The flow's copy for the matching corner differs from it in name alone.
set view [dict get {ss_100C_1v60 slow tt_025C_1v80 typ ff_n40C_1v95 fast} $corner]
read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
foreach lib [glob $views/*_TT_1p8V_25C_$view.lib] {
  read_liberty $lib
}
read_db $odb

# The SDC comes before the parasitics, because a load set after read_spef is not timed until it is read again.
read_sdc $out/work/hsc_func_model.sdc
read_spef $out/spef/hsc_$corner.spef

# MODEL
write_timing_model -library_name hsc_$corner -cell_name hsc $out/lib/hsc_$corner.lib

# SUPPLY PINS
# write_timing_model gives the supply ports as data inputs. They become pg_pins on a voltage map at the
# corner's voltage.
set lib $out/lib/hsc_$corner.lib
set handle [open $lib]
set text [read $handle]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "no nominal voltage in $lib"
}
set found 0
foreach {name type} {VDD primary_power VSS primary_ground} {
  set pin "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  incr found [regsub $pin $text "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $type;\n    \}" text]
}
if {$found != 2} {
  error "$lib: $found of the two supply pins found"
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
set handle [open $lib w]
puts -nonewline $handle $text
close $handle
