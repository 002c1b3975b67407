source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(DESIGN_DIR)/clock.tcl

read_db $::env(SKEW_DB)
define_corners {*}$corners
foreach corner $corners {
    foreach file [liberty_files $corner] {
        read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $macro_lib
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/leman_fpu_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_leads {label} {
    global macro_name corners
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set cells [dict create]
    foreach cell [get_cells -hierarchical -filter "ref_name == $macro_name" *] {
        dict set cells [[sta::sta_to_db_inst $cell] getName] $cell
    }
    set line [format "%-44s" $label]
    foreach corner $corners {
        foreach {left right} [find_macros $macro_name] {
            set drivers {}
            set pins {}
            foreach macro [list $left $right] {
                set cell [dict get $cells [$macro getName]]
                foreach pin [macro_driver_clocks $cell] {
                    lappend drivers [clock_latency $pin $corner]
                }
                foreach pin_name {rclk wclk} {
                    lappend pins [clock_latency [get_pins -of_objects $cell -filter "lib_pin_name == $pin_name"] $corner]
                }
            }
            append line [format " %5.1f" [expr {[mean $drivers] - [mean $pins]}]]
        }
        append line "  |"
    }
    set pin3 [clock_latency [get_pins {gen_bank[7].u_bank.u_macro/rclk}] FF]
    append line [format " pair 3 pin %.1f ps at FF" $pin3]
    puts $line
}

proc move_feed {feed_name net_name driver_name} {
    set block [ord::get_db_block]
    set feed [$block findInst $feed_name]
    set driver [$block findInst $driver_name]
    [$feed findITerm A] disconnect
    [$feed findITerm A] connect [$block findNet $net_name]
    lassign [$driver getLocation] x y
    $feed setLocation $x $y
}

proc swap_master {inst_name master_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    $inst swapMaster [[ord::get_db] findMaster $master_name]
}

puts "leads per pair (ps), FF then SS, target 50 +-6 at FF"
report_leads "as built (tap clkbuf_1_1__f_clk_core)"

# LARGER CELLS ON THE PRESENT TAP
swap_master macro_clock_feed_3 BUFx8_ASAP7_75t_L
report_leads "feed BUFx8"
swap_master macro_clock_buffer_3 BUFx16f_ASAP7_75t_L
report_leads "feed BUFx8, pair buffer BUFx16f"
swap_master macro_clock_buffer_3 BUFx24_ASAP7_75t_L
report_leads "feed BUFx8, pair buffer BUFx24"
swap_master macro_clock_feed_3 BUFx4_ASAP7_75t_L
swap_master macro_clock_buffer_3 BUFx12_ASAP7_75t_L

# EARLIEST TAP, 84.9 UM AWAY
move_feed macro_clock_feed_3 clknet_0_clk_core clkbuf_0_clk_core
report_leads "tap clkbuf_0_clk_core, feed BUFx4"
swap_master macro_clock_feed_3 BUFx8_ASAP7_75t_L
report_leads "tap clkbuf_0_clk_core, feed BUFx8"
swap_master macro_clock_feed_3 BUFx12_ASAP7_75t_L
report_leads "tap clkbuf_0_clk_core, feed BUFx12"
