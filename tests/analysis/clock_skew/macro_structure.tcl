source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(DESIGN_DIR)/clock.tcl

read_db $::env(SKEW_DB)
foreach file [liberty_files SS] {
    read_liberty $file
}
read_liberty $macro_lib
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(SKEW_OUT) w]

# MACRO DRIVERS AND PINS
foreach macro [find_macros $macro_name] {
    set cell [get_cells [$macro getName]]
    foreach pin [macro_driver_clocks $cell] {
        puts $out "driver\t[$macro getName]\t[get_full_name $pin]"
    }
    foreach pin_name $cts_macro_pins {
        set iterm [$macro findITerm $pin_name]
        lassign [$iterm getAvgXY] found x y
        puts $out [format "macro_pin\t%s\t%s\t%.3f\t%.3f\t%s" [$macro getName] $pin_name [expr {double($x) / $dbu}] \
            [expr {double($y) / $dbu}] [[$iterm getNet] getName]]
    }
}

# TAP CANDIDATES
# The same walk as the tree stage: buffers reached from clk_core through buffers only.
set frontier [get_nets clk_core]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set inst [$load instance]
            if {![string match BUF* [get_property $inst ref_name]]} continue
            set output [get_pins -of_objects $inst -filter "direction == output"]
            lassign [[sta::sta_to_db_inst $inst] getLocation] x y
            puts $out [format "tap\t%s\t%s\t%.3f\t%.3f" [get_full_name [get_nets -of_objects $output]] [get_full_name $output] \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            lappend next [get_nets -of_objects $output]
        }
    }
    set frontier $next
}

# MACRO BUFFERS
foreach inst [$block getInsts] {
    if {![string match macro_clock_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set input [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    puts $out [format "macro_buffer\t%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$input getName] $driver [[[$inst findITerm Y] getNet] getName]]
}
close $out
