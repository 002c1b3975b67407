source $::env(FLOW_DIR)/lib/stage.tcl

set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/2_floorplan.odb"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/4_place.odb"}]
set passed 0
set failed 0

proc verdict {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc near {a b tolerance} {
    return [expr {abs($a - $b) <= $tolerance}]
}

# Cell, tap and macro area over the core, in percent.
proc utilization {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

foreach file [list $floorplan_db $placed_db] {
    if {![file exists $file]} {
        puts "FAIL input: $file is missing"
        exit 1
    }
}

# UTILIZATION AT FLOORPLAN
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set target [expr {100 * $core_utilization}]
set value [utilization [[$floorplan getChip] getBlock]]
verdict [near $value $target 2.0] utilization_floorplan [format "%.2f%% from the synthesized cells (target %.0f +-2)" $value $target]
odb::dbDatabase_destroy $floorplan

read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts [format "INFO utilization_placed: %.2f%%" [utilization $block]]

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
verdict [expr {$aspect >= 1.485 && $aspect <= 1.515}] die_aspect [format "%.3f x %.3f um, aspect %.4f" $die_width $die_height $aspect]

# MACROS
set macros [find_macros $macro_name]
verdict [expr {[llength $macros] == 8}] macro_count "[llength $macros] $macro_name instances"
set row_y [microns [[[lindex $macros 0] getBBox] yMin]]
set index 0
foreach inst $macros {
    set box [$inst getBBox]
    set name "B$index [$inst getName]"
    set expected [expr {$index % 2 ? "MX" : "R180"}]
    verdict [expr {[$inst getOrient] eq $expected}] macro_orientation "$name is [$inst getOrient], expected $expected"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macro_fixed "$name is [$inst getPlacementStatus]"

    set y [microns [$box yMin]]
    set rows [expr {($y - [microns [$core yMin]]) / $row_height}]
    # The placer snaps each macro so that its M4 pins sit on tracks, which can lift it a few nm off
    # the row boundary. All macros must still share one y.
    set first_y [microns [[[lindex $macros 0] getBBox] yMin]]
    verdict [expr {[near $y $row_y 0.05] && [near $y $first_y 0.0005]}] macro_row \
        [format "%s at y %.3f um, %.2f rows above the core" $name $y $rows]
    verdict [near [microns [$core yMin]] [expr {$y - $macro_strip}] $row_height] macro_strip \
        [format "%s leaves %.3f um of south strip" $name [expr {$y - [microns [$core yMin]]}]]

    # Read data at the north end, pins on the side that faces the channel.
    lassign [[$inst findITerm "rdata_out\[0\]"] getAvgXY] ok x y
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set pin_side [expr {abs($x - [$box xMax]) < abs($x - [$box xMin]) ? "east" : "west"}]
    set facing [expr {$index % 2 ? "west" : "east"}]
    verdict [expr {$ok && $y > $middle_y}] macro_read_data_north "$name rdata_out\[0\] at y [microns $y]"
    verdict [expr {$ok && $pin_side eq $facing}] macro_pin_side "$name pins face $pin_side, expected $facing"
    incr index
}

# Pairs face a channel, and neighbouring pairs abut.
for {set pair 0} {$pair < 4 && [llength $macros] == 8} {incr pair} {
    set left [[lindex $macros [expr {2 * $pair}]] getBBox]
    set right [[lindex $macros [expr {2 * $pair + 1}]] getBBox]
    set channel [microns [expr {[$right xMin] - [$left xMax]}]]
    verdict [near $channel $macro_channel 0.1] pair_channel [format "pair %d channel %.3f um" $pair $channel]
    if {$pair < 3} {
        set next [[lindex $macros [expr {2 * $pair + 2}]] getBBox]
        verdict [expr {[$right xMax] == [$next xMin]}] pair_abutment \
            [format "B%d east %.3f um, B%d west %.3f um" [expr {2 * $pair + 1}] [microns [$right xMax]] \
                [expr {2 * $pair + 2}] [microns [$next xMin]]]
    }

    # KEEP-OUT
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box xMin] <= [$left xMax] && [$box xMax] >= [$right xMin] &&
            [$box yMin] <= [$left yMin] && [$box yMax] >= [$left yMax]} {
            set covered 1
        }
    }
    verdict $covered channel_keepout "pair $pair channel has a soft blockage"
}

set overlaps 0
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            incr overlaps
        }
    }
}
verdict [expr {$overlaps == 0}] macro_overlap "[expr {$overlaps / 2}] overlapping pairs"

# PINS
set spans {}
foreach {left right} $macros {
    lappend spans [list [microns [[$left getBBox] xMin]] [microns [[$right getBBox] xMax]]]
}
set pin_misses {}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend pin_misses "$name unplaced"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } else {
        set side inside
    }
    set want ""
    set where 1
    switch -glob -- $name {
        clk_core {
            set want {north M5}
            set where [near $x [expr {$die_width / 2}] 1.0]
        }
        rst_core_n {
            set want {north M5}
            set where [near $x [expr {$die_width / 2}] 2.0]
        }
        disp_* - cmpl_* {
            set want {north M5}
            set where [expr {$x >= $die_width / 4 && $x <= 3 * $die_width / 4}]
        }
        fill_data* - rdout_data* {
            set want {south M5}
            regexp {\[(\d+)\]} $name -> bit
            lassign [lindex $spans [expr {$bit / 64}]] x0 x1
            set where [expr {$x >= $x0 && $x <= $x1}]
        }
        fill_* - rdout_* {
            set want {south M5}
        }
        apb_* - clk_apb - rst_apb_n {
            set want {west M4}
            set where [expr {$y >= $die_height / 2}]
        }
        scan_* {
            set want {east M4}
        }
    }
    incr pin_count
    if {$want eq "" || [list $side $layer] ne $want || !$where} {
        lappend pin_misses [format "%s on %s %s at (%.3f %.3f), expected %s" $name $side $layer $x $y [expr {$want eq "" ? "a known interface" : $want}]]
    }
}
verdict [expr {![llength $pin_misses]}] pin_sides "$pin_count pins, [llength $pin_misses] misplaced"
foreach miss [lrange $pin_misses 0 19] {
    puts "  $miss"
}

# ROUTING LAYERS
verdict [expr {$signal_layers eq {M2 M7}}] signal_layers "signals on [join $signal_layers -]"
set top_routing [[[$block getTech] findLayer [lindex $signal_layers 1]] getRoutingLevel]
set high_clock [[[$block getTech] findLayer [lindex $clock_layers 1]] getRoutingLevel]
verdict [expr {$high_clock <= $top_routing}] clock_layers "clock on [join $clock_layers -]"

# SCAN
set scan_enable [[$block findBTerm scan_en] getNet]
set plain {}
set loose {}
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
        lappend plain "[$inst getName] ($master_name)"
    }
    # A spare flop stays out of the chains with SE on its cluster's low tie.
    if {[string match ${spare_prefix}_* [$inst getName]] && [regexp {^SDFH} $master_name]} {
        incr spare_flops
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || ![string match ${spare_prefix}_c*_lo [$net getName]]} {
            lappend loose "[$inst getName] ($master_name, a spare with SE not on its tie)"
        }
        continue
    }
    if {[regexp {^(SDFH|ICG)} $master_name]} {
        incr flops
        # Follow buffers from SE back to the net of scan_en.
        set net [[$inst findITerm SE] getNet]
        for {set depth 0} {$net ne "NULL" && $net ne $scan_enable && $depth < 32} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                set net NULL
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$net ne $scan_enable} {
            lappend loose "[$inst getName] ($master_name)"
        }
    }
}
verdict [expr {![llength $plain]}] scan_flops "[llength $plain] flops or latches without scan"
verdict [expr {![llength $loose]}] scan_enable "$flops scan flops and clock gates, [llength $loose] with SE off scan_en, $spare_flops spare flops with SE tied low"
foreach miss [lrange [concat $plain $loose] 0 9] {
    puts "  $miss"
}

# MACRO LEGALITY
set grid [[$block getTech] getManufacturingGrid]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    if {!$inside || !$on_grid || [$inst getPlacementStatus] ne "FIRM"} {
        lappend illegal "[$inst getName] inside $inside grid $on_grid [$inst getPlacementStatus]"
    }
}
verdict [expr {![llength $illegal]}] macro_legal "[llength $macros] macros inside the core, on the manufacturing grid and fixed"
foreach miss $illegal {
    puts "  $miss"
}

# SUPPLIES
# Every supply pin must sit on the net of its kind, macros and taps included.
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict [expr {![llength $unconnected]}] supply_pins "[llength $unconnected] supply pins off their net"
foreach miss [lrange $unconnected 0 9] {
    puts "  $miss"
}
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set pins [expr {$net eq "NULL" ? 0 : [llength [$net getBTerms]]}]
    verdict [expr {$pins > 0}] supply_$supply "$pins block pins"
}

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
