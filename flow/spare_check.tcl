source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(DESIGN_DIR)/setup.tcl

set database $::env(SPARE_DB)
set report_file $::env(SPARE_REPORT)
set table_file $::env(SPARE_TABLE)
set reference_file [expr {[info exists ::env(SPARE_REFERENCE)] ? $::env(SPARE_REFERENCE) : ""}]
set eco [expr {[info exists ::env(SPARE_ECO)] && $::env(SPARE_ECO) eq "1"}]
set revision_bits 8                     ;# u_apb.u_regs.g_revision[0] to [7]
set lines {}
set failures {}

# An old report must not stand for a run that stops on an error.
file delete $report_file $table_file
file mkdir [file dirname $report_file] [file dirname $table_file]

proc say {line} {
    global lines
    puts $line
    lappend lines $line
}

proc fail {item detail} {
    global failures
    set line "FAIL $item: $detail"
    puts $line
    lappend failures $line
}

proc finish {} {
    global lines failures report_file
    if {[llength $failures]} {
        say ""
        say "FAILURES"
        foreach line $failures {
            say "  $line"
        }
        say "spare check: FAIL ([llength $failures] items)"
    } else {
        say "spare check: pass"
    }
    set out [open $report_file w]
    puts $out [join $lines \n]
    close $out
    exit [expr {[llength $failures] ? 1 : 0}]
}

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc pin_name {iterm} {
    if {[string match "PIN *" $iterm]} {
        return $iterm
    }
    return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Pins on a net besides the given one, as inst/pin or PIN name.
proc other_pins {net iterm} {
    set pins {}
    foreach other [$net getITerms] {
        if {$other ne $iterm && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [pin_name $other]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend pins "PIN [$bterm getName]"
    }
    return $pins
}

proc net_drivers {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT} && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend drivers $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            lappend drivers "PIN [$bterm getName]"
        }
    }
    return $drivers
}

# Name, master, place and state of one cell for the table.
proc record {inst name cluster} {
    global table
    lassign [$inst getLocation] x y
    dict set table $name [list [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient] \
        [$inst getPlacementStatus] $cluster]
}

proc check_fixed {inst name} {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail placement "$name is [$inst getPlacementStatus], not FIRM or LOCKED"
    }
    if {![$inst isDoNotTouch]} {
        fail dont_touch "$name is not dont_touch"
    }
}

if {![file exists $database]} {
    error "database $database is missing"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set table [dict create]
say "Spare cells on $database"
say "Reference: [expr {$reference_file eq "" ? "none" : $reference_file}]"
say "ECO mode: [expr {$eco ? "used spares are listed" : "a used spare fails"}]"

# PLAN
set cluster_masters [dict create {*}$spare_cluster]
lassign $spare_tie_low tie_low_suffix tie_low_master tie_low_pin
lassign $spare_tie_high tie_high_suffix tie_high_master tie_high_pin
dict set cluster_masters $tie_low_suffix $tie_low_master
dict set cluster_masters $tie_high_suffix $tie_high_master
if {[lsort [concat {*}$spare_rows]] ne [lsort [dict keys $cluster_masters]]} {
    error "spare_rows does not list every cell of spare_cluster and both ties exactly once"
}

# CLUSTERS
say ""
say "CLUSTERS"
say [format "  %-10s %-16s %-16s %-14s %s" cluster target "lower left" "shift x, y" state]
set full_clusters {}
set used {}
set spare_area 0.0
set cluster_count 0
set index 0
foreach target $spare_sites {
    set cluster [format "%s_c%02d" $spare_prefix $index]
    incr index
    set target_x [expr {round([lindex $target 0] * $dbu)}]
    set target_y [expr {round([lindex $target 1] * $dbu)}]
    set good 0
    set box {}
    set instances [dict create]
    foreach suffix [concat {*}$spare_rows] {
        set inst [$block findInst ${cluster}_$suffix]
        if {$inst ne "NULL"} {
            dict set instances $suffix $inst
        }
    }
    if {![dict size $instances]} {
        fail missing "$cluster, none of its [dict size $cluster_masters] cells is in the database"
        say [format "  %-10s %-16s %-16s %-14s %s" $cluster "[um $target_x], [um $target_y]" - - missing]
        continue
    }
    foreach row $spare_rows {
        foreach suffix $row {
            set name ${cluster}_$suffix
            if {![dict exists $instances $suffix]} {
                fail missing "$name ([dict get $cluster_masters $suffix]) is not in the database"
                continue
            }
            set inst [dict get $instances $suffix]
            record $inst $name $cluster
            set master [$inst getMaster]
            set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            if {[$master getName] ne [dict get $cluster_masters $suffix]} {
                fail master "$name is [$master getName], planned [dict get $cluster_masters $suffix]"
            } elseif {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
                incr good
            }
            check_fixed $inst $name
            set cell [$inst getBBox]
            if {$box eq ""} {
                set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
            } else {
                lassign $box x0 y0 x1 y1
                set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
                    [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
            }
        }
    }
    incr cluster_count

    # Planned rows, the lower one first and each west to east.
    set row_index 0
    set base_y ""
    foreach row $spare_rows {
        set previous ""
        foreach suffix $row {
            if {![dict exists $instances $suffix]} continue
            lassign [[dict get $instances $suffix] getLocation] x y
            if {$base_y eq ""} {
                set base_y [expr {$y - $row_index * $row_step}]
            }
            if {$y != $base_y + $row_index * $row_step} {
                fail arrangement "${cluster}_$suffix at y [um $y] is off the cluster's row [expr {$row_index + 1}]"
            } elseif {$previous ne "" && $x <= $previous} {
                fail arrangement "${cluster}_$suffix at x [um $x] is not east of the cell before it"
            }
            set previous $x
        }
        incr row_index
    }

    # Spare inputs on their own ties, outputs open
    set ties [list ${cluster}_$tie_low_suffix/$tie_low_pin ${cluster}_$tie_high_suffix/$tie_high_pin]
    dict for {suffix inst} $instances {
        set is_tie [expr {$suffix in [list $tie_low_suffix $tie_high_suffix]}]
        set inputs {}
        set loads {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "INPUT"} {
                lappend inputs $iterm
            } elseif {$net ne "NULL"} {
                foreach load [other_pins $net $iterm] {
                    if {!$is_tie || ![string match ${cluster}_* $load]} {
                        lappend loads $load
                    } elseif {$suffix eq $tie_high_suffix && !$eco} {
                        fail tie_high "[pin_name $iterm] drives $load, but is open until an ECO"
                    }
                }
            }
        }
        if {[llength $loads]} {
            set shown [join [lrange $loads 0 2] ", "][expr {[llength $loads] > 3 ? ", ..." : ""}]
            set line "${cluster}_$suffix is used, driving [llength $loads] pins ($shown)"
            if {$eco} {
                lappend used $line
                continue
            }
            fail used $line
        }
        foreach iterm $inputs {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                fail tie "[pin_name $iterm] is not connected"
                continue
            }
            set drivers [net_drivers $net]
            set driver_names [lmap driver $drivers {pin_name $driver}]
            if {[llength $drivers] != 1 || [lindex $driver_names 0] ni $ties} {
                fail tie "[pin_name $iterm] is on net [$net getName] driven by [expr {[llength $drivers] ? [join $driver_names {, }] : "nothing"}], not by its cluster's tie"
            }
        }
    }

    lassign $box x0 y0 x1 y1
    if {$good == [dict size $cluster_masters]} {
        lappend full_clusters [list $cluster {*}$box]
        set state full
    } else {
        fail cluster "$cluster is incomplete, $good of [dict size $cluster_masters] cells placed in the planned masters"
        set state incomplete
    }
    say [format "  %-10s %-16s %-16s %-14s %s" $cluster "[um $target_x], [um $target_y]" "[um $x0], [um $y0]" \
        "[um [expr {$x0 - $target_x}]], [um [expr {$y0 - $target_y}]]" $state]
}
say "[llength $full_clusters] full clusters of [llength $spare_sites] planned"
if {$eco} {
    say ""
    say "USED SPARES"
    if {![llength $used]} {
        say "  none"
    }
    foreach line $used {
        say "  $line"
    }
}

# REVISION TIES
# The flattened names carry the generate index in brackets, escaped or not.
set revision [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_apb\.u_regs\.g_revision\[(\d+)\]\.u_rev_(lo|hi)$} $name -> bit side]} {
        dict set revision $bit $side $inst
    }
}
say ""
say "REVISION"
set value 0
set revision_masters [dict create lo $tie_low hi $tie_high]
foreach bit [lsort -integer [dict keys $revision]] {
    if {$bit >= $revision_bits} {
        fail revision "u_apb.u_regs.g_revision\[$bit\] is past the $revision_bits bits of the revision"
    }
}
for {set bit 0} {$bit < $revision_bits} {incr bit} {
    set driving {}
    set pair {}
    foreach side {lo hi} {
        set name "u_apb.u_regs.g_revision\[$bit\].u_rev_$side"
        lassign [dict get $revision_masters $side] master pin
        if {![dict exists $revision $bit $side]} {
            fail missing "$name ($master) is not in the database"
            continue
        }
        set inst [dict get $revision $bit $side]
        lappend pair $inst
        record $inst $name revision
        if {[[$inst getMaster] getName] ne $master} {
            fail master "$name is [[$inst getMaster] getName], planned $master"
            continue
        }
        check_fixed $inst $name
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL" && [llength [other_pins [$iterm getNet] $iterm]]} {
            lappend driving $side
        }
    }
    if {[llength $pair] != 2} continue

    lassign $pair low high
    set low_box [$low getBBox]
    set high_box [$high getBBox]
    set beside [expr {[$low_box yMin] == [$high_box yMin] && [$low_box yMax] == [$high_box yMax] && \
        ([$low_box xMax] == [$high_box xMin] || [$high_box xMax] == [$low_box xMin])}]
    if {!$beside} {
        fail revision "bit $bit ties are not side by side in one row (lo at [um [$low_box xMin]], [um [$low_box yMin]], hi at [um [$high_box xMin]], [um [$high_box yMin]])"
    }
    if {$driving eq "lo"} {
        set level 0
    } elseif {$driving eq "hi"} {
        set level 1
        set value [expr {$value | (1 << $bit)}]
    } else {
        set level "?"
        fail revision "bit $bit is driven by [expr {[llength $driving] ? "both ties" : "neither tie"}]"
    }
    say [format "  bit %d  %s  from u_rev_%s, ties at %s, %s %s" $bit $level [expr {$level eq "?" ? "-" : $driving}] \
        [um [$low_box xMin]] [um [$low_box yMin]] [expr {$beside ? "side by side" : "apart"}]]
}
say [format "  revision 0x%02X" $value]

# REFERENCE
if {$reference_file ne ""} {
    if {![file exists $reference_file]} {
        error "reference table $reference_file is missing"
    }
    set reference [dict create]
    set in [open $reference_file]
    set number 0
    while {[gets $in line] >= 0} {
        incr number
        set fields [split $line \t]
        if {$number == 1 && [lindex $fields 0] eq "name"} continue
        if {[llength $fields] != 7} {
            error "$reference_file line $number has [llength $fields] fields, expected 7"
        }
        dict set reference [lindex $fields 0] [lrange $fields 1 end]
    }
    close $in
    if {![dict size $reference]} {
        error "reference table $reference_file is empty"
    }
    say ""
    say "REFERENCE"
    set differences 0
    dict for {name entry} $reference {
        if {![dict exists $table $name]} {
            # Missing cells are already failed against the plan, which every stage checks.
            if {![string match ${spare_prefix}_c* $name] && ![string match u_apb.u_regs.g_revision* $name]} {
                fail reference "$name of the reference is not a spare or revision tie"
            }
            incr differences
            continue
        }
        lassign $entry master x y orientation
        lassign [dict get $table $name] now_master now_x now_y now_orientation
        if {$now_master ne $master} {
            fail resized "$name is $now_master, $master in the reference"
            incr differences
        }
        if {abs($now_x - $x) * $dbu > 0.5 || abs($now_y - $y) * $dbu > 0.5} {
            fail moved "$name is at $now_x, $now_y, $x, $y in the reference"
            incr differences
        }
        if {$now_orientation ne $orientation} {
            fail reoriented "$name is $now_orientation, $orientation in the reference"
            incr differences
        }
    }
    dict for {name entry} $table {
        if {![dict exists $reference $name]} {
            fail reference "$name is not in the reference"
            incr differences
        }
    }
    say "  [dict size $reference] cells compared, $differences differ"
}

# TABLE
set out [open $table_file w]
puts $out [join {name master x y orientation status cluster} \t]
dict for {name entry} $table {
    puts $out [join [list $name {*}$entry] \t]
}
close $out

# COUNTS BY MASTER
set counts [dict create]
dict for {name entry} $table {
    dict incr counts [lindex $entry 0]
}
say ""
say "COUNTS BY MASTER"
foreach master [lsort [dict keys $counts]] {
    say [format "  %-24s %5d" $master [dict get $counts $master]]
}

# AREA AND UNITS
# Taps and end caps (CORE_WELLTAP, ENDCAP*), fill (CORE_SPACER, FILLER*) and decaps (DECAP*) are
# left out of the standard-cell area, which includes the spares. A unit is the first part of a
# cell name that starts with u_ or gen_, because the tree and repair buffers carry the unit's name
# after a prefix of their own (clkbuf_0_u_apb). Those and the top level's cells count as (other).
set cell_area 0.0
set units [dict create]
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]] || \
        [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [string map {\\ {}} [$inst getName]]
    if {[string match ${spare_prefix}_c* $name]} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
        continue
    }
    set unit "(other)"
    regexp {^((u|gen)_[^.]+)\.} $name -> unit
    set box [$inst getBBox]
    dict lappend units $unit [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
say ""
say "AREA"
say [format "  %d clusters, %.1f um2 of spares in %.1f um2 of standard cells (%.2f%%)" $cluster_count $spare_area \
    $cell_area [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}]]
say "  without taps, end caps, fill and decaps, spares included"

# Distance from a point to a box, all in database units.
proc box_distance {x y box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0, $y - $y1)}]
    return [expr {hypot($dx, $dy)}]
}

set reach [expr {$spare_reach * $dbu}]
say ""
say "UNITS"
say "  Near counts the full clusters within $spare_reach um of the unit's centroid, and inside those whose"
say "  centre lies in the box of the unit's middle 80% of cells (10th to 90th percentile in x and in y)."
say "  Spares are left out, and so are $unplaced cells not placed yet."
say [format "  %-22s %6s %-16s %5s %-32s %6s" unit cells centroid near "middle 80% box" inside]
foreach unit [lsort [dict keys $units]] {
    set points [dict get $units $unit]
    set count [llength $points]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set low [expr {int(floor(0.1 * ($count - 1)))}]
    set high [expr {int(ceil(0.9 * ($count - 1)))}]
    set middle [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
    set near 0
    set inside 0
    foreach entry $full_clusters {
        lassign $entry cluster x0 y0 x1 y1
        if {[box_distance $centre_x $centre_y [list $x0 $y0 $x1 $y1]] <= $reach} {
            incr near
        }
        set cluster_x [expr {($x0 + $x1) / 2.0}]
        set cluster_y [expr {($y0 + $y1) / 2.0}]
        lassign $middle m0 n0 m1 n1
        if {$cluster_x >= $m0 && $cluster_x <= $m1 && $cluster_y >= $n0 && $cluster_y <= $n1} {
            incr inside
        }
    }
    lassign $middle m0 n0 m1 n1
    say [format "  %-22s %6d %-16s %5d %-32s %6d" $unit $count "[um $centre_x], [um $centre_y]" $near \
        "[um $m0], [um $n0] to [um $m1], [um $n1]" $inside]
}

# REACH
# Every site of every row is judged exactly. At a radius r each cluster covers, in a row, the
# stretch of site centres within r of its box, so a row's uncovered sites are the gaps between
# those stretches. The worst distance is the smallest r that leaves no gap, found by bisection.
set rows {}
set site_count 0
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set count [$row getSiteCount]
    set site_count [expr {$site_count + $count}]
    set centre_y [expr {$y + [$site getHeight] / 2.0}]
    set reaches {}
    foreach entry $full_clusters {
        lassign $entry cluster x0 y0 x1 y1
        set dy [expr {max($y0 - $centre_y, 0, $centre_y - $y1)}]
        lappend reaches [list $x0 $x1 [expr {$dy * $dy}]]
    }
    lappend rows [list [$row getName] [expr {$x + [$site getWidth] / 2.0}] [$row getSpacing] $count $centre_y $reaches]
}

# Sites farther than a radius from every full cluster: the count and the gaps as {row y x0 x1}.
proc gaps {radius} {
    global rows
    set limit [expr {$radius * $radius}]
    set count 0
    set found {}
    foreach row $rows {
        lassign $row name first step sites centre_y reaches
        set stretches {}
        foreach entry $reaches {
            lassign $entry x0 x1 dy2
            if {$dy2 <= $limit} {
                set half [expr {sqrt($limit - $dy2)}]
                lappend stretches [list [expr {$x0 - $half}] [expr {$x1 + $half}]]
            }
        }
        lappend stretches [list Inf Inf]
        set covered -Inf
        foreach stretch [lsort -real -index 0 $stretches] {
            lassign $stretch start end
            if {$start > $covered} {
                set low [expr {$covered == -Inf ? 0 : max(0, int(floor(($covered - $first) / $step)) + 1)}]
                set high [expr {$start == Inf ? $sites - 1 : min($sites - 1, int(ceil(($start - $first) / $step)) - 1)}]
                if {$high >= $low} {
                    incr count [expr {$high - $low + 1}]
                    lappend found [list $name $centre_y [expr {$first + $low * $step}] [expr {$first + $high * $step}]]
                }
            }
            if {$end > $covered} {
                set covered $end
            }
        }
    }
    return [list $count $found]
}

say ""
say "REACH (every site of [llength $rows] rows, [format %d $site_count] sites, from the site centre to the nearest point of a full cluster)"
if {![llength $full_clusters]} {
    fail reach "no full cluster"
} else {
    set die [$block getDieArea]
    set low 0.0
    set high [expr {hypot([$die dx], [$die dy])}]
    while {$high - $low > 0.25} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex [gaps $middle] 0]} {
            set low $middle
        } else {
            set high $middle
        }
    }

    # The last gaps below the bound hold the worst sites. Their exact distances are taken here.
    set worst -1
    foreach gap [lindex [gaps $low] 1] {
        lassign $gap name centre_y x0 x1
        foreach x [list $x0 $x1] {
            set nearest Inf
            foreach entry $full_clusters {
                set nearest [expr {min($nearest, [box_distance $x $centre_y [lrange $entry 1 4]])}]
            }
            if {$nearest > $worst} {
                set worst $nearest
                set worst_place "$name at [um $x], [um $centre_y]"
            }
        }
    }
    if {$worst < 0} {
        error "no worst site found below [um $high] um"
    }
    say "  worst site [um $worst] um from a full cluster, $worst_place (reach $spare_reach um)"

    lassign [gaps $reach] beyond found
    say "  $beyond sites beyond reach"
    if {$beyond} {
        set listed 0
        foreach gap $found {
            lassign $gap name centre_y x0 x1
            fail reach "$name at y [um $centre_y], sites from x [um $x0] to [um $x1] are farther than $spare_reach um from a full cluster"
            if {[incr listed] == 20} {
                fail reach "[expr {[llength $found] - $listed}] more stretches beyond reach are not listed"
                break
            }
        }
    }
}

finish
