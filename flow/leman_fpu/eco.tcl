# ECO ROUND
# Runs in 9_eco.tcl on the final database with extracted parasitics at every corner. Pin swaps,
# gate clones and buffer removal are left out, because they move loads between nets that keep
# their old wires.
remove_fillers
global_route -start_incremental

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
# Slew and load repair comes first, because the scan flops' weak outputs and the routed wires
# left pins over the Liberty limits that sign-off checks.
repair_design
repair_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -skip_pin_swap \
    -skip_gate_cloning -skip_buffer_removal -verbose

# CHANGED CELLS ONLY
# Every other placed cell is locked while the new and resized ones are legalized.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO: [llength $changed] cells added or resized"

# REROUTE
# Nets on a changed cell lose their wires and are routed again. On the database of R2 the router
# stopped three times with DRT-1231 on the scan-enable pin of u_collector.gen_half[0].word[20]:
# with these nets only, with the nets of every cell within 1 um of a changed one, and with the
# new cells padded by a site. That pin's scan-enable branch is one that the slew repair rebuffers.
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched $net]} continue
        dict set touched $net 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "ECO: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/9_eco_congestion.rpt
detailed_route -output_drc $report_dir/9_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set violations [drt::detailed_route_num_drvs]
