source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/reports.tcl

open_stage $build_dir/3_scan.odb func
set_global_routing_layer_adjustment [join $signal_layers -] $groute_adjustment

# GLOBAL PLACEMENT
# The pins are fixed at the floorplan, so one pass places the logic around them.
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $place_pad -pad_right $place_pad
source $::env(FLOW_DIR)/scan_stitch.tcl

# PORT BUFFERS
# Every port meets one buffer at its pin. buffer_ports skips inputs under case analysis, so
# scan_en and scan_mode are freed for it, and it runs after stitching, which connects the
# scan ports.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# REPAIR
estimate_parasitics -placement
repair_design -max_wire_length $repair_max_wire
if {$place_repair_timing} {
    repair_timing -setup -skip_pin_swap -repair_tns 0
}

# DETAILED PLACEMENT
detailed_placement
# No optimize_mirroring: it orders its candidates by pointer, and two placements of one netlist at
# one thread count mirrored 12,487 and 12,488 cells, so no later stage repeated. It gained 1.2%
# of HPWL.
check_placement -verbose

# Repair buffers arrive without supply connections.
global_connect
estimate_parasitics -placement

save_stage 4_place

# REPORTS
report_cells $report_dir/4_place_cells.txt
source $::env(FLOW_DIR)/report_timing.tcl
report_stage_timing $report_dir/4_place
