# PINS FROM RELEASE 1.2
# Every signal pin stays where release 1.2's LEF has it, so that a later release drops into the
# same place at the top. The table is written from that LEF by pin_table.py.
source $::env(DESIGN_DIR)/pin_table.tcl

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "[llength $unplaced] pins are not in the pin table: [lrange $unplaced 0 9]"
}
