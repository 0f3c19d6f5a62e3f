# EXTRACTION OF ONE CORNER
# OpenRCX on a routed database, with the kit's rules for one RC corner. The hand-off views and the repair
# after detailed routing both use it, each corner in a session of its own.
set odb $::env(EXTRACT_ODB)
set corner $::env(EXTRACT_CORNER)
set rules $::env(EXTRACT_RULES)
set spef $::env(EXTRACT_SPEF)
file mkdir [file dirname $spef]
file delete $spef
read_db $odb

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef $spef

# OpenRCX only warns when it finds no routed wire and then writes nothing.
if {![file exists $spef]} {
  error "no SPEF written for $corner: $odb has no routed wire"
}
