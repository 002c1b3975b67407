set scan_block [ord::get_db_block]
set scan_core_chains 7
set scan_chain_limit 1000
set scan_sync_pattern {(u_sync_|u_core_reset_sync|u_apb_reset_sync)}
if {![info exists scan_group_by_clock]} {
    set scan_group_by_clock 0
}
if {![info exists scan_report]} {
    set scan_report $report_dir/4_place_scan.txt
}

# Clock port behind a net, followed back through buffers, inverters and clock gates.
proc scan_clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Pins that a net reaches through buffers and inverters, as {instance pin} pairs.
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            set out [$inst findITerm Y]
            if {[$out getNet] ne "NULL"} {
                lappend loads {*}[scan_loads [$out getNet]]
            }
            continue
        }
        lappend loads [list $inst [[$iterm getMTerm] getName]]
    }
    return $loads
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine from the north over an even number of lanes, so that the chain starts and ends at the
# east side. Each unit is {x y flops}. The lane height that balances the two hop directions is sqrt(3 A / n).
proc scan_serpentine {units} {
    set count 0
    set xs {}
    set ys {}
    foreach unit $units {
        lappend xs [lindex $unit 0]
        lappend ys [lindex $unit 1]
        incr count [llength [lindex $unit 2]]
    }
    set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
    set lane_height [expr {sqrt(3.0 * $width * $height / $count)}]
    set lanes [expr {max(2, 2 * round($height / $lane_height / 2.0))}]
    set lanes [expr {max(1, min($lanes, 2 * ([llength $units] / 2)))}]

    set sorted [lsort -integer -decreasing -index 1 $units]
    set chain {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set first [expr {$lane * [llength $sorted] / $lanes}]
        set last [expr {($lane + 1) * [llength $sorted] / $lanes - 1}]
        set direction [expr {$lane % 2 ? "-increasing" : "-decreasing"}]
        foreach unit [lsort -integer $direction -index 0 [lrange $sorted $first $last]] {
            lappend chain {*}[lindex $unit 2]
        }
    }
    return $chain
}

# DOMAINS
set scan_domain [dict create]
set scan_root_of_net [dict create]
set scan_unscanned {}
set scan_spares 0
foreach inst [$scan_block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    # Spare flops stay out of the chains until an ECO gives them a clock.
    if {[string match ${spare_prefix}_* [$inst getName]]} {
        incr scan_spares
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $scan_root_of_net $net]} {
        dict set scan_root_of_net $net [scan_clock_root $net]
    }
    set root [dict get $scan_root_of_net $net]
    if {$root ni {clk_core clk_apb}} {
        lappend scan_unscanned "[$inst getName] (clock from [expr {$root eq {} ? {no port} : $root}])"
        continue
    }
    dict set scan_domain $inst $root
}

# SYNCHRONIZER PAIRS
# A first stage is followed in its chain by the flop that it feeds, so that its QN reaches only that
# flop (D through the inverter, and SI) and no chain ends on it.
set scan_second_of [dict create]
set scan_paired [dict create]
dict for {inst root} $scan_domain {
    set name [$inst getName]
    if {![regexp $scan_sync_pattern $name] || ![string match *first_stage* $name]} continue
    set next {}
    foreach load [scan_loads [[$inst findITerm QN] getNet]] {
        lassign $load target pin
        if {$pin eq "D" && [dict exists $scan_domain $target]} {
            lappend next $target
        }
    }
    if {[llength $next] != 1} {
        error "synchronizer stage $name feeds [llength $next] flops"
    }
    if {[dict get $scan_domain $next] ne $root} {
        error "synchronizer stage $name and [$next getName] are in different domains"
    }
    dict set scan_second_of $inst $next
    dict set scan_paired $next 1
}

# UNITS BY DOMAIN
set scan_units [dict create clk_core {} clk_apb {}]
set scan_counts [dict create clk_core 0 clk_apb 0]
dict for {inst root} $scan_domain {
    if {[dict exists $scan_paired $inst]} continue
    set members [list $inst]
    if {[dict exists $scan_second_of $inst]} {
        lappend members [dict get $scan_second_of $inst]
    }
    dict lappend scan_units $root [list {*}[scan_centre $inst] $members]
    dict incr scan_counts $root [llength $members]
}

# LEAF GROUPS
# Once the tree is built, the flops on one clock net follow each other in the chain, so that most
# shift hops see no skew and need no hold buffer. Inside a group the order is a nearest-neighbour
# walk from its north-west unit.
if {$scan_group_by_clock} {
    set groups [dict create]
    dict for {root units} $scan_units {
        foreach unit $units {
            set clock_net [[[lindex $unit 2 0] findITerm CLK] getNet]
            dict lappend groups [list $root [$clock_net getName]] $unit
        }
    }
    set scan_units [dict create clk_core {} clk_apb {}]
    dict for {key units} $groups {
        set start 0
        set best ""
        for {set i 0} {$i < [llength $units]} {incr i} {
            set score [expr {[lindex $units $i 1] - [lindex $units $i 0]}]
            if {$best eq "" || $score > $best} {
                set best $score
                set start $i
            }
        }
        set here [lindex $units $start]
        set left [lreplace $units $start $start]
        set members [lindex $here 2]
        set sum_x [lindex $here 0]
        set sum_y [lindex $here 1]
        while {[llength $left]} {
            set nearest 0
            set distance ""
            for {set i 0} {$i < [llength $left]} {incr i} {
                set d [expr {abs([lindex $left $i 0] - [lindex $here 0]) + abs([lindex $left $i 1] - [lindex $here 1])}]
                if {$distance eq "" || $d < $distance} {
                    set distance $d
                    set nearest $i
                }
            }
            set here [lindex $left $nearest]
            set left [lreplace $left $nearest $nearest]
            lappend members {*}[lindex $here 2]
            set sum_x [expr {$sum_x + [lindex $here 0]}]
            set sum_y [expr {$sum_y + [lindex $here 1]}]
        }
        set count [llength $units]
        dict lappend scan_units [lindex $key 0] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $members]
    }
}

# CHAIN ORDER
# The core flops are cut into bands of equal count, chain 0 in the north, and every chain runs
# from the north end of its band to the south end.
set scan_chains [dict create]
set core_total [dict get $scan_counts clk_core]
set band_units {}
set taken 0
set chain 0
foreach unit [lsort -integer -decreasing -index 1 [dict get $scan_units clk_core]] {
    lappend band_units $unit
    incr taken [llength [lindex $unit 2]]
    if {$taken >= round(($chain + 1) * double($core_total) / $scan_core_chains)} {
        dict set scan_chains $chain [scan_serpentine $band_units]
        set band_units {}
        incr chain
    }
}
if {$chain != $scan_core_chains} {
    error "core flops fill $chain bands, expected $scan_core_chains"
}
dict set scan_chains 7 [scan_serpentine [dict get $scan_units clk_apb]]

dict for {chain flops} $scan_chains {
    if {[llength $flops] > $scan_chain_limit} {
        error "scan chain $chain has [llength $flops] flops, above $scan_chain_limit"
    }
}

# STITCHING
# Each scan_out gets a buffer beside its last flop, so that the port and its long wire stay off
# the functional net of that flop.
set buffer_master [[ord::get_db] findMaster $driver_cell]
set old_port_nets {}
dict for {chain flops} $scan_chains {
    set scan_in [$scan_block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $scan_block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }

    # Once the ports have buffers, the chain starts behind the port buffer.
    set loads {}
    foreach iterm [$previous getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        set previous [[[lindex $loads 0] findITerm Y] getNet]
    }
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $scan_block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }

    # A second stitching keeps the scan_out buffer's output side, which may feed a port buffer, and
    # moves only its input to the new last flop.
    set buffer [$scan_block findInst "scan_out_buffer_$chain"]
    if {$buffer ne "NULL"} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $previous
    } else {
        set scan_out [$scan_block findBTerm "scan_out\[$chain\]"]
        set old_net [$scan_out getNet]
        if {$old_net ne "NULL"} {
            $scan_out disconnect
            if {$old_net ni $old_port_nets} {
                lappend old_port_nets $old_net
            }
        }
        set port_net [$scan_block findNet "scan_out\[$chain\]"]
        if {$port_net eq "NULL"} {
            set port_net [odb::dbNet_create $scan_block "scan_out\[$chain\]"]
        }
        $scan_out connect $port_net
        set buffer [odb::dbInst_create $scan_block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
    }
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED
}

# BUFFERS LEFT WITHOUT LOADS
# A second stitching leaves the repair buffers of the old SI connections driving nothing.
set removed_buffers 0
for {set pass 0} {$pass < 8} {incr pass} {
    set dead {}
    foreach inst [$scan_block getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getBTermCount] > 0} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {!$loads} {
            lappend dead $inst $net
        }
    }
    if {![llength $dead]} break
    foreach {inst net} $dead {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed_buffers
    }
}

# TIES LEFT BY SYNTHESIS
set removed_ties 0
foreach net $old_port_nets {
    if {[$net getBTermCount] > 0} continue
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} continue
    foreach inst $drivers {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        odb::dbInst_destroy $inst
        incr removed_ties
    }
    odb::dbNet_destroy $net
}
global_connect

# CHECKS
# Walk every chain from its scan_in through the SI pins, and hold each first synchronizer stage to
# feeding its own second stage only.
set visited [dict create]
dict for {chain flops} $scan_chains {
    set net [[$scan_block findBTerm "scan_in\[$chain\]"] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    set length 0
    while 1 {
        set next {}
        set ends 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend next $inst
            } elseif {[$inst getName] eq "scan_out_buffer_$chain"} {
                incr ends
            }
        }
        if {$ends} break
        if {[llength $next] != 1} {
            error "scan chain $chain splits or stops after $length flops"
        }
        if {[dict exists $visited $next]} {
            error "scan chain $chain meets [$next getName] a second time"
        }
        dict set visited $next $chain
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {$length != [llength $flops]} {
        error "scan chain $chain walks $length flops, [llength $flops] were stitched"
    }
}
set last_flops {}
dict for {chain flops} $scan_chains {
    lappend last_flops [lindex $flops end]
}
dict for {first second} $scan_second_of {
    foreach load [scan_loads [[$first findITerm QN] getNet]] {
        if {[lindex $load 0] ne $second} {
            error "synchronizer stage [$first getName] also drives [[lindex $load 0] getName]/[lindex $load 1]"
        }
    }
    if {$first in $last_flops} {
        error "a scan chain ends on synchronizer stage [$first getName]"
    }
}

# REPORT
set out [open $scan_report w]
puts $out [format "%-6s %-9s %6s %10s  %s" chain clock flops "wire um" "first and last flop"]
dict for {chain flops} [lsort -stride 2 -integer -index 0 $scan_chains] {
    set wire 0
    set previous [scan_centre [lindex $flops 0]]
    foreach inst $flops {
        set here [scan_centre $inst]
        set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        set previous $here
    }
    puts $out [format "%-6d %-9s %6d %10.1f  %s %s" $chain [dict get $scan_domain [lindex $flops 0]] \
        [llength $flops] [microns $wire] [string map {\\ {}} [[lindex $flops 0] getName]] \
        [string map {\\ {}} [[lindex $flops end] getName]]]
}
puts $out ""
puts $out "synchronizer pairs    [dict size $scan_second_of]"
puts $out "scan_out ties removed $removed_ties"
puts $out "unloaded buffers removed $removed_buffers"
puts $out "unscanned flops       [llength $scan_unscanned]"
puts $out "spare flops, unscanned $scan_spares"
foreach line $scan_unscanned {
    puts $out "  [string map {\\ {}} $line]"
}
close $out
puts "Scan: [dict size $visited] flops in [dict size $scan_chains] chains, [llength $scan_unscanned] unscanned, $scan_spares spare flops left out"
