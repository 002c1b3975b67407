source $::env(FLOW_DIR)/lib/stage.tcl
read_db $build_dir/6_cts.odb
define_corners {*}$corners
foreach corner $corners {
    foreach file [liberty_files $corner] {
        read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $macro_lib
}
source $platform_dir/setRC.tcl
set tech [est::get_db_tech_checked]

# PER LAYER
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set line [format "%-3s dblayer_wire_rc %s  db R/sq %s C %s" $name [est::dblayer_wire_rc $layer] [$layer getResistance] [$layer getCapacitance]]
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        append line [format "  %s: R %s C %s" $corner [est::layer_resistance $layer $scene] [est::layer_capacitance $layer $scene]]
    }
    puts $line
}

# CLOCK WIRE BEFORE AND AFTER THE STAGE SETTING
proc show {label} {
    global corners
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        puts [format "%-28s %s clock R %.4g ohm/m C %.4g F/m   signal R %.4g C %.4g" $label $corner \
            [est::wire_clk_resistance $scene] [est::wire_clk_capacitance $scene] \
            [est::wire_signal_resistance $scene] [est::wire_signal_capacitance $scene]]
    }
}
show "after setRC.tcl"
set_wire_rc -clock -layer $cts_wire_layer
show "after set_wire_rc -layer M5"
