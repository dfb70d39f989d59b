# Cells by class at one checkpoint of one level, with the causes of the hold, tie and repair cells

set stage $::env(STAGE)
read_db $::env(CELL_LAYOUT)/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# Spare cluster cells
# flow/spares.tcl names every cluster cell spare_<place><number>_<role>
# after the roles of its spare_mix table.
set file [open flow/spares.tcl]
set text [read $file]
close $file
if {![regexp {set spare_mix \{([^\}]*)\}} $text -> spare_mix]} {
    error "no spare_mix table in flow/spares.tcl"
}
set spare_pattern "^spare_\[a-z\]+\[0-9\]+_([join [dict keys $spare_mix] |])\$"

# Class table
# The first rule whose master pattern and name pattern both match gives the
# class. The repair commands name their cells by purpose (fanout, load_slew,
# split, hold and so on), and the clock stages name theirs in flow/*/cts.tcl
# and clock_trim.tcl. Both the design repair and the setup repair name their
# buffer trees rebuffer. The top's delay cell in front of the register-port
# reset's bypass serves a removal check and counts with the hold cells.
# Logic keeps the names that synthesis gave, so a cell that no rule takes
# is an error, not logic.
set class_rules [list \
    physical {sg13g2_fill* sg13g2_decap*} {} \
    spare * $spare_pattern \
    antenna sg13g2_antennanp {} \
    tie {sg13g2_tiehi sg13g2_tielo} {} \
    gate {sg13g2_slgcp* sg13g2_lgcp*} {} \
    lockup {sg13g2_dllrq* sg13g2_dlhq*} {} \
    flop {sg13g2_sdf* sg13g2_dfr* sg13g2_dfs* sg13g2_dff*} {} \
    clock * {^clkbuf_|^clkload|^clock_|_delay(_|$)|_trim(_|[0-9]|$)|^trim_} \
    port * {^(input|output)[0-9]+$} \
    scan * {^scan_} \
    hold * {^hold[0-9]+$|^reset_bypass_delay[0-9]+$} \
    rebuffer * {^rebuffer[0-9]+$} \
    setup * {^(split|remap|gate_clone|clone)[0-9]+$} \
    design * {^(fanout|wire|max_length|load_slew|max_cap|buffer)[0-9]+$} \
    logic * {^_[0-9]+_$|\.} \
]
set classes {flop logic design rebuffer setup port scan hold tie clock gate spare antenna lockup}
set repair_classes {design rebuffer setup}

proc cell_class {name master} {
    foreach {class masters pattern} $::class_rules {
        set found 0
        foreach glob $masters {
            if {[string match $glob $master]} {
                set found 1
            }
        }
        if {$found && ($pattern eq "" || [regexp -- $pattern $name])} {
            return $class
        }
    }
    return ""
}

set class_of {}
set unclassified {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set class [cell_class [$inst getName] [$master getName]]
    if {$class eq ""} {
        lappend unclassified "[$inst getName] ([$master getName])"
    } elseif {$class ne "physical"} {
        dict set class_of $inst $class
    }
}
if {[llength $unclassified]} {
    puts stderr "cell counts: $stage has [llength $unclassified] instances that no class takes, such as [lrange $unclassified 0 4]"
    exit 1
}

proc instance_class {inst} {
    if {[dict exists $::class_of $inst]} {
        return [dict get $::class_of $inst]
    }
    return ""
}

# Count and area of a list of instances
proc tally {insts} {
    set area 0.0
    foreach inst $insts {
        set area [expr {$area + [master_area [$inst getMaster]]}]
    }
    list [llength $insts] $area
}

set members {}
foreach class $classes {
    dict set members $class {}
}
dict for {inst class} $class_of {
    dict lappend members $class $inst
}
set record [dict create level [$block getName] stage $stage]
foreach class $classes {
    dict set record classes $class [tally [dict get $members $class]]
}

# Area check
# The total is taken apart from the class table: every standard cell that
# the LEF does not mark as a spacer (fill and decap), counted by master.
set by_master {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
        dict incr by_master [$master getName]
    }
}
set total_count 0
set total_area 0.0
dict for {name count} $by_master {
    incr total_count $count
    set total_area [expr {$total_area + $count * [master_area [[ord::get_db] findMaster $name]]}]
}
set class_count 0
set class_area 0.0
foreach class $classes {
    lassign [dict get $record classes $class] count area
    incr class_count $count
    set class_area [expr {$class_area + $area}]
}
if {$class_count != $total_count || abs($class_area - $total_area) > 0.01} {
    puts stderr [format "cell counts: %s classes sum to %d cells and %.2f um2, the standard cells to %d and %.2f um2" \
        $stage $class_count $class_area $total_count $total_area]
    exit 1
}
dict set record total [list $total_count $total_area]

# Clock cells by kind
set clock_parts {}
foreach kind {buffers inverters delay} {
    dict set clock_parts $kind {}
}
foreach inst [dict get $members clock] {
    set master [[$inst getMaster] getName]
    if {[regexp {_delay(_|$)|_trim(_|[0-9]|$)|^trim_} [$inst getName]] || [string match sg13g2_dlygate* $master]} {
        dict lappend clock_parts delay $inst
    } elseif {[string match sg13g2_inv* $master]} {
        dict lappend clock_parts inverters $inst
    } else {
        dict lappend clock_parts buffers $inst
    }
}
dict for {kind insts} $clock_parts {
    dict set record clock $kind [tally $insts]
}

# Clock and hold cells by master
foreach class {clock hold} {
    set masters {}
    foreach inst [dict get $members $class] {
        dict lappend masters [[$inst getMaster] getName] $inst
    }
    dict for {name insts} $masters {
        dict set record masters $class $name [tally $insts]
    }
}

# Netlist walks
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

proc cell_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Loads of a net as {iterm handle} or {bterm handle}
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list bterm $bterm]
        }
    }
    return $loads
}

proc is_buffer {master} {
    regexp {^sg13g2_(buf|dlygate)} [$master getName]
}

proc is_inverter {master} {
    string match sg13g2_inv* [$master getName]
}

proc pin_location {load} {
    lassign $load type object
    if {$type eq "iterm"} {
        lassign [$object getAvgXY] found x y
        if {$found} {
            return [list $x $y]
        }
        set box [[$object getInst] getBBox]
    } else {
        set box [[lindex [$object getBPins] 0] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock branches
# A clock pin's net is traced up through buffers, inverters and delay cells
# to the clock gate that it hangs behind, or to the clock port of an ungated
# tree. A branch is {kind name domain}: kind gate or free, and the domain is
# the clock port at the root.
set branch_of_net {}
proc net_branch {net} {
    if {$net eq "NULL"} {
        return {none {} {}}
    }
    set seen {}
    for {set step 0} {$step < 128} {incr step} {
        if {[dict exists $::branch_of_net $net]} {
            set branch [dict get $::branch_of_net $net]
            break
        }
        lappend seen $net
        set driver [net_driver $net]
        if {$driver eq ""} {
            set port [net_input_port $net]
            set name [expr {$port eq "" ? "undriven" : [$port getName]}]
            set branch [list free $name $name]
            break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[regexp {^sg13g2_(slgcp|lgcp)} [$master getName]]} {
            set domain [lindex [net_branch [[$inst findITerm CLK] getNet]] 2]
            set branch [list gate [$inst getName] $domain]
            break
        }
        if {![is_buffer $master] && ![is_inverter $master]} {
            set branch [list free "driven by [$inst getName]" {}]
            break
        }
        set net [[cell_input $inst] getNet]
    }
    if {$step == 128} {
        error "no clock root within 128 cells"
    }
    foreach net $seen {
        dict set ::branch_of_net $net $branch
    }
    return $branch
}

# Clock cells by master and by the tree that they stand in
set clock_trees {}
foreach inst [dict get $members clock] {
    set output [cell_output $inst]
    set branch [expr {$output eq "" ? {none {} {}} : [net_branch [$output getNet]]}]
    set tree [expr {[lindex $branch 0] eq "gate" ? "behind gates" : [lindex $branch 1]}]
    dict lappend clock_trees [list [[$inst getMaster] getName] $tree] $inst
}
dict for {key insts} $clock_trees {
    dict set record clock_trees $key [tally $insts]
}

proc register_branch {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[string match RM_IHPSG13_1P_* [$master getName]]} {
            return [list sram [$inst getName] {}]
        }
        return [list tile [$inst getName] {}]
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        return [list none [$inst getName] {}]
    }
    net_branch [$clock getNet]
}

proc pair_kind {launch capture} {
    lassign $launch launch_kind launch_name launch_domain
    lassign $capture capture_kind capture_name capture_domain
    if {$launch_kind in {sram tile} || $capture_kind in {sram tile}} {
        return macro
    }
    if {$launch_kind eq "port" || $capture_kind eq "port"} {
        return port
    }
    if {$launch_domain eq "s_axil_aclk" || $capture_domain eq "s_axil_aclk"} {
        return aclk
    }
    if {$launch_kind eq "gate" && $capture_kind eq "gate"} {
        return [expr {$launch_name eq $capture_name ? "same gate" : "other gate"}]
    }
    if {$launch_kind eq "free" && $capture_kind eq "free"} {
        return [expr {$launch_name eq $capture_name ? "free" : "other"}]
    }
    if {"none" in [list $launch_kind $capture_kind]} {
        return other
    }
    return "gate<->free"
}

# A source of data: a register's or macro's output or an input port
proc source_branch {driver net} {
    if {$driver eq ""} {
        set port [net_input_port $net]
        if {$port eq ""} {
            return ""
        }
        return [list port [$port getName] {}]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        return [register_branch $inst]
    }
    return ""
}

# Launch of a chain's input net
# Buffers and inverters are passed through. Past logic, the launch is the
# register nearest in logic levels, searched breadth first. The result is
# the list of branches found at that depth, ties left out.
proc launch_branches {net} {
    for {set step 0} {$step < 128} {incr step} {
        set driver [net_driver $net]
        set branch [source_branch $driver $net]
        if {$branch ne "" || $driver eq ""} {
            return [expr {$branch eq "" ? {} : [list $branch]}]
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match sg13g2_tie* [$master getName]]} {
            return {}
        }
        if {!([is_buffer $master] || [is_inverter $master]) || [instance_class $inst] eq "clock"} {
            break
        }
        set net [[cell_input $inst] getNet]
    }
    set visited [dict create $net 1]
    set frontier [list $net]
    for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
        set found {}
        set next {}
        foreach net $frontier {
            set driver [net_driver $net]
            set branch [source_branch $driver $net]
            if {$branch ne ""} {
                lappend found $branch
                continue
            }
            if {$driver eq ""} {
                continue
            }
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [set input [$iterm getNet]] ne "NULL" && ![dict exists $visited $input]} {
                    dict set visited $input 1
                    lappend next $input
                }
            }
        }
        if {[llength $found]} {
            return [lsort -unique $found]
        }
        set frontier $next
    }
    return {}
}

# Hold chains
# A chain starts at a hold cell whose driver is not one and follows the
# loads forward through further hold cells. Its end pins are the first pins
# that are not hold cells, and a port buffer counts as its port.
proc end_kind {load} {
    lassign $load type object
    if {$type eq "bterm"} {
        return [expr {[string match m_axis_* [$object getName]] ? "stream output" : "other output"}]
    }
    set inst [$object getInst]
    set master [$inst getMaster]
    set pin [[$object getMTerm] getName]
    if {[$master isBlock]} {
        return [expr {[string match RM_IHPSG13_1P_* [$master getName]] ? "SRAM input" : "tile input"}]
    }
    if {[$master isSequential] && ![regexp {^sg13g2_(slgcp|lgcp)} [$master getName]]} {
        switch -- $pin {
            SCD { return "scan input" }
            D { return "data input" }
            default { return "flop $pin" }
        }
    }
    switch -- [instance_class $inst] {
        port {
            foreach port_load [net_loads [[cell_output $inst] getNet]] {
                if {[lindex $port_load 0] eq "bterm"} {
                    return [end_kind $port_load]
                }
            }
            return "logic input"
        }
        gate { return "gate enable" }
    }
    return "logic input"
}

# Capture of an end pin
# A register, macro or port buffer captures at its own pin. Past logic, the
# capture is the register nearest in logic levels forward, as for a launch.
proc sink_branch {inst} {
    if {[instance_class $inst] eq "port"} {
        foreach load [net_loads [[cell_output $inst] getNet]] {
            if {[lindex $load 0] eq "bterm"} {
                return [list port [[lindex $load 1] getName] {}]
            }
        }
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        return [register_branch $inst]
    }
    return ""
}

proc capture_branches {load} {
    lassign $load type object
    if {$type eq "bterm"} {
        return [list [list port [$object getName] {}]]
    }
    set inst [$object getInst]
    set branch [sink_branch $inst]
    if {$branch ne ""} {
        return [list $branch]
    }
    set visited [dict create $inst 1]
    set frontier [list $inst]
    for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
        set found {}
        set next {}
        foreach cell $frontier {
            set output [cell_output $cell]
            if {$output eq "" || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [net_loads [$output getNet]] {
                lassign $load type object
                if {$type eq "bterm"} {
                    lappend found [list port [$object getName] {}]
                    continue
                }
                set sink [$object getInst]
                set branch [sink_branch $sink]
                if {$branch ne ""} {
                    lappend found $branch
                } elseif {![dict exists $visited $sink]} {
                    dict set visited $sink 1
                    lappend next $sink
                }
            }
        }
        if {[llength $found]} {
            return [lsort -unique $found]
        }
        set frontier $next
    }
    return {}
}

set hold_cells [dict get $members hold]
set chain_cells 0
set hold_ends {}
set hold_pairs {}
set hold_grid {}
set hold_macros {}
set scan_chains 0
set scan_crossing 0
set scan_only 0
set scan_only_crossing 0
set uncertain 0
foreach cell $hold_cells {
    set driver [net_driver [[cell_input $cell] getNet]]
    if {$driver ne "" && [instance_class [$driver getInst]] eq "hold"} {
        continue
    }
    set cells {}
    set ends {}
    set pending [list $cell]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        lappend cells $current
        set output [cell_output $current]
        if {$output eq "" || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [net_loads [$output getNet]] {
            if {[lindex $load 0] eq "iterm" && [instance_class [[lindex $load 1] getInst]] eq "hold"} {
                lappend pending [[lindex $load 1] getInst]
            } else {
                lappend ends $load
            }
        }
    }
    incr chain_cells [llength $cells]
    lassign [tally $cells] count area

    set kinds [lsort -unique [lmap load $ends {end_kind $load}]]
    set kind [expr {[llength $kinds] ? [join $kinds " + "] : "no load"}]
    dict update hold_ends $kind entry {
        lassign [expr {[info exists entry] ? $entry : {0 0 0.0}}] chains number sum
        set entry [list [incr chains] [incr number $count] [expr {$sum + $area}]]
    }

    # Launch and capture
    # A chain with several end pins takes the first. Where the nearest
    # launches or captures lie on several branches, the chain takes the kind
    # that most of their pairs give.
    set captures [expr {[llength $ends] ? [capture_branches [lindex $ends 0]] : {}}]
    set launches [launch_branches [[cell_input $cell] getNet]]
    set votes {}
    foreach launch $launches {
        foreach capture $captures {
            dict incr votes [pair_kind $launch $capture]
        }
    }
    if {![dict size $votes]} {
        set pair other
    } else {
        if {[dict size $votes] > 1} {
            incr uncertain
        }
        set pair [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $votes]] 0]
    }
    dict update hold_pairs $pair entry {
        lassign [expr {[info exists entry] ? $entry : {0 0 0.0}}] chains number sum
        set entry [list [incr chains] [incr number $count] [expr {$sum + $area}]]
    }
    set macro ""
    foreach {direction branches} [list into $captures from $launches] {
        foreach branch $branches {
            if {$macro eq "" && [lindex $branch 0] in {sram tile}} {
                set macro "$direction [lindex $branch 1]"
            }
        }
    }
    if {$macro ne ""} {
        dict update hold_macros $macro entry {
            lassign [expr {[info exists entry] ? $entry : {0 0 0.0}}] chains number sum
            set entry [list [incr chains] [incr number $count] [expr {$sum + $area}]]
        }
    }
    dict update hold_grid [list $pair $kind] entry {
        set entry [expr {[info exists entry] ? $entry + 1 : 1}]
    }
    # Scan links between branches
    # The flip-flop at a scan input end is the capture, whatever other ends
    # the chain has.
    if {"scan input" in $kinds} {
        foreach load $ends {
            if {[end_kind $load] eq "scan input"} {
                set scan_capture [register_branch [[lindex $load 1] getInst]]
                break
            }
        }
        set launch [lindex $launches 0]
        set crossing [expr {[llength $launches] == 1 && [lindex $launch 0] in {gate free}
            && [lrange $launch 0 1] ne [lrange $scan_capture 0 1]}]
        incr scan_chains
        incr scan_crossing $crossing
        if {$kind eq "scan input"} {
            incr scan_only
            incr scan_only_crossing $crossing
        }
    }
}
if {$chain_cells != [llength $hold_cells]} {
    puts stderr "cell counts: $stage has [llength $hold_cells] hold cells, of which the chains hold $chain_cells"
    exit 1
}
dict set record hold ends $hold_ends
dict set record hold pairs $hold_pairs
dict set record hold grid $hold_grid
dict set record hold macros $hold_macros
dict set record hold scan [list $scan_chains $scan_crossing $scan_only $scan_only_crossing]
dict set record hold uncertain $uncertain

# Scan links between branches, padded or not
set links 0
set crossing_links 0
foreach inst [concat [dict get $members flop] [dict get $members spare]] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL" || [$scan_data getNet] eq "NULL"} {
        continue
    }
    set launches [launch_branches [$scan_data getNet]]
    set launch [lindex $launches 0]
    if {[llength $launches] == 1 && [lindex $launch 0] in {gate free}} {
        incr links
        if {[lrange $launch 0 1] ne [lrange [register_branch $inst] 0 1]} {
            incr crossing_links
        }
    }
}
dict set record hold links [list $links $crossing_links]

# Port buffers that the hold repair sized up to delay cells
set sized {}
foreach inst [dict get $members port] {
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        lappend sized $inst
    }
}
dict set record hold port_delay [tally $sized]

# Tie cells by load
# A tie's loads are RESET_B pins of flip-flops, SRAM pins, tile pins or
# other pins. The spare clusters' ties are counted under spares and shown
# here apart.
proc load_kind {load} {
    lassign $load type object
    if {$type eq "bterm"} {
        return other
    }
    set master [[$object getInst] getMaster]
    if {[$master isBlock]} {
        return [expr {[string match RM_IHPSG13_1P_* [$master getName]] ? "SRAM pins" : "tile pins"}]
    }
    if {[$master isSequential] && [[$object getMTerm] getName] eq "RESET_B"} {
        return "RESET_B pins"
    }
    return other
}

set ties [dict get $members tie]
foreach inst [dict get $members spare] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        lappend ties $inst
    }
}
set tie_kinds {}
set tie_histogram {}
set sram_pins {}
foreach inst $ties {
    set net [[cell_output $inst] getNet]
    set loads [expr {$net eq "NULL" ? {} : [net_loads $net]}]
    if {[instance_class $inst] eq "spare"} {
        set kind "spare clusters"
    } else {
        set kinds [lsort -unique [lmap load $loads {load_kind $load}]]
        set kind [expr {[llength $kinds] ? [join $kinds " + "] : "no load"}]
    }
    set value [expr {[string match *tiehi [[$inst getMaster] getName]] ? "high" : "low"}]
    set pins [llength $loads]
    dict update tie_kinds [list $kind $value] entry {
        lassign [expr {[info exists entry] ? $entry : {0 0 0.0}}] cells number sum
        set entry [list [incr cells] [incr number $pins] [expr {$sum + [master_area [$inst getMaster]]}]]
    }
    set bin [expr {$pins <= 1 ? "1" : $pins <= 4 ? "2..4" : $pins <= 8 ? "5..8" : "over 8"}]
    dict update tie_histogram [list $kind $bin] entry {
        set entry [expr {[info exists entry] ? $entry + 1 : 1}]
    }
    if {$kind eq "SRAM pins"} {
        foreach load $loads {
            regsub {(\[[0-9]+\]|[0-9]+)$} [[[lindex $load 1] getMTerm] getName] {} family
            dict update sram_pins [list $family $value] entry {
                set entry [expr {[info exists entry] ? $entry + 1 : 1}]
            }
        }
    }
}
dict set record ties kinds $tie_kinds
dict set record ties histogram $tie_histogram
dict set record ties sram_pins $sram_pins

# Repair buffers by root net
# Each repair buffer is traced up through buffers (hold, port, synthesis and
# repair ones) and the repair's inverters to the first other driver, whose
# net is the root. The root's tree is then walked down the same way to its
# sinks.
proc passes {inst} {
    set master [$inst getMaster]
    set class [instance_class $inst]
    if {$class in {clock spare ""}} {
        return 0
    }
    expr {[is_buffer $master] || ([is_inverter $master] && $class in $::repair_classes)}
}

proc root_net {inst} {
    set net [[cell_input $inst] getNet]
    for {set step 0} {$step < 256} {incr step} {
        set driver [net_driver $net]
        if {$driver eq "" || ![passes [$driver getInst]]} {
            break
        }
        set net [[cell_input [$driver getInst]] getNet]
    }
    return $net
}

# Synthesis buffers
# The buffers of the floorplan's netlist are the ones that synthesis put in.
# The floorplan's session lists their root nets for the later checkpoints,
# which compare the repair's trees on those nets with them.
set synthesis_file [file dirname $::env(CELL_RECORD)]/synthesis_buffers.txt
set synthesis_present {}
foreach inst [dict get $members logic] {
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
        lappend synthesis_present $inst
    }
}
if {$stage eq "2_floorplan"} {
    set synthesis_roots {}
    foreach inst $synthesis_present {
        dict incr synthesis_roots [[root_net $inst] getName]
    }
    set file [open $synthesis_file w]
    dict for {name count} $synthesis_roots {
        puts $file [list $name $count]
    }
    close $file
}
set synthesis_roots {}
if {[file exists $synthesis_file]} {
    set file [open $synthesis_file]
    foreach line [split [read $file] \n] {
        if {[llength $line] == 2} {
            dict set synthesis_roots {*}$line
        }
    }
    close $file
}
dict set record repair synthesis [tally $synthesis_present]

set roots {}
set rebuilt {}
set name_kinds {}
foreach class $repair_classes {
    foreach inst [dict get $members $class] {
        regexp {^([a-z_]+)[0-9]+$} [$inst getName] -> prefix
        dict lappend name_kinds $prefix $inst
        if {![passes $inst]} {
            lappend rebuilt $inst
            continue
        }
        dict lappend roots [root_net $inst] $inst
    }
}
dict for {prefix insts} $name_kinds {
    dict set record repair names $prefix [tally $insts]
}
dict set record repair rebuilt [tally $rebuilt]

set fanout_limit 8
set reach [expr {$::env(REPEATER_REACH) * $dbu}]
set causes {}
set rows {}
dict for {root buffers} $roots {
    set driver [net_driver $root]
    if {$driver ne ""} {
        set source [list iterm $driver]
        set source_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    } elseif {[set port [net_input_port $root]] ne ""} {
        set source [list bterm $port]
        set source_name "port [$port getName]"
    } else {
        set source ""
        set source_name undriven
    }
    set sinks {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach load [net_loads $net] {
            lassign $load type object
            if {$type eq "iterm" && [passes [$object getInst]]} {
                set inst [$object getInst]
                set output [cell_output $inst]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } else {
                lappend sinks $load
            }
        }
    }

    # Span from the driver to its farthest sink
    set distance 0
    if {$source ne ""} {
        lassign [pin_location $source] x y
        foreach sink $sinks {
            lassign [pin_location $sink] sink_x sink_y
            set distance [expr {max($distance, abs($sink_x - $x) + abs($sink_y - $y))}]
        }
    }

    # Cause
    # The fanout limit asks for at least ceil((sinks - 8) / 7) buffers, since
    # each buffer takes one pin of a full net and gives eight. A route asks
    # for one repeater every REPEATER_REACH um of span. Buffers beyond both
    # are counted as timing and slew buffers of short, narrow nets.
    set sink_count [llength $sinks]
    lassign [tally $buffers] count area
    set for_fanout [expr {$sink_count > $fanout_limit ? min($count, ($sink_count - $fanout_limit + 6) / 7) : 0}]
    set for_route [expr {min($count - $for_fanout, int($distance / $reach))}]
    set other [expr {$count - $for_fanout - $for_route}]
    set each [expr {$area / $count}]
    foreach {kind number} [list fanout $for_fanout route $for_route timing $other] {
        dict update causes $kind entry {
            lassign [expr {[info exists entry] ? $entry : {0 0.0}}] cells sum
            set entry [list [incr cells $number] [expr {$sum + $number * $each}]]
        }
    }
    set synthesis [expr {[dict exists $synthesis_roots [$root getName]] ? [dict get $synthesis_roots [$root getName]] : 0}]
    if {$synthesis} {
        dict update causes synthesis entry {
            lassign [expr {[info exists entry] ? $entry : {0 0.0 0 0}}] cells sum trees before
            set entry [list [incr cells $count] [expr {$sum + $area}] [incr trees] [incr before $synthesis]]
        }
    }
    set prefixes {}
    foreach inst $buffers {
        regexp {^([a-z_]+)[0-9]+$} [$inst getName] -> prefix
        dict incr prefixes $prefix
    }
    lappend rows [list [$root getName] $source_name $sink_count $count $area \
        [expr {double($distance) / $dbu}] $for_fanout $for_route $synthesis $prefixes]
}
dict set record repair causes $causes
dict set record repair roots [dict size $roots]
dict set record repair nets [lrange [lsort -integer -decreasing -index 3 $rows] 0 19]

# Record for the tables
set file [open $::env(CELL_RECORD) w]
puts $file $record
close $file
puts [format "cell counts: %s %s, %d cells, %.0f um2" [$block getName] $stage $total_count $total_area]
