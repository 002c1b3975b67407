# Loads on the far side of a macro move to a copy of their buffer placed among them, fed from a
# net of the same tree level on their side.
proc split_side {driver_name input_net_name copy_name load_pins} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set driver [$block findInst $driver_name]
    set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
    set net [odb::dbNet_create $block ${copy_name}_net]
    $net setSigType CLOCK
    [$copy findITerm A] connect [$block findNet $input_net_name]
    [$copy findITerm Y] connect $net
    set sx 0.0
    set sy 0.0
    foreach name $load_pins {
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        set box [[$iterm getInst] getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
        $iterm disconnect
        $iterm connect $net
    }
    $copy setLocation [expr {round($sx / [llength $load_pins])}] [expr {round($sy / [llength $load_pins])}]
    $copy setPlacementStatus PLACED
    puts [format "split %s: %d loads to %s at (%.1f, %.1f) on %s" $driver_name [llength $load_pins] $copy_name \
        [expr {$sx / [llength $load_pins] / $dbu}] [expr {$sy / [llength $load_pins] / $dbu}] $input_net_name]
}

split_side clkbuf_leaf_7_clk_core clknet_1_1__leaf_clk_core clock_side_0 {
    u_rdout_buffer.u_port_gate.u_icg_copy3/CLK
    u_writeback.gen_merge[3].u_high_gate.u_icg/CLK
    u_writeback.gen_merge[4].u_high_gate.u_icg_copy1/CLK
}
if {![info exists ::env(SKEW_GATE_ONLY)]} {
    split_side clkbuf_1_0__f_clk_core_regs clknet_0_clk_core_regs clock_side_1 {
        clkbuf_leaf_15_clk_core_regs/A
        clkbuf_leaf_16_clk_core_regs/A
    }
}
detailed_placement
