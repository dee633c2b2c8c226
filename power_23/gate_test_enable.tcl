# Scan swap, then every clock gate's test enable on scan_en

source [file join [file dirname [info script]] .. flow scan_swap.tcl]

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Port behind a net, through buffers or inverter pairs
proc source_port {net} {
    set inverted 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [expr {$inverted ? "inverted [$bterm getName]" : [$bterm getName]}]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Gates by master name
set gates {}
foreach inst [$block getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
if {![llength $gates]} {
    error "clock gates: no cell matches *lgcp*"
}

set kept 0
set changed {}
set failed {}
foreach inst $gates {
    set name [$inst getName]
    set test_pin [$inst findITerm SCE]
    if {$test_pin eq "NULL"} {
        lappend failed "$name ([[$inst getMaster] getName]) has no SCE pin"
        continue
    }
    set net [$test_pin getNet]
    if {$net ne "NULL" && [source_port $net] eq "scan_en"} {
        incr kept
        continue
    }
    set previous [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {$net ne "NULL"} {
        $test_pin disconnect
    }
    $test_pin connect $scan_enable
    if {[$test_pin getNet] ne $scan_enable} {
        lappend failed "$name/SCE stays on $previous"
        continue
    }
    lappend changed "$name/SCE from $previous"
}

puts "Clock gates: [llength $gates] found, $kept with SCE on scan_en, [llength $changed] connected to it"
foreach line $changed {
    puts "Clock gates: connected $line"
}
if {[llength $failed]} {
    foreach line $failed {
        puts "Clock gates: $line"
    }
    error "clock gates: [llength $failed] of [llength $gates] test enables could not be connected to scan_en"
}
