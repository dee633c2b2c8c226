# Spare map of one corner: what a metal-only change can connect each spare group to

set corner $::env(SPARE_MAP_CORNER)
proc fail {text} {
    puts "SPARE MAP FAIL: $text"
    exit 1
}

# Timing at one corner
set lib_variable [string toupper $corner]_LIB_FILES
if {$corner ni {slow fast} || ![info exists ::env($lib_variable)]} {
    fail "the $corner corner can't be timed: no Liberty files in $lib_variable"
}
foreach path [list $::env(SPARE_MAP_DB) $::env(SPARE_MAP_SPEF) {*}$::env($lib_variable)] {
    if {![file readable $path]} {
        fail "the $corner corner can't be timed: $path is missing"
    }
}
foreach lib $::env($lib_variable) {
    read_liberty $lib
}
read_db $::env(SPARE_MAP_DB)
read_spef $::env(SPARE_MAP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PIMD_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/../scripts/units.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8

proc um {value} {
    global dbu
    return [format %.2f [expr {double($value) / $dbu}]]
}

# The slow corner is read late and the fast one early, as the clock reports do.
proc arrival {pin} {
    global corner
    set value [get_property $pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "the $corner corner can't be timed: no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {x y inst} {
    lassign [centre $inst] cx cy
    return [expr {abs($cx - $x) + abs($cy - $y)}]
}

# Nearest of a flat list of x, y and instance: distance and instance
proc nearest {points x y} {
    set best_length -1
    set best NULL
    foreach {cx cy inst} $points {
        set length [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best_length < 0 || $length < $best_length} {
            set best_length $length
            set best $inst
        }
    }
    return [list $best_length $best]
}

proc points {insts} {
    set found {}
    foreach inst $insts {
        lappend found {*}[centre $inst] $inst
    }
    return $found
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Nets of a buffer tree, from its root net down
proc tree_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [loads [lindex $nets $index]] {
            set inst [$iterm getInst]
            if {[is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $nets
}

# Pin of a net nearest a point: distance and instance
set net_points [dict create]
proc nearest_pin {net x y} {
    global net_points
    if {![dict exists $net_points $net]} {
        dict set net_points $net [points [lmap iterm [$net getITerms] {$iterm getInst}]]
    }
    return [nearest [dict get $net_points $net] $x $y]
}

# The database escapes brackets in names and the timer does not, so names are
# compared in the timer's spelling.
proc timer_name {name} {
    return [string map {\\ {}} $name]
}

# Clock port of a register, through clock gates and buffers
set domain_of_net [dict create]
proc clock_domain {inst} {
    global domain_of_net
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    set start [$iterm getNet]
    if {[dict exists $domain_of_net $start]} {
        return [dict get $domain_of_net $start]
    }
    set net $start
    set domain ""
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            set domain [[lindex [$net getBTerms] 0] getName]
            break
        }
        set source [driver $net]
        if {$source eq "NULL"} {
            break
        }
        set gate [$source getInst]
        switch -glob [[$gate getMaster] getName] {
            sg13g2_*lgcp* { set net [[$gate findITerm CLK] getNet] }
            sg13g2_buf_* { set net [[$gate findITerm A] getNet] }
            default { set net NULL }
        }
    }
    dict set domain_of_net $start $domain
    return $domain
}

# Spare cells that a change has used (SPARE_USED, the change's record) are
# logic like any other cell and leave their groups.
set used [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set file [open $::env(SPARE_USED)]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line] || [string match "cell\t*" $line] || $line eq ""} {
            continue
        }
        dict set used [lindex [split $line \t] 0] 1
    }
    close $file
    if {[dict size $used] == 0} {
        fail "$::env(SPARE_USED) lists no used spare cells"
    }
}
proc unused_spare {name} {
    global used
    return [expr {[string match spare_* $name] && ![dict exists $used $name]}]
}

# Spare groups
set groups [dict create]
set logic_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^spare_(g[0-9]+)_} [$inst getName] -> group] && [unused_spare [$inst getName]]} {
        dict lappend groups $group $inst
    } elseif {![$master isBlock] && [$master getType] eq "CORE"
              && ![string match sg13g2_fill_* [$master getName]]
              && ![string match sg13g2_decap_* [$master getName]]} {
        lappend logic_cells {*}[centre $inst] $inst
    }
}
if {[dict size $groups] == 0} {
    fail "no spare groups (spare_gNN_* cells) in $::env(SPARE_MAP_DB)"
}
set centroids [dict create]
dict for {group cells} $groups {
    set xs {}
    set ys {}
    foreach inst $cells {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    dict set centroids $group [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
}
puts "SPARE MAP: [dict size $groups] groups, [expr {[llength $logic_cells] / 3}] other logic cells, $corner corner"

# Capture and SRAM read registers, whose clocks the grade places on purpose
set macro_outputs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_outputs {*}[get_pins [$inst getName]/A_DOUT*]
    }
}
set offset_registers [dict create]
foreach cell [concat [get_fanout -from [get_ports cap_*] -endpoints_only -only_cells] \
                  [get_fanout -from $macro_outputs -endpoints_only -only_cells]] {
    dict set offset_registers [get_full_name $cell] 1
}

# Clock nets with a free slot
# A candidate is a net of the tree reached from the port through buffers
# alone, so ahead of every clock gate, with fewer than eight loads. The leaves
# are mostly full, so nets higher in the tree count too. Left out are the port
# net, a net that clocks a capture or SRAM read register itself, and a net
# that leads only to those registers and the SRAM clock pins (the late chains
# and the SRAM branches).
set clock_candidates [dict create]
set clock_means [dict create]
foreach port {clk_core pclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no clock port $port"
    }
    set nets [tree_nets [$bterm getNet]]

    # Nets that clock an offset register or a macro themselves, and nets
    # that lead to any other sink
    set special [dict create]
    set ordinary [dict create]
    foreach net $nets {
        dict set special $net 0
        dict set ordinary $net 0
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                continue
            }
            if {[[$inst getMaster] isBlock] || [dict exists $offset_registers [timer_name [$inst getName]]]} {
                dict set special $net 1
            } else {
                dict set ordinary $net 1
            }
        }
    }
    foreach net [lreverse $nets] {
        if {![dict get $ordinary $net]} {
            continue
        }
        set source [driver $net]
        if {$source ne "NULL" && [is_buffer [$source getInst]]} {
            dict set ordinary [[[$source getInst] findITerm A] getNet] 1
        }
    }

    foreach net $nets {
        set count [llength [loads $net]]
        if {$count >= $max_fanout || [llength [$net getBTerms]] || [dict get $special $net]
                || ![dict get $ordinary $net]} {
            continue
        }
        set sinks [lmap iterm [loads $net] {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        dict lappend clock_candidates $port [list $net [mean [lmap pin $sinks {arrival $pin}]]]
    }
    if {![dict exists $clock_candidates $port]} {
        fail "no ungated $port net with fewer than $max_fanout loads"
    }
    set all_pins {}
    foreach pin [all_registers -clock [get_clocks $port] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_clock_gate] && ![unused_spare [get_full_name $cell]]
                && ![[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
            lappend all_pins $pin
        }
    }
    dict set clock_means $port [mean [lmap pin $all_pins {arrival $pin}]]
    puts "SPARE MAP: $port tree, ungated nets with a free slot: [llength [dict get $clock_candidates $port]]"
}

# Reset trees by clock domain
# A tree starts at the cell, other than a buffer, that drives the reset pins
# through buffers (the synchronizers' bypass multiplexers). Tie cells hold the
# reset of registers without one, and the synchronizers' own flops take the
# port, so neither is a tree.
set roots [dict create]
foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [unused_spare [$inst getName]]} {
        continue
    }
    set net [$iterm getNet]
    while {[llength [$net getBTerms]] == 0 && [driver $net] ne "NULL" && [is_buffer [[driver $net] getInst]]} {
        set net [[[[driver $net] getInst] findITerm A] getNet]
    }
    if {[llength [$net getBTerms]] || [driver $net] eq "NULL"} {
        continue
    }
    set root [[driver $net] getInst]
    if {[[$root getMaster] findMTerm L_HI] ne "NULL" || [[$root getMaster] findMTerm L_LO] ne "NULL"} {
        continue
    }
    set domain [clock_domain $inst]
    if {$domain ne ""} {
        dict set roots $net $domain 1
    }
}
set reset_candidates [dict create]
dict for {root domains} $roots {
    if {[dict size $domains] != 1} {
        fail "the reset tree on [$root getName] resets registers of [join [dict keys $domains] { and }]"
    }
    set domain [lindex [dict keys $domains] 0]
    set free 0
    foreach net [tree_nets $root] {
        if {[llength [loads $net]] < $max_fanout} {
            dict lappend reset_candidates $domain $net
            incr free
        }
    }
    puts "SPARE MAP: $domain reset tree from [[[driver $root] getInst] getName], nets with a free slot: $free"
}
foreach domain {clk_core pclk} {
    if {![dict exists $reset_candidates $domain]} {
        fail "no $domain reset net with fewer than $max_fanout loads"
    }
}

# Scan enable tree
set scan_enable_candidates {}
set bterm [$block findBTerm scan_en]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no scan_en port"
}
# Repair may start the tree with inverters. With SPARE_MAP_INVERTER_PAIRS=1 the
# tree is followed through buffers and inverters, and only nets behind an
# even number of inverters carry scan_en itself.
if {[info exists ::env(SPARE_MAP_INVERTER_PAIRS)] && $::env(SPARE_MAP_INVERTER_PAIRS) eq "1"} {
    set scan_enable_nets {}
    set pending [list [list [$bterm getNet] 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        if {!$inverted} {
            lappend scan_enable_nets $net
        }
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {![string match sg13g2_buf_* $master_name] && ![string match sg13g2_inv_* $master_name]} {
                continue
            }
            set out [$inst findITerm [expr {[string match sg13g2_inv_* $master_name] ? "Y" : "X"}]]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend pending [list [$out getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master_name]}]]
            }
        }
    }
} else {
    set scan_enable_nets [tree_nets [$bterm getNet]]
}
foreach net $scan_enable_nets {
    if {[llength [$net getBTerms]] == 0 && [llength [loads $net]] < $max_fanout} {
        lappend scan_enable_candidates $net
    }
}
if {![llength $scan_enable_candidates]} {
    fail "no scan-enable net with fewer than $max_fanout loads"
}
puts "SPARE MAP: scan enable tree, nets with a free slot: [llength $scan_enable_candidates]"

# Scan chains
# Each chain is followed from scan_in through SCD pins, buffers, delay cells
# and lockup latches to scan_out. Synchronizer flops are no stitch points, as
# in the 1.1 ECO.
proc scan_successor {net} {
    set next {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[llength [$net getBTerms]] && [string match scan_out* [[lindex [$net getBTerms] 0] getName]]} {
            lappend next [list port NULL]
        }
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
                lappend next [list flop $inst]
            } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
                lappend next [list latch $inst]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $next
}
set lengths {}
set chain_points [dict create]
for {set chain 0} {$chain < 4} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is missing"
    }
    set net [$port getNet]
    set flops {}
    set seen [dict create]
    while {1} {
        set next [scan_successor $net]
        if {[llength $next] != 1} {
            fail "chain $chain breaks after [llength $flops] flops"
        }
        lassign [lindex $next 0] kind inst
        if {$kind eq "port"} {
            break
        }
        if {[dict exists $seen $inst]} {
            fail "chain $chain loops at [$inst getName]"
        }
        dict set seen $inst 1
        if {$kind eq "flop"} {
            lappend flops $inst
        }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain ends at [$inst getName]"
        }
    }
    lappend lengths [llength $flops]
    foreach inst $flops {
        if {[string match *_sync.* [$inst getName]]} {
            continue
        }
        dict lappend chain_points [list $chain [clock_domain $inst]] {*}[centre $inst] $inst
    }
}
puts "SPARE MAP: scan chains [join $lengths {, }] flops"
foreach domain {clk_core pclk} {
    if {![llength [dict filter $chain_points key [list * $domain]]]} {
        fail "no chain holds a $domain flop"
    }
}

# Map
set columns {group item domain name cell x_um y_um loads distance_um latency_ns chain_flops}
set rows {}
proc row {args} {
    global rows
    lappend rows [join $args \t]
}

proc net_row {group item domain net x y {latency -}} {
    lassign [nearest_pin $net $x $y] length inst
    set source [driver $net]
    set source_name [expr {$source eq "NULL" ? "-" : [[$source getInst] getName]}]
    lassign [$inst getLocation] ix iy
    row $group $item $domain [$net getName] $source_name [um $ix] [um $iy] [llength [loads $net]] \
        [um $length] $latency -
}

proc nearest_net {candidates x y} {
    set best {}
    foreach candidate $candidates {
        set length [lindex [nearest_pin [lindex $candidate 0] $x $y] 0]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $candidate]
        }
    }
    return [lindex $best 1]
}

set units [dict create]
foreach group [lsort -dictionary [dict keys $groups]] {
    set cells [dict get $groups $group]
    lassign [dict get $centroids $group] x y

    # Cells and centroid
    set spread 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
        lassign [$inst getLocation] ix iy
        set length [distance $x $y $inst]
        set spread [expr {max($spread, $length)}]
        row $group cell - [$inst getName] [[$inst getMaster] getName] [um $ix] [um $iy] - [um $length] - -
    }
    row $group centroid - - - [um $x] [um $y] [llength $cells] [um $spread] - -

    # Unit of the nearest cell that has one
    # Cells of no unit (clock tree, repair buffers, tie cells) are passed over.
    set best_length -1
    foreach {cx cy inst} $logic_cells {
        set length [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best_length >= 0 && $length >= $best_length} {
            continue
        }
        if {![dict exists $units $inst]} {
            dict set units $inst [unit_of [get_cells [$inst getName]]]
        }
        if {[dict get $units $inst] ni {other port}} {
            set best_length $length
            set best $inst
        }
    }
    if {$best_length < 0} {
        fail "$group: no cell of a unit in the block"
    }
    lassign [$best getLocation] ix iy
    row $group unit - [dict get $units $best] [$best getName] [um $ix] [um $iy] - [um $best_length] - -

    # Clock, reset and scan enable
    foreach domain {clk_core pclk} {
        lassign [nearest_net [dict get $clock_candidates $domain] $x $y] net latency
        net_row $group clock $domain $net $x $y [format %.3f $latency]
    }
    foreach domain {clk_core pclk} {
        net_row $group reset $domain [nearest_net [dict get $reset_candidates $domain] $x $y] $x $y
    }
    net_row $group scan_enable - [nearest_net $scan_enable_candidates $x $y] $x $y

    # Stitch points: the nearest flop of each chain in each domain
    for {set chain 0} {$chain < 4} {incr chain} {
        foreach domain {clk_core pclk} {
            if {![dict exists $chain_points [list $chain $domain]]} {
                row $group stitch_$chain $domain - - - - - - - [lindex $lengths $chain]
                continue
            }
            lassign [nearest [dict get $chain_points [list $chain $domain]] $x $y] length inst
            lassign [$inst getLocation] ix iy
            row $group stitch_$chain $domain [$inst getName] [[$inst getMaster] getName] [um $ix] [um $iy] \
                - [um $length] - [lindex $lengths $chain]
        }
    }
}

# Table of the corner
# Comment lines carry what the merge puts in the map's header.
set file [open $::env(SPARE_MAP_TABLE) w]
puts $file "# corner\t$corner"
puts $file "# database\t$::env(SPARE_MAP_DB)"
puts $file "# parasitics\t$::env(SPARE_MAP_SPEF)"
puts $file "# groups\t[dict size $groups]"
puts $file "# chains\t[join $lengths \t]"
dict for {port latency} $clock_means {
    puts $file "# register mean\t$port\t[format %.3f $latency]"
}
puts $file [join $columns \t]
puts $file [join $rows \n]
close $file
puts "SPARE MAP: [llength $rows] rows for [dict size $groups] groups written to $::env(SPARE_MAP_TABLE)"
