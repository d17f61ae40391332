set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set database $::env(VIEW_DB)
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set model [file join $views lamu_isp_$corner.lib]
set parasitics [file join $views lamu_isp_$corner.spef]
puts "timing model: writing $model"
puts "timing model: from $database at $corner, functional mode"

# libraries of this corner alone
# With several corners loaded, write_timing_model gives every view the slow corner's clock-to-output.
source [file join [file dirname [info script]] kit.tcl]
read_kit_liberty $corner
set kit $platform/lib/NLDM
read_db $database

# view constraints
# write_timing_model adds the input driver's delay to every arc, so the functional constraints are read
# here without set_driving_cell. The functional file itself stays as signoff reads it.
set channel [open $root/flow/constraints/lamu_isp_func.sdc]
set constraints [read $channel]
close $channel
set constraints [regsub -all -line {^set_driving_cell .*$} $constraints {}]
if {[string first set_driving_cell $constraints] >= 0} {
  utl::error FLW 40 "set_driving_cell left in the view constraints"
}
set view_sdc [file join $views work lamu_isp_view_$corner.sdc]
file mkdir [file dirname $view_sdc]
set channel [open $view_sdc w]
puts -nonewline $channel $constraints
close $channel

# clocks propagate once the tree is built, from 4_cts on
set ::clock_tree_built [regexp {^[4-6]_} [file tail $database]]
read_sdc $view_sdc

# parasitics
# A database from before routing gets estimates from placement, for an early model.
if {[regexp {^[1-4]_} [file tail $database]]} {
  puts "timing model: no routing in $database, parasitics estimated from placement"
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

# the model carries the tree's latency, and the clock source outside the block is the top's
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name lamu_isp_$corner -cell_name lamu_isp $model

# The model takes the kit's nominal process, voltage and temperature but writes no operating
# conditions, so the kit's own group for this corner follows them.
set channel [open $kit/asap7sc7p5t_AO_LVT_${corner}_nldm_211120.lib.gz rb]
zlib push gunzip $channel
set header [read $channel 8000]
close $channel
if {![regexp {\n(\s*operating_conditions\s*\([^)]*\)\s*\{[^\}]*\}\s*\n\s*default_operating_conditions[^\n]*\n)} $header -> conditions]} {
  utl::error FLW 47 "no operating conditions in the kit's $corner library"
}
set channel [open $model]
set text [read $channel]
close $channel
if {![regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$conditions" text]} {
  utl::error FLW 48 "no nominal voltage in $model"
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel
puts "timing model: wrote $model with [lindex [regexp -inline {operating_conditions\s*\(([^)]*)\)} $conditions] 1]"
