yosys -import
source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(DESIGN_DIR)/setup.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports

# LIBRARIES
set libraries [concat [liberty_files SS] [list $macro_lib]]
foreach file $libraries {
    read_liberty -overwrite -setattr liberty_cell -lib $file
}
set liberty_args {}
foreach file $libraries {
    lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}

# RTL
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design_name \
    -G LANES=$::env(LANES) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design_name

# METAL REVISION TIES
# The revision's tie cells stay cells through synthesis, so that the read-out logic cannot fold
# their constants and a metal edit can swap a bit's driver.
# read_slang names each instance's module apart, hence the wildcards.
blackbox leman_tie_high* leman_tie_low*
setattr -set keep 1 t:leman_tie_high* t:leman_tie_low*

# DUPLICATED REGISTERS
# Copies of one register, named *_copy in the RTL, split a large fanout. They get keep, or opt_merge
# folds them back into one flop.
setattr -set keep 1 w:*_copy %ci1 {t:$*dff*} %i

# COARSE SYNTHESIS
# The top's direct children are mapped as separate modules and flattened at the end, so that every
# cell keeps its top-level instance as a name prefix for the per-unit counts.
setattr -mod -set keep_hierarchy 1 $design_name/c:* %M
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design_name -flatten -booth -noabc -extra-map $kogge_stone -run :fine
renames -wire
opt -purge

# MAPPING
if {$synth_adder_map ne ""} {
    extract_fa
    techmap -map $synth_adder_map
    techmap
    opt -fast -purge
}
synth -top $design_name -flatten -booth -noabc -extra-map $kogge_stone -run fine:check

# Every flop takes the name of the register bit that it holds, so that timing reports can sort
# endpoints by pipeline stage. (yosys -import renames the pass to renames.)
splitnets
renames -wire t:*DFF*
dfflibmap -liberty [flop_liberty SS] {*}$dont_use_args
opt
setundef -zero

set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $driver_cell"
puts $constraints "set_load $synth_abc_load"
close $constraints
set abc_dont_use_args $dont_use_args
foreach pattern $synth_abc_dont_use {
    lappend abc_dont_use_args -dont_use $pattern
}
abc -script $::env(FLOW_HOME)/scripts/$synth_abc_script {*}$liberty_args {*}$abc_dont_use_args \
    -constr $build_dir/abc.constr -D $synth_period
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
chtype -set [lindex $tie_high 0] t:leman_tie_high*
chtype -set [lindex $tie_low 0] t:leman_tie_low*

# REPORTS
tee -o $report_dir/synth_check.txt check
tee -o $report_dir/synth_stat_units.txt stat {*}$liberty_args
check -assert -mapped

# FLAT NETLIST
# Cells that ABC named privately get public names first, so that flatten prefixes them with
# their instance like every other cell.
yosys rename -enumerate
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args
# The flow's netlist is this one with its private nets numbered in a fixed order
# (flow/canon_netlist.py), since the numbers that ABC gives differ from run to run.
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth_raw.v
