source [file join [file dirname [info script]] sram_clocks.tcl]
source [file join [file dirname [info script]] scan_order.tcl]

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
source [file join [file dirname [info script]] repair_cells.tcl]

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# timing after repair
report_worst_slack -max
report_worst_slack -min
report_tns
set report [file join $::env(REPORTS_DIR) 4_cts_repaired.rpt]
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -scenes slow -format full_clock_expanded -fields {slew cap fanout} >> $report
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
