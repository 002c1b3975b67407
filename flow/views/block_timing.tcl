source $::env(FLOW_DIR)/views/common.tcl

set corner $::env(VIEWS_CORNER)
set timing_dir $views_dir/timing/$corner
file mkdir $timing_dir

define_corners $corner
foreach file [corner_liberty $corner] {
    read_liberty $file
}
read_verilog $views_dir/$design_name.v
link_design $design_name
read_spef $views_dir/$design_name.spef
sta::redirect_string_begin
read_sdc $views_dir/${design_name}_func.sdc
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
    error "${design_name}_func.sdc reads with messages:\n$messages"
}

set in [open $views_dir/${design_name}_func.sdc]
set sdc_lines [split [string trimright [read $in] \n] \n]
close $in

# MODEL CONSTRAINTS
# write_timing_model counts a port's driving cell into the arcs, and the top counts its own driver
# again. Data inputs are therefore written without driving cells, with each input's slew from this
# session in their place, so that the first stages inside see the slew they see here. Clock ports
# keep their driver, because an ideal ramp on the resistive port net adds a wire delay and a slower
# root slew that the block never sees. model_clock.tcl takes the driver's delay out afterwards.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set out [open $timing_dir/model.sdc w]
foreach line $sdc_lines {
    if {[string match "set_driving_cell *" $line]
        && ![regexp {^set_driving_cell .*\[get_ports \{([^\}]*)\}\]$} $line -> name]} {
        error "unparsed driving cell line: $line"
    }
    if {![string match "set_driving_cell *" $line] || $name in $clock_ports} {
        puts $out $line
    }
}
foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} {
        continue
    }
    foreach side {min max} {
        foreach edge {rise fall} {
            set slew [get_property $port slew_${side}_$edge]
            puts $out [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" \
                $edge $side $slew [get_full_name $port]]
        }
    }
}
close $out

# DERATES
# The model carries no derate, because write_timing_model sets them aside, so the block is
# compared without them too.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */$macro_name]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */$macro_name]

# PORT TIMING
# An input that drives nothing reads a slack of minus its arrival, so it is written as unconstrained.
set out [open $timing_dir/block.txt w]
foreach port [get_ports *] {
    set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
    if {![llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]]} {
        set slacks {INF INF}
    }
    puts $out [list port [get_full_name $port] [get_property $port direction] {*}$slacks]
}

# CLOCK LATENCY
# Earliest and latest rising arrival over the register clock pins, counted from the clock's edge at
# the port's driver.
set latency {}
foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![dict exists $latency $name]} {
            dict set latency $name [list $early $late]
        }
        lassign [dict get $latency $name] low high
        dict set latency $name [list [expr {min($low, $early)}] [expr {max($high, $late)}]]
    }
}
dict for {name range} $latency {
    puts $out [list latency $name {*}$range]
}
close $out

# WRAPPER
# A top with the block's ports that holds the block as one cell.
set in [open $views_dir/$design_name.v]
set ports {}
while {[gets $in line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
        lappend ports [list $direction {*}[string trim $range] $name]
    } elseif {[regexp {^\s*wire } $line]} {
        break
    }
}
close $in
set out [open $timing_dir/wrapper.v w]
puts $out "module ${design_name}_wrapper ([join [lmap port $ports {lindex $port end}] {, }]);"
foreach port $ports {
    puts $out "  [join $port { }];"
}
puts $out "  $design_name u_block ([join [lmap port $ports {format .%s(%s) [lindex $port end] [lindex $port end]}] {, }]);"
puts $out "endmodule"
close $out

# The block's own constraints, with each reference pin replaced by its arrival here, since the
# registers are inside the model. Derates stay out as above.
set out [open $timing_dir/wrapper.sdc w]
foreach line $sdc_lines {
    if {[string match "current_design *" $line] || [string match "set_timing_derate *" $line]} {
        continue
    }
    if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
              $line -> command value options reference targets]} {
        puts $out $line
        continue
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set pin [get_pins $reference]
    set sides {min max}
    if {[regexp -- {-(min|max) } $options -> side]} {
        set sides [list $side]
        set options [string map [list "-$side " ""] $options]
    }
    foreach side $sides {
        set arrival [get_property $pin arrival_${side}_rise]
        puts $out [format "%s %.4f %s -%s %s" $command [expr {$value + $sign * $arrival}] $options $side $targets]
    }
}
close $out
