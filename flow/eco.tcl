source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] global_route.tcl]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set block [ord::get_db_block]

# extracted timing before the round
proc extracted_timing {stem} {
  set spef [file join $::env(RESULTS_DIR) $stem.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

extracted_timing 5_4_eco_before

# cells as routed
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair on the extracted parasitics
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
detailed_placement
check_placement -verbose

# count of the cells that the round added, resized or moved
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
  }
}
puts "eco: $changed cells added, resized or moved"

# Detailed routing on a routed database routes every net again and leaves the old wires in
# place, so every signal wire is removed and the nets are routed again from the guides.
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr nets
  }
}
puts "eco: wires of $nets nets removed"

global_route -end_incremental
detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt] \
  -output_maze [file join $::env(RESULTS_DIR) eco_maze.log] -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db [file join $::env(RESULTS_DIR) 5_route.odb]

# extracted timing after the round
extracted_timing 5_4_eco_after
