# Release 1.0's pin locations, placed and fixed ahead of the pin placer

if {![file exists $::env(PIMD_PIN_PLACEMENT)]} {
    error "no 1.0 pin placement at $::env(PIMD_PIN_PLACEMENT)"
}
source $::env(PIMD_PIN_PLACEMENT)

set block [ord::get_db_block]
set unplaced {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ni {FIRM FIXED}} {
            lappend unplaced [$bterm getName]
        }
    }
}
if {[llength $unplaced]} {
    error "[llength $unplaced] pins have no 1.0 location: [lrange $unplaced 0 9]"
}
puts "pins: [llength [$block getBTerms]] ports at their release 1.0 locations"
