# Timing, clock and electrical report of a stage, at both corners

set report $::env(REPORTS_DIR)/[file tail $::env(OUTPUT_NAME)].rpt
proc note {text} {
    set channel [open $::report a]
    puts $channel $text
    close $channel
}

report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
foreach {corner delay count} {slow max 5 fast min 5 slow min 2 fast max 2} {
    note "\nCorner $corner, [expr {$delay eq "max" ? "setup" : "hold"}]"
    report_checks -corner $corner -path_delay $delay -group_path_count $count -format full_clock_expanded -fields {slew cap fanout} >> $report
}
report_clock_skew >> $report
report_clock_latency >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
note "Cells [llength [[ord::get_db_block] getInsts]]"
