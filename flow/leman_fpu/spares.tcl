set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]

# ROWS AND TAKEN STRETCHES
# Rows are keyed by their lower edge. Macros, taps and end caps are already placed.
set row_spans [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
}
set row_bottoms [lsort -integer [dict keys $row_spans]]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    foreach bottom $row_bottoms {
        if {$bottom + $row_dbu <= [$box yMin] || $bottom >= [$box yMax]} continue
        dict lappend taken $bottom [list [$box xMin] [$box xMax]]
    }
}

proc stretch_free {bottom x0 x1} {
    global row_spans taken
    if {![dict exists $row_spans $bottom]} {
        return 0
    }
    set inside 0
    foreach span [dict get $row_spans $bottom] {
        if {[lindex $span 0] <= $x0 && $x1 <= [lindex $span 1]} {
            set inside 1
        }
    }
    if {!$inside} {
        return 0
    }
    if {[dict exists $taken $bottom]} {
        foreach span [dict get $taken $bottom] {
            if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
                return 0
            }
        }
    }
    return 1
}

proc row_width {names} {
    upvar cells cells
    set width 0
    foreach name $names {
        incr width [[[dict get $cells $name] getMaster] getWidth]
    }
    return $width
}

# Places rows of cells (one list of suffixes a row) at the nearest free stretch to the target, and
# returns the instances by suffix.
proc place_group {prefix cells rows target_x target_y} {
    global block row_bottoms row_orient site_dbu row_dbu dbu taken
    set widths {}
    foreach names $rows {
        lappend widths [row_width $names]
    }
    set wanted [expr {round($target_y * $dbu)}]
    set by_distance {}
    foreach bottom $row_bottoms {
        lappend by_distance [list [expr {abs($bottom - $wanted)}] $bottom]
    }
    set origin [[lindex [$block getRows] 0] getOrigin]
    set first_x [lindex $origin 0]
    set start [expr {$first_x + $site_dbu * round((round($target_x * $dbu) - $first_x) / double($site_dbu))}]
    foreach entry [lsort -integer -index 0 $by_distance] {
        set bottom [lindex $entry 1]
        for {set step 0} {$step < 400} {incr step} {
            set x [expr {$start + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $site_dbu}]
            set fits 1
            for {set index 0} {$index < [llength $rows]} {incr index} {
                set row_bottom [expr {$bottom + $index * $row_dbu}]
                if {![stretch_free $row_bottom $x [expr {$x + [lindex $widths $index]}]]} {
                    set fits 0
                    break
                }
            }
            if {!$fits} continue
            set placed [dict create]
            for {set index 0} {$index < [llength $rows]} {incr index} {
                set row_bottom [expr {$bottom + $index * $row_dbu}]
                set cell_x $x
                foreach name [lindex $rows $index] {
                    set inst [dict get $cells $name]
                    $inst setOrient [dict get $row_orient $row_bottom]
                    $inst setLocation $cell_x $row_bottom
                    $inst setPlacementStatus FIRM
                    incr cell_x [[$inst getMaster] getWidth]
                    dict set placed $name $inst
                }
                dict lappend taken $row_bottom [list $x $cell_x]
            }
            return $placed
        }
    }
    error "no free stretch for $prefix near $target_x $target_y um"
}

# SPARE CLUSTERS
set spare_area 0.0
set cluster_index 0
foreach site $spare_sites {
    set prefix [format "%s_c%02d" $spare_prefix $cluster_index]
    set cells [dict create]
    foreach {suffix master_name} [concat $spare_cluster [lrange $spare_tie_high 0 1] [lrange $spare_tie_low 0 1]] {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name"
        }
        dict set cells $suffix $master
    }
    set instances [dict create]
    dict for {suffix master} $cells {
        dict set instances $suffix [odb::dbInst_create $block $master ${prefix}_$suffix]
        set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set cells $instances
    place_group $prefix $cells $spare_rows {*}$site

    # Every input waits on the cluster's own low tie.
    set tie_net [odb::dbNet_create $block ${prefix}_lo]
    [[dict get $cells [lindex $spare_tie_low 0]] findITerm [lindex $spare_tie_low 2]] connect $tie_net
    dict for {suffix inst} $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
    }
    incr cluster_index
}

# METAL REVISION
# Each bit's low tie sits west of its high tie, so that an edit of the bit's M1 and via swaps them.
set revision_cells [dict create]
set revision_row {}
for {set bit 0} {$bit < 8} {incr bit} {
    foreach kind {lo hi} {
        set name "u_apb.u_regs.g_revision\\\[$bit\\\].u_rev_$kind"
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no revision tie $name"
        }
        dict set revision_cells ${kind}_$bit $inst
        lappend revision_row ${kind}_$bit
    }
    set net [[[dict get $revision_cells lo_$bit] findITerm [lindex $tie_low 1]] getNet]
    if {$net eq "NULL"} {
        error "revision bit $bit has no net"
    }
}
set cells $revision_cells
place_group revision $cells [list $revision_row] {*}$revision_site
global_connect

# DONT TOUCH
# Set last, because odb refuses any connection to a dont_touch instance, the supply pins' too.
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}_* [$inst getName]] || [string match *g_revision* [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                $net setDoNotTouch 1
            }
        }
    }
}

puts [format "Spares: %d clusters, %.1f um2, revision ties placed at %s" $cluster_index $spare_area $revision_site]

# UTILIZATION WITH SPARES
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area_um2 [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "Floorplan: utilization %.2f%% with taps and spares (%.1f of %.1f um2)" \
    [expr {100 * $used_area / $core_area_um2}] $used_area $core_area_um2]
