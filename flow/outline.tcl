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

# Site and row
foreach lib [$db getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$lib findSite $::env(PLACE_SITE)]
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Margins on the site grid, at least CORE_MARGIN
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]

# Die at the target ratio and utilization
# The chip places the die, so the ratio holds for the die and the core follows
# from it less the margins. With the die W = r * H, the core area at the target
# utilization gives (r * H - 2 * mx) * (H - 2 * my) = A, a quadratic in H. The
# height is rounded to whole rows and the width to whole sites.
set ratio $::env(PIMD_DIE_RATIO)
set core_area [expr {$area / ($::env(CORE_UTILIZATION) / 100.0)}]
set b [expr {-2.0 * ($margin_x + $ratio * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]
set die_height [expr {round($height / $row_height) * $row_height}]
set die_width [expr {round($ratio * $die_height / $site_width) * $site_width}]
puts [format "Outline: %.0f um2 at %s%% gives a die of %.2f x %.2f um" \
    $area $::env(CORE_UTILIZATION) $die_width $die_height]

# Die fixed at RTL freeze
# The outline was derived as above from the frozen netlist and no longer follows
# the netlist, so the utilization it now gives is only reported.
if {[info exists ::env(PIMD_DIE_SIZE)]} {
    lassign $::env(PIMD_DIE_SIZE) die_width die_height
}
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set measured [expr {100.0 * $area / ($core_width * $core_height)}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset ::env(CORE_UTILIZATION)

puts [format "Outline: cells and macros %.0f um2 with scan, die %.2f x %.2f um (%.5f:1, %.0f um2), core %.2f x %.2f um, utilization %.2f%%" \
    $area $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] \
    $core_width $core_height $measured]
