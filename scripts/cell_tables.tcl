# Tables of the cell count records of both levels: classes, then the hold, tie and repair detail

set work $::env(CELL_WORK)
set stages $::env(CELL_STAGES)
set levels {des_tile des_top}
set classes {flop logic design rebuffer setup port scan hold tie clock gate spare antenna lockup}

set records {}
foreach level $levels {
    foreach stage $stages {
        set file [open $work/$level/$stage.txt]
        dict set records $level $stage [read $file]
        close $file
    }
}

proc get {level stage args} {
    set record [dict get $::records $level $stage]
    if {[dict exists $record {*}$args]} {
        return [dict get $record {*}$args]
    }
    return {}
}

# A table with its first column to the left and the others to the right
proc table {header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set lines {}
    foreach row [concat [list $header] $rows] {
        set index 0
        set line {}
        foreach cell $row {
            set width [lindex $widths $index]
            lappend line [format [expr {$index ? "%${width}s" : "%-${width}s"}] $cell]
            incr index
        }
        lappend lines [string trimright [join $line "  "]]
    }
    join $lines \n
}

proc um2 {value} {
    if {$value eq ""} {
        return 0
    }
    format %.0f $value
}

# Sum of the first field (or of a field) over a dict of lists
proc field {entry index} {
    expr {$entry eq "" ? 0 : [lindex $entry $index]}
}

set out [open $::env(CELL_COUNTS_OUT) w]
puts $out $::env(CELL_HEADER)
puts $out "Instances by class at each checkpoint, fill, decap and macros left out. Area in um2 from the masters' width and height."
foreach level $levels {
    foreach {title index} {cells 0 {area (um2)} 1} {
        set rows {}
        foreach stage $stages {
            set row [list $stage]
            foreach class $classes {
                set value [field [get $level $stage classes $class] $index]
                lappend row [expr {$index ? [um2 $value] : $value}]
            }
            set value [field [get $level $stage total] $index]
            lappend row [expr {$index ? [um2 $value] : $value}]
            lappend rows $row
        }
        puts $out "\n$level $title"
        puts $out [table [concat stage $classes total] $rows]
    }
}
close $out

# Breakdown
set out [open $::env(CELL_BREAKDOWN_OUT) w]
puts $out $::env(CELL_HEADER)
puts $out "Standard cells of both levels by cause at each checkpoint, from the same sessions as cell_counts.txt. Area in um2."
set last [lindex $stages end]

foreach level $levels {
    puts $out "\n\n$level\n[string repeat = [string length $level]]"

    # Clock cells
    set rows {}
    foreach stage $stages {
        set row [list $stage]
        set any 0
        foreach kind {buffers inverters delay} {
            set entry [get $level $stage clock $kind]
            lappend row [field $entry 0] [um2 [field $entry 1]]
            incr any [field $entry 0]
        }
        if {$any} {
            lappend rows $row
        }
    }
    puts $out "\nClock cells: tree buffers, tree inverters, delay and trim cells"
    puts $out [table {stage buffers um2 inverters um2 {delay, trim} um2} $rows]

    set trees [get $level $last clock_trees]
    if {[dict size $trees]} {
        set roots [lsort -unique [lmap key [dict keys $trees] {lindex $key 1}]]
        set rows {}
        foreach master [lsort -unique [lmap key [dict keys $trees] {lindex $key 0}]] {
            set row [list $master]
            foreach root $roots {
                set entry [expr {[dict exists $trees [list $master $root]] ? [dict get $trees [list $master $root]] : {0 0}}]
                lappend row [lindex $entry 0] [um2 [lindex $entry 1]]
            }
            lappend rows $row
        }
        set header {master}
        foreach root $roots {
            lappend header $root um2
        }
        puts $out "\nClock cells at $last by master and tree: the trees behind the clock gates, and the ungated trees by their clock port"
        puts $out [table $header $rows]
    }

    foreach class {clock hold} {
        set masters [get $level $last masters $class]
        if {[dict size $masters]} {
            set rows {}
            foreach name [lsort [dict keys $masters]] {
                lassign [dict get $masters $name] count area
                lappend rows [list $name $count [um2 $area] [format %.2f [expr {$area / $count}]]]
            }
            puts $out "\n[string totitle $class] cells at $last by master"
            puts $out [table {master cells um2 {um2 each}} $rows]
        }
    }

    # Hold chains by end pin and by branch
    set hold_stages {}
    foreach stage $stages {
        if {[field [get $level $stage classes hold] 0]} {
            lappend hold_stages $stage
        }
    }
    if {![llength $hold_stages]} {
        puts $out "\nNo hold cells at any checkpoint."
    }
    foreach {part title} {ends {end pin} pairs {launch and capture branch}} {
        if {![llength $hold_stages]} {
            break
        }
        set kinds {}
        foreach stage $hold_stages {
            set kinds [concat $kinds [dict keys [get $level $stage hold $part]]]
        }
        set rows {}
        foreach kind [lsort -unique $kinds] {
            set row [list $kind]
            foreach stage $hold_stages {
                set entry [get $level $stage hold $part $kind]
                lappend row [field $entry 0] [field $entry 1]
            }
            lappend row [um2 [field [get $level $last hold $part $kind] 2]]
            lappend rows $row
        }
        set header [list $title]
        foreach stage $hold_stages {
            lappend header "$stage chains" cells
        }
        lappend header "um2 at $last"
        puts $out "\nHold chains and their cells by $title"
        puts $out [table $header $rows]
    }
    if {[llength $hold_stages]} {
        set grid [get $level $last hold grid]
        set pairs [lsort [dict keys [get $level $last hold pairs]]]
        set rows {}
        foreach end [lsort -unique [lmap key [dict keys $grid] {lindex $key 1}]] {
            set row [list $end]
            foreach pair $pairs {
                lappend row [expr {[dict exists $grid [list $pair $end]] ? [dict get $grid [list $pair $end]] : 0}]
            }
            lappend rows $row
        }
        puts $out "\nHold chains at $last by end pin (rows) and branch (columns)"
        puts $out [table [concat {{end pin}} $pairs] $rows]
        set macros [get $level $last hold macros]
        if {[dict size $macros]} {
            set rows {}
            foreach name [lsort [dict keys $macros]] {
                lassign [dict get $macros $name] chains cells area
                lappend rows [list $name $chains $cells [um2 $area]]
            }
            puts $out "\nHold chains at $last into and out of each macro"
            puts $out [table {macro chains cells um2} $rows]
        }
        puts $out ""
        foreach stage $hold_stages {
            lassign [get $level $stage hold scan] chains crossing only only_crossing
            lassign [get $level $stage hold links] links crossing_links
            puts $out [format "%s: %d chains reach a scan input, %d of them between flip-flops on different branches\
                (%d of the %d that end on scan inputs alone). Of all %d scan links from one flip-flop to the next,\
                %d run between branches. %d chains have launches or captures of several kinds at\
                their nearest depth. %d port buffers (%s um2) were sized to delay cells by the hold repair." \
                $stage $chains $crossing $only_crossing $only $links $crossing_links [get $level $stage hold uncertain] \
                [field [get $level $stage hold port_delay] 0] [um2 [field [get $level $stage hold port_delay] 1]]]
        }
    }

    # Tie cells
    set keys {}
    foreach stage $stages {
        set keys [concat $keys [dict keys [get $level $stage ties kinds]]]
    }
    set rows {}
    foreach key [lsort -unique $keys] {
        set row [list [join $key ", "]]
        foreach stage $stages {
            set entry [get $level $stage ties kinds $key]
            lappend row [field $entry 0] [field $entry 1]
        }
        lappend row [um2 [field [get $level $last ties kinds $key] 2]]
        lappend rows $row
    }
    set header {{load kind, value}}
    foreach stage $stages {
        lappend header "$stage ties" pins
    }
    lappend header "um2 at $last"
    puts $out "\nTie cells by load kind and the load pins they drive (spare cluster ties are counted under spares)"
    puts $out [table $header $rows]

    set histogram [get $level $last ties histogram]
    set rows {}
    foreach kind [lsort -unique [lmap key [dict keys $histogram] {lindex $key 0}]] {
        set row [list $kind]
        foreach bin {1 2..4 5..8 {over 8}} {
            set key [list $kind $bin]
            lappend row [expr {[dict exists $histogram $key] ? [dict get $histogram $key] : 0}]
        }
        lappend rows $row
    }
    puts $out "\nTie cells at $last by the number of load pins"
    puts $out [table {{load kind} 1 2..4 5..8 {over 8}} $rows]

    set pins [get $level $last ties sram_pins]
    if {[dict size $pins]} {
        set rows {}
        foreach key [lsort [dict keys $pins]] {
            lappend rows [concat $key [dict get $pins $key]]
        }
        puts $out "\nSRAM pins on tie cells at $last, by pin name"
        puts $out [table {pin value pins} $rows]
    }

    # Repair buffers
    set rows {}
    foreach stage $stages {
        if {![get $level $stage repair roots] && ![field [get $level $stage repair rebuilt] 0]} {
            continue
        }
        set row [list $stage]
        foreach kind {fanout route timing} {
            set entry [get $level $stage repair causes $kind]
            lappend row [field $entry 0] [um2 [field $entry 1]]
        }
        set synthesis [get $level $stage repair causes synthesis]
        if {$synthesis eq ""} {
            set synthesis {0 0 0 0}
        }
        lassign $synthesis cells area trees before
        lappend row [field [get $level $stage repair rebuilt] 0] [um2 [field [get $level $stage repair rebuilt] 1]] \
            [get $level $stage repair roots] $trees $before $cells [um2 $area]
        lappend rows $row
    }
    puts $out "\nRepair buffers by cause. A root net of more than 8 sinks needs at least ceil((sinks - 8) / 7) buffers for\
        the fanout limit, and one more every $::env(REPEATER_REACH) um of its span as repeaters. The rest are counted as\
        timing and slew buffers of short nets, and rebuilt or cloned logic apart. Then the root nets of the repair's trees,\
        those of them that synthesis had buffered, its buffers there in 2_floorplan and the repair's buffers there now."
    puts $out [table {stage fanout um2 route um2 timing um2 {rebuilt logic} um2 {root nets} {buffered in synthesis} {synthesis buffers} {repair buffers} um2} $rows]

    set rows {}
    foreach stage $stages {
        set names [get $level $stage repair names]
        if {[dict size $names]} {
            lappend rows [list $stage [join [lmap prefix [lsort [dict keys $names]] {
                format "%s %d (%s um2)" $prefix [lindex [dict get $names $prefix] 0] [um2 [lindex [dict get $names $prefix] 1]]
            }] ", "]]
        }
    }
    puts $out "\nRepair cells by the name that the repair gave them"
    puts $out [table {stage names} $rows]

    set rows {}
    foreach net [get $level $last repair nets] {
        lassign $net name source sinks buffers area distance for_fanout for_route synthesis prefixes
        lappend rows [list $name $source $sinks $buffers [um2 $area] [format %.0f $distance] $for_fanout $for_route $synthesis \
            [join [lmap {prefix count} $prefixes {format "%s %d" $prefix $count}] ", "]]
    }
    puts $out "\nRoot nets with the most repair buffers at $last: sinks, buffers, span from the driver to the farthest sink (um),\
        the buffers that the fanout limit and the route ask for, the net's synthesis buffers in 2_floorplan"
    puts $out [table {net driver sinks buffers um2 span fanout route synthesis names} $rows]

    set rows {}
    foreach stage $stages {
        set entry [get $level $stage repair synthesis]
        lappend rows [list $stage [field $entry 0] [um2 [field $entry 1]]]
    }
    puts $out "\nBuffers that synthesis put in and that remain (logic class)"
    puts $out [table {stage buffers um2} $rows]
}
close $out
