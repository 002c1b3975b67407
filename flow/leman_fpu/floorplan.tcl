set block [ord::get_db_block]

# CORE SIZE
# The core holds the synthesized cells, the taps and the macros at the target utilization. Taps
# are estimated from the rows and the tap distance before they exist.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[microns [$tap_master getWidth]] * [microns [$tap_master getHeight]]}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
    set skew [expr {2 * $core_margin * ($die_aspect - 1)}]
    set core_height [expr {(-$skew + sqrt($skew ** 2 + 4 * $die_aspect * $core_area)) / (2 * $die_aspect)}]
    set core_width [expr {$die_aspect * $core_height + $skew}]
    set rows [expr {$core_height / $row_height}]
    set taps [expr {$rows * (2 + $core_width / (2 * $tap_distance)) + 16 * (33.6 + 2 * $macro_halo) / $row_height}]
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_utilization}]
}

# The outline was frozen with the RTL, so the estimate above is only reported, and a later netlist
# shows up as a change of starting utilization instead of a new die.
set estimate_width [expr {$core_width + 2 * $core_margin}]
set estimate_height [expr {$core_height + 2 * $core_margin}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
if {abs($core_height / (2 * $row_height) - round($core_height / (2 * $row_height))) > 1e-6} {
    error "core height $core_height um is not an even number of rows"
}
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
    error "core width $core_width um is not a whole number of sites"
}
set start_utilization [expr {100 * ($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, about %d taps" $cell_area $macro_area [expr {round($taps)}]]
puts [format "Floorplan: die %.3f x %.3f um (%.1f um2), starting utilization %.2f%%; %.0f%% would give %.3f x %.3f um" \
    $die_width $die_height [expr {$die_width * $die_height}] $start_utilization [expr {100 * $core_utilization}] \
    $estimate_width $estimate_height]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACRO ROW
# Four pairs B0|ch|B1 ... B6|ch|B7 abut back to back in one row, centred east-west, above the south
# strip. The left macro of a pair is turned R180 and the right one mirrored MX, so that both pin
# sides face the channel and the read-data pins are at the north end.
set macros [find_macros $macro_name]
if {[llength $macros] != 8} {
    error "found [llength $macros] $macro_name instances, expected 8"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set pair_width [expr {2 * $macro_width + $macro_channel}]
set row_x [expr {$core_margin + $site_width * round(($core_width - 4 * $pair_width) / 2 / $site_width)}]
set row_y [expr {$core_margin + $macro_strip}]
set index 0
foreach inst $macros {
    set pair [expr {$index / 2}]
    if {$index % 2 == 0} {
        set x [expr {$row_x + $pair * $pair_width}]
        set orientation R180
    } else {
        set x [expr {$row_x + $pair * $pair_width + $macro_width + $macro_channel}]
        set orientation MX
    }
    # Without -exact the macro snaps so that its M4 pins sit on the routing tracks. With -exact
    # the flipped macros left their pins between tracks, and detailed routing found no access.
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orientation
    $inst setPlacementStatus FIRM
    incr index
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# KEEP-OUTS
# Soft blockages keep global placement out of the channels and off the pin edges. Detailed
# placement and repair may still put the banks' own buffers there.
set dbu [$block getDbUnitsPerMicron]
for {set pair 0} {$pair < 4} {incr pair} {
    set x0 [expr {$row_x + $pair * $pair_width + $macro_width}]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round(($row_y - $macro_halo) * $dbu)}] \
        [expr {round(($x0 + $macro_channel) * $dbu)}] [expr {round(($row_y + $macro_height + $macro_halo) * $dbu)}]]
    $blockage setSoft
}

# PINS
source $::env(DESIGN_DIR)/pins.tcl

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Each layer connects only to its neighbours, so that no stacked via crosses a strap of the other
# net. The macros draw 8.7 mW each through M4 pins, so their own grid adds M5 straps at the pin
# pitch scale, and M7 carries the current from M6 to the M8 and M9 mesh.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn_m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $pdn_m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $pdn_mesh_width -spacing 0.4 -pitch $pdn_mesh_pitch -offset 1.4
add_pdn_stripe -grid core -layer M9 -width $pdn_mesh_width -spacing 0.4 -pitch $pdn_mesh_pitch -offset 1.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# At the default cut pitch the V6, V7 and V8 arrays break the spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_name -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_macro_m5_pitch -offset 0.300
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

# Both nets must be in one piece before anything is placed on them.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $report_dir/2_floorplan_grid_$net.rpt} message]} {
        error "power grid: $net is not in one piece ($message)"
    }
}

# SPARE CELLS
source $::env(DESIGN_DIR)/spares.tcl
