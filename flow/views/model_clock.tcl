source $::env(FLOW_DIR)/views/common.tcl

set corner $::env(VIEWS_CORNER)
set timing_dir $views_dir/timing/$corner
set raw_model $work_dir/${design_name}_$corner.lib

define_corners $corner
foreach file [corner_liberty $corner] {
    if {[file tail $file] ne [file tail $macro_lib]} {
        read_liberty $file
    }
}
read_liberty $raw_model
read_verilog $timing_dir/wrapper.v
link_design ${design_name}_wrapper
read_sdc $timing_dir/wrapper.sdc

# DRIVER DELAY
# The raw model was written with the SDC's driver on each clock port, so its clock arcs hold that
# driver's delay into the port's routed net. A top adds the same driver again into the model's pin
# capacitance, which is measured here and taken out of every arc of that clock.
# Arrivals are read only after a full timing update, since a pin query alone crashes this build.
sta::redirect_string_begin
report_wns
sta::redirect_string_end
set driver {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set pin [get_pins u_block/[get_full_name $source]]
        lassign [lmap edge [$clock waveform] {sta::time_sta_ui $edge}] rise_edge fall_edge
        dict set driver [get_full_name $source] [list \
            [expr {[get_property $pin arrival_max_rise] - $rise_edge}] \
            [expr {[get_property $pin arrival_max_fall] - $fall_edge}]]
    }
}

# MODEL
# Clock tree paths lose the delay at their own edge. Clock-to-output and hold arcs lose it at the
# clock edge, and setup arcs gain it.
set in [open $raw_model]
set lines [split [read $in] \n]
close $in
set text {}
set pin ""
set related ""
set type ""
set table ""
set shifted [dict create]
foreach line $lines {
    if {[string match "*values(*" $line] && ![regexp {^\s*values\("[^"]*"\);} $line]} {
        error "unparsed table line in $raw_model: $line"
    }
    if {[regexp {^\s*pin\("([^"]*)"\)} $line -> pin]} {
        set related ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set related $pin
        set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]*)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\(\S*\) \{} $line -> table]} {
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail] && [dict exists $driver $related]} {
        lassign [dict get $driver $related] rise fall
        set shift ""
        switch -glob -- $type,$table {
            *_clock_tree_path,cell_rise { set shift [expr {-$rise}] }
            *_clock_tree_path,cell_fall { set shift [expr {-$fall}] }
            rising_edge,cell_* - hold_rising,*_constraint { set shift [expr {-$rise}] }
            falling_edge,cell_* - hold_falling,*_constraint { set shift [expr {-$fall}] }
            setup_rising,*_constraint { set shift $rise }
            setup_falling,*_constraint { set shift $fall }
        }
        if {$shift ne ""} {
            set values [join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]
            set line $head$values$tail
            dict incr shifted $related
        }
    }
    lappend text $line
}

dict for {port -} $driver {
    if {![dict exists $shifted $port]} {
        error "no arc of clock port $port was found in $raw_model"
    }
}

set out [open $views_dir/${design_name}_$corner.lib w]
puts $out "/* $generated */"
puts $out "/* Corner $corner, mode func. Data inputs at the slews of the SDC's drivers, without the drivers. Clock arcs without the SDC's clock drivers. */"
puts -nonewline $out [join $text \n]
close $out
puts "driver delay taken out of the clock arcs: $driver"
puts "tables shifted per clock port: $shifted"
