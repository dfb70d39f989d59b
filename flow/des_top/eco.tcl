# Metal-only ECO on the routed top: connections of the plan
#
# The plan (eco/NAME/plan.py) names the spare cells to use, the new nets and
# every pin that moves. No cell is added, removed, moved or resized. The
# wires of every net whose pins change are dropped here, and the scratch
# route (flow/des_top/eco_route.tcl) routes them again on Metal1 to Metal4.

source flow/open.tcl
set block [ord::get_db_block]

set plan_file [open $::env(ECO_PLAN)]
set used {}
set created {}
set moves {}
set routed {}
set taps {}
while {[gets $plan_file line] >= 0} {
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    set words [split $line " "]
    switch [lindex $words 0] {
        use {lappend used [lindex $words 1]}
        net {lappend created [lindex $words 1]}
        connect {lappend moves [lrange $words 1 3]}
        route {lappend routed [lindex $words 1]}
        tap {lappend taps [lrange $words 1 end]}
        default {error "unread plan line: $line"}
    }
}
close $plan_file

# Spare cells
# Their dont_touch keeps the repairs off them in the base. It is cleared on
# the cells that the ECO uses and on their tie nets, so that pins can move.
foreach name $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
        error "no spare cell $name"
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            $net setDoNotTouch 0
        }
    }
}

foreach name $created {
    if {[$block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    odb::dbNet_create $block $name
}

# Connections
set cells_before [llength [$block getInsts]]
foreach move $moves {
    lassign $move cell pin name
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        error "no instance $cell"
    }
    set iterm [$inst findITerm $pin]
    set net [$block findNet $name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
        error "no pin $cell/$pin or net $name"
    }
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
}
if {[llength [$block getInsts]] != $cells_before} {
    error "the ECO changed the number of cells"
}

# Wires of the changed nets
set names_file [open $::env(ECO_NETS) w]
foreach name $routed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name to route"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $names_file $name
}

# Taps
# A net on the frozen layers that only gains a load keeps its wiring, and
# the scratch route joins the new pins to it.
foreach tap $taps {
    if {[$block findNet [lindex $tap 0]] eq "NULL"} {
        error "no net [lindex $tap 0] to tap"
    }
    puts $names_file "tap $tap"
}
close $names_file
puts "eco: [llength $used] spare cells, [llength $created] new nets, [llength $moves] pins moved, [llength $routed] nets to route, [llength $taps] to tap"

write_def $::env(ECO_DEF)
