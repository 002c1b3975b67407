source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(DESIGN_DIR)/setup.tcl

set database $::env(SPARE_FAULT_DB)
set out_dir $::env(SPARE_FAULT_OUT)
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
file mkdir $out_dir
if {![file exists $database]} {
    puts "FAIL input: $database is missing"
    exit 1
}

# Runs the check on one copy and returns its exit status and output.
proc run_check {name reference} {
    global openroad out_dir
    set ::env(SPARE_DB) $out_dir/$name.odb
    set ::env(SPARE_REPORT) $out_dir/$name.txt
    set ::env(SPARE_TABLE) $out_dir/$name.tsv
    set ::env(SPARE_ECO) 0
    if {$reference eq ""} {
        unset -nocomplain ::env(SPARE_REFERENCE)
    } else {
        set ::env(SPARE_REFERENCE) $reference
    }
    set status 0
    if {[catch {exec $openroad -exit -no_init -no_splash -threads 4 $::env(FLOW_DIR)/spare_check.tcl 2>@1} output options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] ne "CHILDSTATUS"} {
            puts "FAIL $name: the check did not run ($output)"
            exit 1
        }
        set status [lindex $code 2]
        regsub {\nchild process exited abnormally$} $output {} output
    }
    return [list $status $output]
}

# Opens the database, changes one spare and writes the copy.
proc make_copy {name change cell} {
    global database out_dir
    set db [odb::dbDatabase_create]
    odb::read_db $db $database
    set block [[$db getChip] getBlock]
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        puts "FAIL $name: $cell is not in $database"
        exit 1
    }
    set detail [$change $block $inst]
    odb::write_db $db $out_dir/$name.odb
    odb::dbDatabase_destroy $db
    return $detail
}

# FAULTS
# The FIRM cells are set PLACED to move them, and dont_touch is cleared on the cell and its nets
# to change them, because odb refuses both otherwise.
proc remove_cell {block inst} {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend nets $net
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach net $nets {
        $net setDoNotTouch 1
    }
    return "$name deleted"
}

proc move_cell {block inst} {
    lassign [$inst getLocation] x y
    set step [[[lindex [$block getRows] 0] getSite] getWidth]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $step}] $y
    $inst setPlacementStatus FIRM
    return "[$inst getName] moved east by one site"
}

proc rewire_input {block inst} {
    global spare_prefix
    set net ""
    foreach candidate [$block getNets] {
        if {[$candidate getSigType] eq "SIGNAL" && ![string match ${spare_prefix}_* [$candidate getName]] && \
            [llength [$candidate getITerms]] > 1} {
            set net $candidate
            break
        }
    }
    if {$net eq ""} {
        error "no signal net to move [$inst getName]/A to"
    }
    set iterm [$inst findITerm A]
    set tie_net [$iterm getNet]
    set keep [$tie_net isDoNotTouch]
    $inst setDoNotTouch 0
    $tie_net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $tie_net setDoNotTouch $keep
    $inst setDoNotTouch 1
    return "[$inst getName]/A moved to net [$net getName]"
}

# UNTOUCHED COPY
file copy -force $database $out_dir/untouched.odb
lassign [run_check untouched ""] status output
if {$status != 0 || [lindex [split [string trim $output] \n] end] ne "spare check: pass"} {
    puts $output
    puts "FAIL untouched: the check does not pass on $database"
    exit 1
}
puts "PASS untouched: spare check: pass"
set reference $out_dir/untouched.tsv

# BAD COPIES
set cluster [format "%s_c%02d" $spare_prefix 7]
set faults [list \
    removed remove_cell ${cluster}_nand2_1 "FAIL missing: ${cluster}_nand2_1 " \
    moved move_cell ${cluster}_dff_0 "FAIL moved: ${cluster}_dff_0 " \
    rewired rewire_input ${cluster}_nand2_0 "FAIL tie: ${cluster}_nand2_0/A "]

set missed 0
foreach {name change cell expected} $faults {
    set detail [make_copy $name $change $cell]
    lassign [run_check $name $reference] status output
    set found [lsearch -inline [split $output \n] "$expected*"]
    set last [lindex [split [string trim $output] \n] end]
    if {$status == 0 || $found eq "" || ![string match "spare check: FAIL*" $last]} {
        puts $output
        puts "FAIL $name: the check missed $detail (exit status $status)"
        incr missed
    } else {
        puts "PASS $name: $detail, exit status $status"
        puts "  $found"
        puts "  $last"
    }
}
exit [expr {$missed ? 1 : 0}]
