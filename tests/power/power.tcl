source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(DESIGN_DIR)/setup.tcl
set out_dir $::env(POWER_OUT)
file mkdir $out_dir

# DESIGN
read_db $::env(POWER_DB)
set block [ord::get_db_block]

# LIBERTY
# Every flavour is read, since timing repair may have placed any of them.
set corner $::env(POWER_CORNER)
set liberty_files 0
foreach flavour $vt_flavours {
    set vt [lindex $flavour 0]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain $platform_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "expected one $corner Liberty file of $group $vt, found [llength $found]"
        }
        read_liberty [lindex $found 0]
        incr liberty_files
    }
}
puts "POWER liberty $corner $liberty_files files"
read_liberty $macro_lib

read_sdc $::env(CONSTRAINTS_DIR)/leman_fpu_func.sdc

# CLOCK TREE
# Before the tree is built the port net drives every register directly, and the clocks stay ideal.
set clock_loads [llength [[[$block findBTerm clk_core] getNet] getITerms]]
if {$clock_loads > 100} {
    puts "POWER clocks ideal, no tree yet, so the figures hold no clock tree power ($clock_loads pins on clk_core)"
} else {
    set_propagated_clock [all_clocks]
    puts "POWER clocks propagated ($clock_loads pins on clk_core)"
}

# PARASITICS
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "POWER parasitics spef $::env(POWER_SPEF)"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/extracted.spef
    read_spef $out_dir/extracted.spef
    puts "POWER parasitics extracted $out_dir/extracted.spef"
} else {
    # Clock wires take the RC of the tree's own layer, as in the clock tree stage.
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $cts_wire_layer
    estimate_parasitics -placement
    puts "POWER parasitics placement estimate"
}

# RUNS
foreach {run saif} $::env(POWER_SAIFS) {
    read_saif -scope leman_fpu_tb/dut $saif
    sta::redirect_file_begin $out_dir/$run.annotation.txt
    report_activity_annotation
    sta::redirect_file_end
    report_power -format json -digits 6 > $out_dir/$run.power.json
    report_power -digits 4 > $out_dir/$run.power.txt
    puts "POWER run $run done"
}
