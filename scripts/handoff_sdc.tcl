# LIBRARIES, DATABASE AND PARASITICS
suppress_message STA 1212
foreach file $::env(SDC_LIBS) {
  read_liberty $file
}
read_db $::env(SDC_DB)
read_spef $::env(SDC_SPEF)

# CONSTRAINTS
# The mode's file is read as sign-off reads it, with the built tree propagated, so that each port delay refers to
# the register nearest the mean arrival at this corner. The written file names that register's pin instead of the
# helper that found it, and its times are in the kit's unit (ps).
set ::clock_tree_built 1
source $::env(SDC_MODE_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
