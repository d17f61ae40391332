source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] repair_cells.tcl]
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

# nets of new, resized or moved cells lose their wires
set reroute [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}

# so do the nets at the markers that detailed routing left
set markers [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
if {[file exists $markers]} {
  set report [open $markers]
  foreach line [split [read $report] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        puts stderr "eco: marker net $name not found"
        exit 1
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] $net
      }
    }
  }
  close $report
}

puts "eco: [dict size $reroute] nets rerouted"
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental
detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt] \
  -output_maze [file join $::env(RESULTS_DIR) eco_maze.log] -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db [file join $::env(RESULTS_DIR) 5_route.odb]

# extracted timing after the round
extracted_timing 5_4_eco_after
