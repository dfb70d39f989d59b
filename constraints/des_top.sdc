# Engine top, modes func and shift (SIGNOFF_MODE)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "des_top.sdc: unknown mode $mode"
}

# Functional periods
# Each configuration's modes, and the flow, set the grade's periods in ns:
# CLK_PERIOD_NS for clk and AXIL_PERIOD_NS for s_axil_aclk (6.25 and 12.5 at
# 160 MHz, 7.142 and 14.284 at 140 MHz). Scan shift keeps 20 ns.
proc grade_period {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    if {[info exists ::$name]} {
        return [set ::$name]
    }
    error "des_top.sdc: $name is not set"
}
set clk_period [grade_period CLK_PERIOD_NS]
set axil_period [grade_period AXIL_PERIOD_NS]
if {abs($axil_period - 2.0 * $clk_period) > 0.001} {
    error "des_top.sdc: s_axil_aclk must run at half the core clock ($axil_period ns against $clk_period ns)"
}

# Port groups
proc top_ports {direction pattern} {
    set found {}
    foreach port [get_ports -quiet $pattern] {
        if {[get_property $port direction] eq $direction} {
            lappend found [get_full_name $port]
        }
    }
    return $found
}

set clock_ports {clk s_axil_aclk}
set reset_ports {rst_n s_axil_aresetn}
set test_ports {scan_en test_mode}

set stream_inputs [concat [top_ports input s_axis_*] [top_ports input m_axis_*]]
set stream_outputs [concat [top_ports output s_axis_*] [top_ports output m_axis_*]]

set register_inputs {}
foreach port [top_ports input s_axil_*] {
    if {$port ni [concat $clock_ports $reset_ports]} {
        lappend register_inputs $port
    }
}
set register_outputs [top_ports output s_axil_*]

# Chain 23 runs through the register-clock flip-flops, the rest through the core clock's.
set core_scan_inputs {}
set core_scan_outputs {}
foreach port [top_ports input scan_in*] {
    if {$port ne "scan_in\[23\]"} {
        lappend core_scan_inputs $port
    }
}
foreach port [top_ports output scan_out*] {
    if {$port ne "scan_out\[23\]"} {
        lappend core_scan_outputs $port
    }
}
set register_scan_input [get_ports {scan_in[23]}]
set register_scan_output [get_ports {scan_out[23]}]

# Clocks
# The register clock is divided from the core clock's source outside the
# block with rising edges aligned at 0, so both are defined on their ports
# and every crossing between them is timed.
if {$mode eq "shift"} {
    create_clock -name clk -period 20.0 [get_ports clk]
    create_clock -name s_axil_aclk -period 20.0 [get_ports s_axil_aclk]
} else {
    create_clock -name clk -period $clk_period [get_ports clk]
    create_clock -name s_axil_aclk -period $axil_period [get_ports s_axil_aclk]
}
set_clock_uncertainty -setup 0.2 [get_clocks {clk s_axil_aclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk s_axil_aclk}]

# Offset between the two clock pins
# The integration notes let the chip place the s_axil_aclk pin's edge up to
# 0.31 ns before or after the clk pin's. Every crossing between the clocks
# carries that offset on top of the uncertainty, both ways, so that the
# register-port handshake is closed for any offset within the tolerance.
set clock_pin_offset 0.31
foreach {from to} {clk s_axil_aclk s_axil_aclk clk} {
    set_clock_uncertainty -setup [expr {0.2 + $clock_pin_offset}] -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold [expr {0.05 + $clock_pin_offset}] -from [get_clocks $from] -to [get_clocks $to]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
# Shift holds scan_en and test_mode at 1 and functional operation at 0, so
# each mode times only its own data paths, clock gate enables and reset pins.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
# A timing view leaves the drivers out, since the model would count the
# clock port's driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_side [at_mean_arrival s_axil_aclk]

set core_inputs [concat $stream_inputs $core_scan_inputs $test_ports]
set core_outputs [concat $stream_outputs $core_scan_outputs]
set register_side_inputs [concat $register_inputs [get_full_name $register_scan_input]]
set register_side_outputs [concat $register_outputs [get_full_name $register_scan_output]]

# Scan shift
# Every port carries scan or test data at the tester's 8.0 ns budget.
if {$mode eq "shift"} {
    set_input_delay {*}$outside -max 8.0 [get_ports [concat $core_inputs rst_n]]
    set_input_delay {*}$outside -min 0.0 [get_ports [concat $core_inputs rst_n]]
    set_output_delay {*}$outside -max 8.0 [get_ports $core_outputs]
    set_output_delay {*}$outside -min 0.0 [get_ports $core_outputs]
    set_input_delay {*}$register_side -max 8.0 [get_ports [concat $register_side_inputs s_axil_aresetn]]
    set_input_delay {*}$register_side -min 0.0 [get_ports [concat $register_side_inputs s_axil_aresetn]]
    set_output_delay {*}$register_side -max 8.0 [get_ports $register_side_outputs]
    set_output_delay {*}$register_side -min 0.0 [get_ports $register_side_outputs]
} else {
    # Stream in and out
    set_input_delay {*}$outside -max 3.2 [get_ports $stream_inputs]
    set_input_delay {*}$outside -min 0.0 [get_ports $stream_inputs]
    set_output_delay {*}$outside -max 2.9 [get_ports $stream_outputs]
    set_output_delay {*}$outside -min 0.0 [get_ports $stream_outputs]

    # Register port
    set_input_delay {*}$register_side -max 7.1 [get_ports $register_inputs]
    set_input_delay {*}$register_side -min 0.0 [get_ports $register_inputs]
    set_output_delay {*}$register_side -max 7.1 [get_ports $register_outputs]
    set_output_delay {*}$register_side -min 0.0 [get_ports $register_outputs]

    # Scan and test pins
    # The tester drives these only in shift. In func they get the stream budgets
    # of their clock, so that no path from or to them is left unconstrained.
    set_input_delay {*}$outside -max 3.2 [get_ports [concat $core_scan_inputs $test_ports]]
    set_input_delay {*}$outside -min 0.0 [get_ports [concat $core_scan_inputs $test_ports]]
    set_output_delay {*}$outside -max 2.9 [get_ports $core_scan_outputs]
    set_output_delay {*}$outside -min 0.0 [get_ports $core_scan_outputs]
    set_input_delay {*}$register_side -max 7.1 $register_scan_input
    set_input_delay {*}$register_side -min 0.0 $register_scan_input
    set_output_delay {*}$register_side -max 7.1 $register_scan_output
    set_output_delay {*}$register_side -min 0.0 $register_scan_output

    # Asynchronous resets
    # While test_mode is 0 each reset pin feeds only the first stage of its own
    # reset_sync. Assertion and release may come at any time, so that path has
    # no clock relation and is bounded from the pin instead.
    set first_stages [get_pins -quiet {*first_stage*/D}]
    if {[llength $first_stages] < 2} {
        error "des_top.sdc: expected the first stages of both reset synchronisers"
    }

    # The reset pins get a zero input delay, so the bound below counts from
    # the pin itself.
    set_input_delay {*}$outside 0.0 [get_ports rst_n]
    set_input_delay {*}$register_side 0.0 [get_ports s_axil_aresetn]

    # Reset pins to their synchronisers: asynchronous, bounded to 7.0 ns. Hold is
    # not checked because the second stage absorbs an early or late sample.
    set_max_delay 7.0 -ignore_clock_latency -from [get_ports $reset_ports] -to $first_stages
    set_false_path -hold -from [get_ports $reset_ports] -to $first_stages
}
