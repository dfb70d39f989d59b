# The common clock path of a port path, for flat timing
#
# A port budget counts from the clock arrival at a reference register
# (-reference_pin), and the flat timer gives such a path no credit for the
# clock path that the reference register and the path's own register share:
# it takes the one's late and the other's early delay over all of it.
# Between registers it credits that clock reconvergence pessimism, and
# sign-off's timer credits it on port paths too. common_path_credit reads a
# path's full_clock_expanded report and returns the late less the early
# arrival at the last pin that both clock sections pass, for setup (late
# launch, early capture) and hold (early launch, late capture) alike. On paths between
# registers it gives the timer's own figure (0.236 ns against 0.236 ns on
# the derivative's routed top).

proc clock_sections {text} {
    # The pins of each clock and data section of a full_clock_expanded report,
    # each time counted from its section's clock edge.
    set sections {}
    set points {}
    set edge ""
    foreach row [split $text \n] {
        if {[regexp {^\s+([-\d.]+)\s+([-\d.]+)\s+clock \S+ \((rise|fall) edge\)} $row -> delay time]} {
            if {$edge ne ""} {
                lappend sections $points
            }
            set edge $time
            set points {}
        } elseif {$edge ne "" && [regexp {\s([-\d.]+)\s+[\^v]\s+(\S+)\s+\(} $row -> time name]} {
            lappend points $name [expr {$time - $edge}]
        } elseif {[regexp {data (arrival|required) time} $row]} {
            if {$edge ne ""} {
                lappend sections $points
            }
            set edge ""
            set points {}
        }
    }
    return $sections
}
proc common_path_credit {path_text} {
    lassign [clock_sections $path_text] launch capture
    set credit 0.0
    foreach {name time} $launch {
        if {[dict exists $capture $name]} {
            # Late less early: launch less capture for setup, the other way
            # round for hold.
            set credit [expr {abs($time - [dict get $capture $name])}]
        }
    }
    return $credit
}
