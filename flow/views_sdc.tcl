# one mode's constraints on a level's final database at the slow corner, written
# out with the port budgets resolved against the chosen register
foreach library $::env(VIEWS_LIBRARIES) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The mean clock arrival leaves out the macros and partitions, which only a
# database tells apart, so the constraints are read on it rather than on the netlist.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc -no_timestamp $::env(VIEWS_SDC)
