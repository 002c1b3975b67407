source $::env(FLOW_DIR)/views/common.tcl

# One corner a session, because write_timing_model mixes the corners when several are loaded.
set corner $::env(VIEWS_CORNER)

read_db $source_dir/6_final.odb
foreach file [corner_liberty $corner] {
    read_liberty $file
}
read_spef $views_dir/$design_name.spef
read_sdc $views_dir/timing/$corner/model.sdc

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $work_dir/${design_name}_$corner.lib
