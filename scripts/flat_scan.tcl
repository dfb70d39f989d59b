# Flat timing of the top's scan and test ports in one mode and corner
#
# The scan ports of the top reach the tiles' chains, so only flat timing
# sees their whole paths. In func the scan ports carry the stream budgets
# (the tiles' last chain registers drive scan_out[0] to scan_out[15] in
# every mode), and in shift every port has 8 ns at 20 ns. The slow corner
# gives setup and the fast one hold, as in flat_timing.tcl. Each is read
# raw and with the common clock path of the port budget's reference register
# credited (scripts/flat_credit.tcl), and the credited reading is held to the
# project's margin; the worst path of each kind is taken from the raw order.

source scripts/flat_open.tcl
source scripts/flat_credit.tcl

set mode $::env(SIGNOFF_MODE)
set summary_file $::env(TIMING_DIR)/flat_scan_${mode}_$corner.txt
set summary [open $summary_file.part w]
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set floor [expr {$corner eq "slow" ? $::env(FLAT_SETUP_FLOOR) : $::env(FLAT_HOLD_FLOOR)}]

set ports [concat [get_ports scan_in*] [get_ports scan_en] [get_ports test_mode]]
set outputs [get_ports scan_out*]
puts $summary [format "Scan ports, mode %s, %s" $mode $corner_name($corner)]
set report $::env(TIMING_DIR)/flat_scan_${mode}_$corner.rpt
foreach {label paths} [list \
    "from scan inputs" [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] \
    "to scan outputs" [find_timing_paths -to $outputs -path_delay $side -group_path_count 1 -endpoint_path_count 1]] {
    if {![llength $paths]} {
        puts $summary [format "FAIL  %-22s no timed path found" $label]
        set failed 1
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    with_output_to_variable text {report_checks -from $start -to $end -path_delay $side -format full_clock_expanded -digits 3}
    set credit [common_path_credit $text]
    set credited [expr {$slack + $credit}]
    set verdict [expr {$credited >= $floor ? "PASS" : "FAIL"}]
    puts $summary [format "%-5s %-22s %s %+.3f ns with %.3f ns of common clock path credited (%+.3f raw; at least %+.2f), %s to %s" \
        $verdict $label $check $credited $credit $slack $floor [get_full_name $start] [get_full_name $end]]
}
report_checks -from $ports -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 3 > $report
report_checks -to $outputs -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
close $summary
file rename -force $summary_file.part $summary_file
