# Constraint, macro and supply checks on a placed DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)] {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set failures {}

# Constraints of the mode
# A warning while reading means a name that matched nothing or a command
# that did not apply.
set mode $::env(SIGNOFF_MODE)
with_output_to_variable messages { read_sdc $::env(SDC_FILE) }
foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
        lappend failures "$mode: constraints: $line"
    }
}
with_output_to_variable messages { set ::setup_clean [check_setup -verbose] }
if {!$::setup_clean} {
    lappend failures "$mode: check_setup:\n$messages"
}

# Macros
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend failures "macro $name is not placed and fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {$::env(MACRO_ORIENTATIONS) ne "" && [$inst getOrient] ni $::env(MACRO_ORIENTATIONS)} {
        lappend failures "macro $name has orientation [$inst getOrient], not one of $::env(MACRO_ORIENTATIONS)"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] < [$second getName] && [[$first getBBox] overlaps [$second getBBox]]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# Supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[llength [$net getBTerms]] == 0} {
            lappend failures "supply net [$net getName] has no pin"
        }
        if {[catch {check_power_grid -net [$net getName]} message]} {
            lappend failures "supply net [$net getName]: $message"
        }
    }
}

# Verdict
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "design checks, mode $mode: [llength $failures] failed"
    exit 1
}
puts "design checks, mode $mode: passed"
