# Constraints of one mode as read on the routed top, with each port budget
# resolved against the layout's own mean clock arrival.
# Needs HANDOFF_DB, HANDOFF_LIBS, HANDOFF_SPEF, HANDOFF_SDC, SIGNOFF_MODE and HANDOFF_OUT.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_OUT)
