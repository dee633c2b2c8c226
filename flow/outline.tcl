# Die and core from the measured netlist

# The flow would size the core from the netlist as synthesized. We count every
# flop at the size of its scan twin, since the flops are swapped right after the
# floorplan, and leave out the buffers that the floorplan step removes. The flow
# then gets an exact die and core in place of CORE_UTILIZATION.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match sg13g2_buf_* $name]} {
        continue
    }
    if {[string match sg13g2_dfrbp* $name]} {
        set master [$db findMaster [regsub {^sg13g2_d} $name sg13g2_sd]]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Core at the target utilization, long edges north and south
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {$area / $utilization}]
set aspect $::env(CORE_ASPECT_RATIO)
foreach lib [$db getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$lib findSite $::env(PLACE_SITE)]
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# Core fixed at RTL freeze
# The outline was sized at 52% of the frozen netlist (run R3) and no longer
# follows the netlist, so the utilization it now gives is only reported.
if {[info exists ::env(PIMD_CORE_SIZE)]} {
    lassign $::env(PIMD_CORE_SIZE) core_width core_height
}
set measured [expr {100.0 * $area / ($core_width * $core_height)}]

# Margins on the site grid, at least CORE_MARGIN
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset ::env(CORE_UTILIZATION)

puts [format "Outline: cells and macros %.0f um2 with scan, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
    $area $core_width $core_height $die_width $die_height $measured]
