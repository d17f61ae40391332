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

# Every signal wire is copied before extraction and put back after it, because extraction rewrites
# the wires in its own order and the router reads the rewritten wires as other shapes.
set routed [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append $wire
    dict set routed [$net getName] $copy
  }
}

extracted_timing 5_4_eco_before

# wires as routed
dict for {name copy} $routed {
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  $copy attach $net
  $net setWireOrdered 0
}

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

# cells that the round added, resized or moved lose their wires
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
puts "eco: $changed cells added, resized or moved"

# Routing the changed nets alone can stop on a pin without an access point (DRT-1231) on a net that
# was not touched. The flow then runs the stage again with ECO_ROUTE_ALL = 1, which removes every
# signal wire and routes all nets from the guides.
if {$::env(ECO_ROUTE_ALL)} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: every signal wire removed"
}

# Global routing removes the wires of the nets that it routes again, and detailed routing routes
# only the nets without wires. It moves another net only where a marker needs it.
global_route -end_incremental
set unrouted [open [file join $::env(REPORTS_DIR) 5_4_eco_nets.txt] w]
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts $unrouted [$net getName]
    incr nets
  }
}
close $unrouted
puts "eco: $nets nets to route"

detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt] \
  -output_maze [file join $::env(RESULTS_DIR) eco_maze.log] -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db [file join $::env(RESULTS_DIR) 5_route.odb]

# extracted timing after the round
extracted_timing 5_4_eco_after
