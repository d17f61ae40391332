source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco3_patched.odb 5_4_eco3_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
source [file join [file dirname [file normalize [info script]]] wire_lines.tcl]

# the release 1.2 wires less the branches to cut pins
cut_wires $::env(ECO3_CUT)

# the new connections from the scratch session, each added to its own net
set file [open $::env(ECO3_ROUTED)]
set added 0
set spliced [dict create]
foreach line [split [read $file] \n] {
  switch [lindex $line 0] {
    route {}
    element {
      set net [find_net [lindex $line 1]]
      add_element $net [lrange $line 2 end]
      dict set spliced [$net getName] $net
      incr added
    }
    "" {}
    default { utl::error FLW 321 "eco3 splice: unread line $line" }
  }
}
close $file
dict for {name net} $spliced {
  $net setWireOrdered 0
}
puts "eco3 splice: $added wires added to [dict size $spliced] nets"

# every net with two pins or more has wires
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "eco3 splice: [$net getName] has no wires"
    incr open_nets
  }
}
if {$open_nets > 0} {
  utl::error FLW 322 "eco3 splice: $open_nets nets without wires"
}

check_placement -verbose
write_db [file join $::env(RESULTS_DIR) 5_route.odb]

# Extraction rewrites the wires it reads, so it runs after the database is written.
set spef [file join $::env(RESULTS_DIR) 5_5_eco3.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
