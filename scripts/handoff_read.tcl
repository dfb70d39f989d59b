# Read one hand-off view back as the level above reads it

set view $::env(HANDOFF_VIEW)
set top $::env(HANDOFF_TOP)
set file $::env(HANDOFF_FILE)

proc fact {args} {
    puts "handoff [join $args]"
}

proc read_libraries {} {
    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
}

proc read_abstracts {} {
    foreach lef $::env(HANDOFF_LEFS) {
        read_lef $lef
    }
}

proc link_netlist {netlist} {
    read_libraries
    read_verilog $netlist
    link_design $::env(HANDOFF_TOP)
}

switch $view {
    netlist {
        link_netlist $file
        foreach port [get_ports *] {
            fact port [get_full_name $port] [get_property $port direction]
        }
        fact instances [llength [get_cells *]]
    }

    power {
        read_abstracts
        read_verilog $file
        link_design $top

        # Every supply pin of every instance on the net of its own kind
        set block [ord::get_db_block]
        foreach bterm [$block getBTerms] {
            fact port [$bterm getName]
        }
        set supply_pins 0
        foreach inst [$block getInsts] {
            foreach iterm [$inst getITerms] {
                set type [[$iterm getMTerm] getSigType]
                if {$type ni {POWER GROUND}} {
                    continue
                }
                incr supply_pins
                set net [$iterm getNet]
                set name [expr {$net eq "NULL" ? "none" : [$net getName]}]
                if {$name ne [dict get {POWER VDD GROUND VSS} $type]} {
                    fact misconnected [$inst getName]/[[$iterm getMTerm] getName] $name
                }
            }
        }
        fact instances [llength [$block getInsts]]
        fact supply_pins $supply_pins
    }

    lef {
        read_abstracts
        read_lef $file
        set master [[ord::get_db] findMaster $top]
        if {$master eq "NULL"} {
            error "$file holds no macro $top"
        }
        set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
        fact macro [$master getType] [expr {double([$master getWidth]) / $micron}] \
            [expr {double([$master getHeight]) / $micron}]
        foreach mterm [$master getMTerms] {
            set shapes 0
            set xs {}
            set ys {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    incr shapes
                    lappend xs [$box xMin] [$box xMax]
                    lappend ys [$box yMin] [$box yMax]
                }
            }
            set extent [lmap value [list {*}[lrange [lsort -integer $xs] 0 0] {*}[lrange [lsort -integer $ys] 0 0] \
                {*}[lrange [lsort -integer $xs] end end] {*}[lrange [lsort -integer $ys] end end]] {
                expr {double($value) / $micron}
            }]
            fact pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] $shapes {*}$extent
        }
        fact obstructions [llength [$master getObstructions]]
    }

    liberty {
        # One instance of the level in a wrapper, as the level above holds it
        read_abstracts
        read_liberty $file
        set cells [get_lib_cells -quiet */$top]
        fact cells [llength $cells]
        read_verilog $::env(HANDOFF_WRAPPER)
        link_design handoff_wrapper
        foreach pin [get_pins block/*] {
            if {[$pin liberty_port] eq "NULL"} {
                fact unlinked [get_full_name $pin]
            }
        }
        fact linked [llength [get_pins block/*]]
    }

    spef {
        link_netlist $::env(HANDOFF_NETLIST)
        read_spef $file
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set report [sta::redirect_string_end]
        foreach line [split $report \n] {
            fact report [string trim $line]
        }

        # A driver whose net has no load carries no wire, so nothing can be
        # annotated on it. Its loads are counted for the judge.
        foreach line [split $report \n] {
            set name [string trim $line]
            if {$name eq "" || [string match Found* $name]} {
                continue
            }
            if {[string first / $name] < 0} {
                set net [get_nets -quiet $name]
            } else {
                set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
            }
            if {$net eq "" || $net eq "NULL"} {
                fact loads $name none
                continue
            }
            set pins [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
            fact loads $name [expr {[llength $pins] - 1}]
        }
    }

    sdc {
        link_netlist $::env(HANDOFF_NETLIST)
        read_sdc $file
        foreach clock [all_clocks] {
            fact clock [get_name $clock] [get_property $clock period] \
                {*}[lmap source [get_property $clock sources] { get_full_name $source }]
        }
        sta::redirect_string_begin
        check_setup -verbose
        fact check_setup [string map {\n { }} [string trim [sta::redirect_string_end]]]
    }

    default {
        error "unknown view $view"
    }
}
fact end
