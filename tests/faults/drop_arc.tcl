# Deliberate test bug: the slow timing view loses the setup arc of cap_valid,
# and make check-views-timing must report it missing.

set path build/views/pimd_slow.lib
set file [open $path]
set text [read $file]
close $file

set pin [string first {pin("cap_valid") } $text]
set type [string first {timing_type : setup_rising;} $text $pin]
set start [string last {timing() } $text $type]
if {$pin < 0 || $type < 0 || $start < $pin} {
    puts stderr "$path: no setup arc at cap_valid"
    exit 1
}

# The group ends at the brace that closes its own.
set depth 0
for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
    switch -- [string index $text $end] {
        "\{" {incr depth}
        "\}" {if {[incr depth -1] == 0} break}
    }
}

set file [open $path w]
puts -nonewline $file [string replace $text $start $end]
close $file
puts "$path: setup arc of cap_valid removed"
