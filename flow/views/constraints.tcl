set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set database $::env(VIEW_DB)
set views $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set constraints [file join $views lamu_isp_${mode}_$corner.sdc]
set figures [file join $views work constraints_${mode}_$corner.txt]
puts "constraints: writing $constraints"
puts "constraints: from $database and flow/constraints/lamu_isp_$mode.sdc at $corner"

# one corner to a session, as sign-off times each corner
source [file join [file dirname [info script]] kit.tcl]
read_kit_liberty $corner
read_db $database
read_spef [file join $views lamu_isp_$corner.spef]

# The mode's file sources the sign-off command's port-budget procedures, which pick the register
# clock pin nearest the mean arrival at this corner. The hand-off file is written resolved, so it
# names that pin and needs nothing outside the views.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $root/flow/constraints/lamu_isp_$mode.sdc

# slack of every port, for the read-back
set measured [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  foreach delay {max min} {
    dict set measured [get_full_name $port]/$delay [get_property $port slack_$delay]
  }
}
file mkdir [file dirname $figures]
set channel [open $figures w]
puts $channel $measured
close $channel

write_sdc -no_timestamp $constraints
set channel [open $constraints]
set text [read $channel]
close $channel
set channel [open $constraints w]
puts $channel "# written by flow/views/constraints.tcl from flow/constraints/lamu_isp_$mode.sdc, which gives the"
puts $channel "# reason for every exception, with the port budgets resolved on the routed database at $corner"
puts -nonewline $channel $text
close $channel

if {[regexp -line {^\s*source\s} $text] || ![regexp {reference_pin} $text]} {
  utl::error FLW 45 "$constraints is not resolved to a reference pin"
}
puts "constraints: wrote $constraints, [file size $constraints] bytes"
