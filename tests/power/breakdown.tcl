# Power of every standard cell for each run of make power, for the breakdown by unit.
# The design, Liberty, constraints and parasitics are read by power.tcl itself, with no runs of its own.
set saifs $::env(POWER_SAIFS)
set ::env(POWER_SAIFS) ""
source [file dirname [info script]]/power.tcl

set corner [sta::cmd_scene]
foreach {run saif} $saifs {
    read_saif -scope leman_fpu_tb/dut $saif
    set out [open $out_dir/$run.instances.txt w]
    foreach inst [get_cells *] {
        set power [sta::instance_power $inst $corner]
        puts $out "[get_full_name $inst] [get_property $inst ref_name] [join $power { }]"
    }
    close $out
    puts "BREAKDOWN run $run done"
}
