# Flops clocked through a clock gate, from a routed DEF

foreach name {GATED_DEF GATED_FLOPS KIT_LEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "gated flops: $name is not set"
    }
}
foreach path [concat $::env(KIT_LEFS) [list $::env(GATED_DEF)]] {
    if {![file readable $path]} {
        error "gated flops: cannot read $path"
    }
}

foreach lef $::env(KIT_LEFS) {
    read_lef $lef
}
read_def $::env(GATED_DEF)
set block [ord::get_db_block]

# Clock tree walk
# A cell with one signal input and one signal output (buffer, inverter or
# delay cell) passes the clock on. Any other cell on the tree ends the walk
# and is returned as a sink pin.
proc signal_pins {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq $direction} {
            lappend found $iterm
        }
    }
    return $found
}

proc tree_sinks {net} {
    set sinks {}
    set nets [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set outputs [signal_pins $inst OUTPUT]
            if {[llength [signal_pins $inst INPUT]] == 1 && [llength $outputs] == 1} {
                set next [[lindex $outputs 0] getNet]
                if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend nets $next
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Clock gates
set gates {}
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] ne "NULL"} {
        lappend gates $inst
    }
}
if {[llength $gates] == 0} {
    error "gated flops: no clock gate (a cell with a GCLK pin) in $::env(GATED_DEF)"
}

# Gated flops, bank by bank
# A gate behind another gate passes its own bank on, so that bank counts as
# gated too.
set gated [dict create]
set strays {}
set gate_queue $gates
set walked [dict create]
while {[llength $gate_queue] > 0} {
    set gate_queue [lassign $gate_queue gate]
    if {[dict exists $walked [$gate getName]]} {
        continue
    }
    dict set walked [$gate getName] 1
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        error "gated flops: [plain_name $gate] has no net on GCLK"
    }
    set bank 0
    foreach iterm [tree_sinks $net] {
        set inst [$iterm getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            lappend gate_queue $inst
        } elseif {[[$inst getMaster] getType] eq "CORE" && [[$iterm getMTerm] getName] eq "CLK"} {
            dict set gated [plain_name $inst] 1
            incr bank
        } else {
            lappend strays "[plain_name $inst]/[[$iterm getMTerm] getName]"
        }
    }
    if {$bank == 0} {
        error "gated flops: the gate [plain_name $gate] clocks no flop"
    }
}

# Flops on the free clocks, from the clock ports
set free [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [tree_sinks $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE" && [[$iterm getMTerm] getName] eq "CLK"
            && [$inst findITerm GCLK] eq "NULL"} {
            dict set free [plain_name $inst] 1
        }
    }
}

set file [open $::env(GATED_FLOPS) w]
foreach name [lsort [dict keys $gated]] {
    puts $file $name
}
close $file

puts "GATED: [dict size $walked] clock gates, [dict size $gated] gated flops,\
      [dict size $free] flops on the free clocks"
if {[llength $strays] > 0} {
    puts "GATED: [llength $strays] other loads on gated clocks, first [lindex $strays 0]"
}
