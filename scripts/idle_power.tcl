# Power of the routed block over a recorded idle window, at the corner of LIB_FILES

proc fail {message} {
    puts "IDLE POWER FAIL: $message"
    exit 1
}

# Window activity
# The VCD holds the nets of the flat netlist under VCD_SCOPE. A net's toggles
# count changes between 0 and 1, and a net held at X through the window counts
# as constant at half duty.
set vcd [open $::env(VCD)]
set scope {}
set scale 1.0
while {[gets $vcd line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        {$scope} { lappend scope [lindex $words 2] }
        {$upscope} { set scope [lrange $scope 0 end-1] }
        {$timescale} {
            while {[lsearch $words {$end}] < 0 && [gets $vcd more] >= 0} {
                lappend words {*}[regexp -all -inline {\S+} $more]
            }
            if {![regexp {(\d+)\s*(s|ms|us|ns|ps|fs)} [join [lrange $words 1 end]] -> count unit]} {
                fail "cannot read the VCD timescale: $words"
            }
            set scale [expr {$count * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
        }
        {$var} {
            if {[join $scope /] ne $::env(VCD_SCOPE)} {
                continue
            }
            lassign $words - - width id name range
            set name [string trimleft $name \\]
            if {$width == 1} {
                lappend names($id) $name
            } elseif {[regexp {^\[(\d+):(\d+)\]$} $range -> msb lsb]} {
                set step [expr {$msb >= $lsb ? -1 : 1}]
                set bit $msb
                for {set index 0} {$index < $width} {incr index} {
                    lappend names($id:$index) "$name\[$bit\]"
                    incr bit $step
                }
                set widths($id) $width
            } else {
                fail "vector $name in the VCD has no range"
            }
        }
        {$enddefinitions} { break }
    }
}
if {![array size names]} {
    fail "no net of scope $::env(VCD_SCOPE) in $::env(VCD)"
}

proc change {key level} {
    upvar #0 last last since since high high toggles toggles
    if {![info exists last($key)]} {
        if {$level eq "0" || $level eq "1"} {
            set last($key) $level
            set since($key) $::now
            set high($key) 0
            set toggles($key) 0
        }
        return
    }
    if {$level ne "0" && $level ne "1"} {
        return
    }
    if {$level ne $last($key)} {
        incr toggles($key)
        if {$last($key) eq "1"} {
            incr high($key) [expr {$::now - $since($key)}]
        }
        set last($key) $level
        set since($key) $::now
    }
}

set start ""
set now 0
set stopped 0
while {[gets $vcd line] >= 0} {
    set first [string index $line 0]
    if {$first eq "#"} {
        set now [string range $line 1 end]
        if {$start eq ""} {
            set start $now
        }
    } elseif {$first in {0 1 x z X Z}} {
        change [string range $line 1 end] [string tolower $first]
    } elseif {$first eq "b" || $first eq "B"} {
        lassign $line bits id
        set bits [string tolower [string range $bits 1 end]]
        set width $widths($id)
        set pad [expr {[string index $bits 0] in {x z} ? [string index $bits 0] : 0}]
        set bits [string repeat $pad [expr {$width - [string length $bits]}]]$bits
        for {set index 0} {$index < $width} {incr index} {
            change $id:$index [string index $bits $index]
        }
    } elseif {[string match {$dumpoff*} $line]} {
        set stopped 1
        break
    }
}
close $vcd
if {$start eq "" || $now <= $start} {
    fail "the VCD holds no time span"
}
if {!$stopped} {
    puts "note: no \$dumpoff in the VCD, so the window ends at its last time, [expr {$now * $scale}] ns"
}
set window_ns [expr {($now - $start) * $scale}]

set held 0
foreach key [array names names] {
    if {[info exists last($key)]} {
        if {$last($key) eq "1"} {
            incr high($key) [expr {$now - $since($key)}]
        }
        set known [expr {$now - $start}]
        set rate [expr {$toggles($key) / $window_ns}]
        set duty [expr {min(1.0, double($high($key)) / $known)}]
    } else {
        incr held
        set rate 0.0
        set duty 0.5
    }
    foreach name $names($key) {
        set activity($name) [list $rate $duty]
    }
}
puts [format "WINDOW %.3f ns, %d nets, %d held at X" $window_ns [array size activity] $held]

# Both clocks must have run through the window
foreach {port period_ns} [list clk_core $::env(CORE_PERIOD_NS) pclk $::env(PCLK_PERIOD_NS)] {
    if {![info exists activity($port)]} {
        fail "the VCD does not hold $port"
    }
    set rises [expr {[lindex $activity($port) 0] * $window_ns / 2.0}]
    set expected [expr {$window_ns / $period_ns}]
    puts [format "CLOCK %s %.1f rises in the window, %.1f expected" $port $rises $expected]
    if {$rises < 0.95 * $expected || $rises > 1.05 * $expected} {
        fail [format "%s did not run at %s ns in the window (%.1f rises of %.1f)" $port $period_ns $rises $expected]
    }
}

# Design and parasitics
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(ROUTED_DEF)
read_spef $::env(SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Port drivers and loads, taken from the constraints. No clock is defined, so
# every pin takes its activity from the window alone.
set constraints [open $::env(PIMD_SDC)]
foreach line [split [string map {"\\\n" " "} [read $constraints]] \n] {
    if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
        eval [string trim $line]
    }
}
close $constraints

# Activity of each pin from its net, set once for each distinct value
foreach pin [get_pins -hierarchical *] {
    set net [$pin net]
    if {$net eq "NULL"} {
        continue
    }
    set name [string map {\\ {}} [get_full_name $net]]
    if {[info exists activity($name)]} {
        lappend pins_of($activity($name)) $pin
    }
}
foreach value [array names pins_of] {
    set_power_activity -pins $pins_of($value) -density [lindex $value 0] -duty [lindex $value 1]
}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[info exists activity($name)]} {
        set_power_activity -input_ports $port -density [lindex $activity($name) 0] -duty [lindex $activity($name) 1]
    }
}

# Instance power and annotated pins
set table [open $::env(INSTANCES) w]
set missed [open $::env(UNANNOTATED) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set annotated 0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] eq "user"} {
            incr annotated
        } else {
            puts $missed [get_full_name $pin]
        }
    }
}
close $table
close $missed

set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "ANNOTATED %d of %d pins (%.2f%%)" $annotated $pins $share]
if {$share < $::env(MIN_ANNOTATED_PCT)} {
    fail [format "the window gives the activity of %.2f%% of the pins, under %s%%" $share $::env(MIN_ANNOTATED_PCT)]
}

report_power -digits 6
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
if {![string is double -strict $total] || $total <= 0} {
    fail "the power engine gave no total ($total)"
}
puts [format "TOTAL %.6f mW" [expr {$total * 1e3}]]
