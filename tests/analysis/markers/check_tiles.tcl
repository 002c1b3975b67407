# usage: MARKERS_DB=... MARKERS_OUT=... [MARKERS_GCELL="step origin"] [MARKERS_BOX="x1 y1 x2 y2"] [MARKERS_NO_FILL=1] openroad -exit -no_init -threads 4 tests/analysis/markers/check_tiles.tcl
read_db $::env(MARKERS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# GCELL GRID
# The checker works in tiles of 7 x 7 GCells, so a new grid moves its tile edges. The grid is
# changed in memory only, and the database is never written back.
if {[info exists ::env(MARKERS_GCELL)]} {
    lassign $::env(MARKERS_GCELL) step origin
    set step [expr {round($step * $dbu)}]
    set origin [expr {round($origin * $dbu)}]
    set grid [$block getGCellGrid]
    $grid resetGrid
    $grid addGridPatternX $origin [expr {([$die xMax] - $origin) / $step}] $step
    $grid addGridPatternY $origin [expr {([$die yMax] - $origin) / $step}] $step
    puts "GCell grid: step $step, origin $origin"
}

# FILL AND DECAP
if {[info exists ::env(MARKERS_NO_FILL)] && $::env(MARKERS_NO_FILL)} {
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "removed $removed fill and decap cells"
}

# CHECK
# A whole-die check of R13's database peaked at 44 GB with 4 threads. Strips a quarter of the die
# wide (MARKERS_BOX, in um) stay near 13 GB each.
set box {}
if {[info exists ::env(MARKERS_BOX)]} {
    set box [list -box [lmap value $::env(MARKERS_BOX) {expr {round($value * $dbu)}}]]
}
drt::check_drc -output_file $::env(MARKERS_OUT) {*}$box
