# ==============================================================================
# check_corners.tcl
# Timing models ordered slow, typical, fast
# ==============================================================================

# Usage: tclsh check_corners.tcl SLOW_LOG TYPICAL_LOG FAST_LOG, the logs of
# check_liberty.tcl. A model that took another corner's delays stands out as
# no faster than the corner before it.
proc stop {message} {
    puts "liberty-corners: FAIL, $message"
    exit 1
}

if {[llength $argv] != 3} {
    stop "three check logs needed, slow to fast"
}

set delays {}
foreach log $argv {
    if {[catch {open $log} handle]} {
        stop "no log $log"
    }
    set text [read $handle]
    close $handle
    if {![regexp {liberty-check: (\S+), .*ro_clk to ro_data\[0\] ([0-9.]+) ns} $text -> corner delay]} {
        stop "no clock-to-output figure in $log"
    }
    lappend delays $corner $delay
}

set figures [lmap {corner delay} $delays {format "%s %.3f" $corner $delay}]
puts "liberty-corners: ro_clk to ro_data\[0\], [join $figures {, }] ns"
foreach {corner delay} [lrange $delays 2 end] {previous previous_delay} [lrange $delays 0 end-2] {
    if {$delay >= $previous_delay} {
        stop "$corner is no faster than $previous"
    }
}
puts "liberty-corners: PASS"
