# Endpoints of the change's own paths: through a touched net, or launched or
# captured by a register whose clock net is touched

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
foreach lef $::env(KIT_LEFS) {
    read_lef $lef
}
read_def $::env(OWN_DEF)
set ::clock_tree_built 1
read_sdc $::env(PIMD_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Registers and macros below a clock net, through buffers and clock gates
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set below {}
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [[$out getNet] getSigType] eq "CLOCK"} {
                lappend below [$out getNet]
            }
        }
        if {[llength $below]} {
            foreach child $below {
                lappend sinks {*}[clock_sinks $child]
            }
        } else {
            lappend sinks $inst
        }
    }
    return $sinks
}

set sources {}
set clocked {}
set file [open $::env(METAL_TOUCHED)]
while {[gets $file name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    if {[$net getSigType] eq "CLOCK"} {
        lappend clocked {*}[clock_sinks $net]
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend sources [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
}
close $file

set endpoints [dict create]
foreach inst $clocked {
    foreach iterm [$inst getITerms] {
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            lappend sources [get_pins $pin_name]
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            dict set endpoints [get_full_name [get_pins $pin_name]] 1
        }
    }
}
if {[llength $sources]} {
    foreach pin [get_fanout -from $sources -endpoints_only -flat] {
        dict set endpoints [get_full_name $pin] 1
    }
}
set file [open $::env(OWN_ENDPOINTS) w]
foreach name [lsort [dict keys $endpoints]] {
    puts $file $name
}
close $file
puts "OWN: [llength $sources] sources, [llength $clocked] registers on touched clock nets, [dict size $endpoints] endpoints"
