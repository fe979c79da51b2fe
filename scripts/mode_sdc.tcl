# Constraints of one mode, written out flat for the hand-off

source flow/common.tcl
source flow/levels/$::env(LEVEL).tcl
set_thread_count $::env(THREADS)
read_physical
read_timing
read_db $::env(IN_DB)

# Port budgets count from the routed tree's mean arrival, as in sign-off.
read_spef [file rootname $::env(IN_DB)].spef
set ::clock_tree_built 1
set ::constraint_mode $::env(MODE)
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(OUT)
