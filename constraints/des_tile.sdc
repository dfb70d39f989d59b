# Matching tile, modes func and shift (SIGNOFF_MODE)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Functional period
# Each configuration's modes, and the flow, set the grade's period of clk in
# ns as CLK_PERIOD_NS (6.25 at 160 MHz, 7.142 at 140 MHz). Scan shift keeps
# 20 ns.
proc grade_period {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    if {[info exists ::$name]} {
        return [set ::$name]
    }
    error "des_tile.sdc: $name is not set"
}
set clk_period [grade_period CLK_PERIOD_NS]

# Input groups
proc tile_inputs {pattern} {
    set found {}
    foreach port [get_ports $pattern] {
        if {[get_property $port direction] eq "input"} {
            lappend found [get_full_name $port]
        }
    }
    return $found
}

set chain_inputs [tile_inputs chain_in_*]
set test_inputs [tile_inputs {scan_en test_mode scan_in*}]
set broadcast_inputs {}
foreach port [tile_inputs *] {
    if {$port ni [concat clk $chain_inputs $test_inputs]} {
        lappend broadcast_inputs $port
    }
}

# Clock
if {$mode eq "shift"} {
    create_clock -name clk -period 20.0 [get_ports clk]
} else {
    create_clock -name clk -period $clk_period [get_ports clk]
}
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
if {$mode eq "shift"} {
    # Shift times only the scan paths, with every clock gate open.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional operation never enables scan or the reset bypass.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
# Timing views are written without the drivers, since the model would count
# the clock port's driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Chain inputs come from the neighbouring tile, whose clock can lead ours by
# up to 0.6 ns. The negative minimum makes hold repair pad these paths inside
# the receiving tile.
set chain_min -0.5

# A chain link is split 5.0 ns outside the sending tile and 3.5 ns outside
# the receiving one at 7.142 ns, not 4.0 and 5.5 as for other ports. The
# sender's output register reaches its pin in about 1 ns, while the
# receiver's hold delay cells take about 2.8 times as long at the slow corner
# as at the fast one and need the larger share.
set chain_outputs [get_ports chain_out_*]
set other_outputs {}
foreach port [all_outputs] {
    if {![string match chain_out_* [get_full_name $port]]} {
        lappend other_outputs $port
    }
}

# Functional budgets scale with the period from those set at 7.142 ns
# (broadcast inputs 4.5, chain inputs 3.5, outputs 4.0, chain outputs 5.0 ns),
# so each side of a tile port keeps its share of the cycle at either grade.
# The chain inputs' minimum stays -0.5 ns, since it covers clock skew, which
# does not scale.
proc budget {ns_at_140} {
    return [expr {$ns_at_140 * $::clk_period / 7.142}]
}

if {$mode eq "shift"} {
    set_input_delay {*}$outside -max 8.0 [get_ports [concat $broadcast_inputs $test_inputs $chain_inputs]]
    set_input_delay {*}$outside -min 0.0 [get_ports [concat $broadcast_inputs $test_inputs]]
    set_input_delay {*}$outside -min $chain_min [get_ports $chain_inputs]
    set_output_delay {*}$outside -max 8.0 [all_outputs]
    set_output_delay {*}$outside -min 0.0 [all_outputs]
} else {
    set_input_delay {*}$outside -max [budget 4.5] [get_ports [concat $broadcast_inputs $test_inputs]]
    set_input_delay {*}$outside -min 0.0 [get_ports [concat $broadcast_inputs $test_inputs]]
    set_input_delay {*}$outside -max [budget 3.5] [get_ports $chain_inputs]
    set_input_delay {*}$outside -min $chain_min [get_ports $chain_inputs]
    set_output_delay {*}$outside -max [budget 4.0] $other_outputs
    set_output_delay {*}$outside -max [budget 5.0] $chain_outputs
    set_output_delay {*}$outside -min 0.0 [all_outputs]
}
