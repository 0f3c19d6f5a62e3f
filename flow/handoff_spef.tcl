# INPUTS
set odb $::env(HANDOFF_ODB)
set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set rules $::env(HANDOFF_RCX_RULES)
set spef $out/spef/hsc_$corner.spef
file mkdir $out/spef
file delete $spef
read_db $odb

# EXTRACTION
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef $spef

# OpenRCX only warns when it finds no routed wire and then writes nothing.
if {![file exists $spef]} {
  error "no SPEF written for $corner: $odb has no routed wire"
}
