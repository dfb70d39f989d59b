# Cell counts by class at each checkpoint of one level

set classes {logic flop gate lockup tie port scan clock design rebuffer setup hold antenna}

# Class of one instance
# The repair commands name their cells by purpose (fanout, load_slew, split,
# hold and so on), and the clock stages name theirs in flow/*/cts.tcl and
# clock_trim.tcl, so the name and the master settle the class. Both the
# design repair and the setup repair name the buffer trees they build
# rebuffer, so the stage tells those apart.
proc cell_class {name master} {
    switch -glob -- $master {
        sg13g2_fill* - sg13g2_decap* { return physical }
        sg13g2_antennanp { return antenna }
        sg13g2_tiehi - sg13g2_tielo { return tie }
        sg13g2_slgcp* - sg13g2_lgcp* { return gate }
        sg13g2_dllrq* - sg13g2_dlhq* { return lockup }
        sg13g2_sdf* - sg13g2_dfr* - sg13g2_dfs* - sg13g2_dff* { return flop }
    }
    set leaf [lindex [split $name /] end]
    switch -regexp -- $leaf {
        {^clkbuf_} - {^clkload} - {^clock_} - {_delay(_|$)} - {_trim(_|[0-9]|$)} - {^trim_} { return clock }
        {^(input|output)[0-9]+$} { return port }
        {^scan_} { return scan }
        {^hold[0-9]+$} { return hold }
        {^rebuffer[0-9]+$} { return rebuffer }
        {^(split|remap|gate_clone|clone)[0-9]+$} { return setup }
        {^(fanout|wire|max_length|load_slew|max_cap|buffer)[0-9]+$} { return design }
    }
    return logic
}

# One checkpoint a session, since a session holds one database
set stage $::env(STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create]
foreach class $classes {
    dict set counts $class 0
}
set total 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set class [cell_class [$inst getName] [$master getName]]
    if {$class eq "physical"} {
        continue
    }
    dict incr counts $class
    incr total
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Row of the table
set out [open $::env(CELL_COUNT_FILE) a]
if {[file size $::env(CELL_COUNT_FILE)] == 0} {
    puts $out [format "%-12s%s%8s%10s" stage [join [lmap class $classes {format %9s $class}] ""] total area]
}
puts $out [format "%-12s%s%8d%10.0f" $stage [join [lmap class $classes {format %9d [dict get $counts $class]}] ""] $total $area]
close $out
