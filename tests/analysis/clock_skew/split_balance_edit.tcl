source [file join [file dirname [info script]] split_trial_edit.tcl]

# LEAF BALANCE AGAIN
# The moved loads now arrive early, so the tree stage's own balance runs once more on placement
# estimates with its R5 target.
set_wire_rc -clock -layer $cts_wire_layer
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/leman_fpu_func.sdc
set_propagated_clock [all_clocks]
set delay_before [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] clock_delay*]]
balance_clock_leaves $cts_balance_passes 272.5
detailed_placement
set delay_after [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] clock_delay*]]
puts "balance: clock_delay cells $delay_before before, $delay_after after"
