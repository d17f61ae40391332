source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco1_start.odb 5_4_eco1_start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [file normalize [info script]]] .. flow global_route.tcl]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# instances by their names as the netlist prints them
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc instance {name} {
  if {![dict exists $::instances $name]} {
    utl::error FLW 101 "eco: no instance $name"
  }
  return [dict get $::instances $name]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 102 "eco: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc net_of {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 103 "eco: [$inst getName]/$name is not connected"
  }
  return $net
}

# the net that a port's input buffers end on, where the logic reads it
proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUFx* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [net_of $inst Y]
  }
}

# every net whose pins change loses its wires before routing
set changed_nets [dict create]
proc touch {net} {
  dict set ::changed_nets [$net getName] $net
}

set added {}
set followers {}
proc add_cell {master name anchor} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] [escaped $name]]
  if {$cell eq "NULL"} {
    utl::error FLW 104 "eco: cannot create $name"
  }
  $cell setLocation {*}[$anchor getLocation]
  $cell setPlacementStatus PLACED
  lappend ::added $cell
  return $cell
}

proc add_net {name} {
  set net [odb::dbNet_create $::block [escaped $name]]
  if {$net eq "NULL"} {
    utl::error FLW 105 "eco: cannot create net $name"
  }
  return $net
}

proc connect {inst name net} {
  set iterm [pin $inst $name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
  }
  $iterm connect $net
  touch $net
}

# A new scan flip-flop takes the SI of the chain link that leaves its anchor, and the flip-flop
# that followed the anchor takes the new link, which must carry the anchor's value again.
proc join_chain {flop anchor link} {
  set anchor_net [net_of $anchor QN]
  set follower ""
  foreach iterm [$anchor_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set follower $iterm
    }
  }
  if {$follower eq ""} {
    utl::error FLW 106 "eco: the chain link from [$anchor getName] has no SI load"
  }
  set follower_inst [$follower getInst]
  connect $flop SI $anchor_net
  connect $flop SE [net_of $anchor SE]
  connect $follower_inst SI $link
  lappend ::followers $follower_inst
  puts "eco: [$flop getName] joins the chain between [$anchor getName] and [$follower_inst getName]"
}

# 1.0 references
set threshold [instance {u_register_file.threshold[7]$_SDFF_PN0_}]
set capture_neighbour [instance {u_config_sync.cfg_threshold[7]$_DFF_P_}]
set read_bit8 [instance {u_register_file.reg_rdata[8]$_SDFF_PN0_}]
set read_bit0 [instance {u_register_file.reg_rdata[0]$_SDFF_PN0_}]
set acknowledge [instance {u_register_file.reg_ack$_SDFF_PN0_}]

# the register file's reset is the second input of the AND gate that loads THRESHOLD[7]
set write_data7 [port_net {reg_wdata[7]}]
set threshold_load ""
foreach iterm [[net_of $threshold D] getITerms] {
  if {[$iterm isOutputSignal]} {
    set threshold_load [$iterm getInst]
  }
}
set load_inputs [list [net_of $threshold_load A] [net_of $threshold_load B]]
if {![string match AND2* [[$threshold_load getMaster] getName]] || $write_data7 ni $load_inputs} {
  utl::error FLW 107 "eco: THRESHOLD\[7\] is not loaded by AND2(reg_wdata\[7\], reset)"
}
set register_reset [lindex $load_inputs [expr {[lindex $load_inputs 0] eq $write_data7}]]
puts "eco: register file reset [$register_reset getName]"

remove_fillers
global_route -start_incremental

# register file: BYPASS beside THRESHOLD, behind its clock gate
set bypass [add_cell SDFHx1_ASAP7_75t_L {u_register_file.bypass$_SDFF_PN0_} $threshold]
set bypass_load [add_cell AND2x2_ASAP7_75t_R eco1_bypass_load $threshold]
set bypass_output [add_cell INVx1_ASAP7_75t_R eco1_bypass_output $threshold]
set bypass_next [add_net u_register_file.bypass_next]
set bypass_n [add_net u_register_file.bypass_n]
set config_bypass [add_net config_bypass]
connect $bypass_load A [port_net {reg_wdata[8]}]
connect $bypass_load B $register_reset
connect $bypass_load Y $bypass_next
connect $bypass D $bypass_next
connect $bypass CLK [net_of $threshold CLK]
connect $bypass QN $bypass_n
connect $bypass_output A $bypass_n
connect $bypass_output Y $config_bypass
join_chain $bypass $threshold $config_bypass

# configuration capture
set capture [add_cell SDFHx1_ASAP7_75t_L {u_config_sync.cfg_bypass$_DFF_P_} $capture_neighbour]
set capture_output [add_cell INVx2_ASAP7_75t_R eco1_cfg_bypass_output $capture_neighbour]
set capture_n [add_net u_config_sync.cfg_bypass_n]
set cfg_bypass [add_net cfg_bypass]
connect $capture D $config_bypass
connect $capture CLK [net_of $capture_neighbour CLK]
connect $capture QN $capture_n
connect $capture_output A $capture_n
connect $capture_output Y $cfg_bypass
join_chain $capture $capture_neighbour $cfg_bypass

# lanes: stage-3 bit and the gate at replace_centre's D pin, where the 1.0 path has the most slack
for {set lane 0} {$lane < 4} {incr lane} {
  set stage3 [instance "lane\[$lane\].u_lane.threshold\[7\]\$_DFF_P_"]
  set centre [instance "lane\[$lane\].u_lane.replace_centre\$_DFF_P_"]
  set flop [add_cell SDFHx1_ASAP7_75t_L "lane\[$lane\].u_lane.bypass\$_DFF_P_" $stage3]
  set gate [add_cell AND2x2_ASAP7_75t_R eco1_lane${lane}_replace $centre]
  set link [add_cell INVx1_ASAP7_75t_R eco1_lane${lane}_scan $stage3]
  set flop_n [add_net "lane\[$lane\].u_lane.bypass_n"]
  set replace_next [add_net "lane\[$lane\].u_lane.replace_next"]
  set scan_link [add_net "lane\[$lane\].u_lane.bypass_scan"]
  connect $flop D $cfg_bypass
  connect $flop CLK [net_of $stage3 CLK]
  connect $flop QN $flop_n
  connect $gate A [net_of $centre D]
  connect $gate B $flop_n
  connect $gate Y $replace_next
  connect $centre D $replace_next
  connect $link A $flop_n
  connect $link Y $scan_link
  join_chain $flop $stage3 $scan_link
}

# read data: bit 8 of THRESHOLD (word 13) and bit 0 of the ID (word 0), on an accepted read
set address [dict create]
foreach bit {2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  dict set address $bit [port_net "reg_addr\[$bit\]"]
}
proc address_bits {bits} {
  lmap bit $bits { dict get $::address $bit }
}
set high_left [add_cell OR5x1_ASAP7_75t_R eco1_address_high $read_bit8]
set high_right [add_cell OR5x1_ASAP7_75t_R eco1_address_middle $read_bit8]
set zero [add_cell NOR3x1_ASAP7_75t_R eco1_address_zero $read_bit8]
set write_n [add_cell INVx1_ASAP7_75t_R eco1_write_n $read_bit8]
set accept [add_cell AND4x1_ASAP7_75t_R eco1_read_accept $read_bit8]
set word13 [add_cell AND5x1_ASAP7_75t_R eco1_read_threshold $read_bit8]
set low_zero [add_cell NOR3x1_ASAP7_75t_R eco1_address_low_zero $read_bit0]
set word0 [add_cell AND3x1_ASAP7_75t_R eco1_read_identifier $read_bit0]
set bit8 [add_cell AO21x1_ASAP7_75t_R eco1_read_bit8 $read_bit8]
set bit0 [add_cell OR2x2_ASAP7_75t_R eco1_read_bit0 $read_bit0]

foreach {cell nets output} [list \
  $high_left [address_bits {15 14 13 12 11}] u_register_file.address_high \
  $high_right [address_bits {10 9 8 7 6}] u_register_file.address_middle] {
  set net [add_net $output]
  foreach name {A B C D E} load $nets {
    connect $cell $name $load
  }
  connect $cell Y $net
}
set in_map_low [add_net u_register_file.address_zero]
connect $zero A [net_of $high_left Y]
connect $zero B [net_of $high_right Y]
connect $zero C [dict get $address 3]
connect $zero Y $in_map_low

set we_n [add_net u_register_file.write_n]
connect $write_n A [port_net reg_we]
connect $write_n Y $we_n
set read_accept [add_net u_register_file.read_accept]
connect $accept A $register_reset
connect $accept B [port_net reg_req]
connect $accept C [net_of $acknowledge QN]
connect $accept D $we_n
connect $accept Y $read_accept

set read_threshold [add_net u_register_file.read_threshold]
connect $word13 A $in_map_low
connect $word13 B [dict get $address 5]
connect $word13 C [dict get $address 4]
connect $word13 D [dict get $address 2]
connect $word13 E $read_accept
connect $word13 Y $read_threshold

set low_bits_zero [add_net u_register_file.address_low_zero]
connect $low_zero A [dict get $address 5]
connect $low_zero B [dict get $address 4]
connect $low_zero C [dict get $address 2]
connect $low_zero Y $low_bits_zero
set read_identifier [add_net u_register_file.read_identifier]
connect $word0 A $in_map_low
connect $word0 B $read_accept
connect $word0 C $low_bits_zero
connect $word0 Y $read_identifier

set bit8_next [add_net {u_register_file.reg_rdata_next[8]}]
connect $bit8 A1 $read_threshold
connect $bit8 A2 $config_bypass
connect $bit8 B [net_of $read_bit8 D]
connect $bit8 Y $bit8_next
connect $read_bit8 D $bit8_next
set bit0_next [add_net {u_register_file.reg_rdata_next[0]}]
connect $bit0 A [net_of $read_bit0 D]
connect $bit0 B $read_identifier
connect $bit0 Y $bit0_next
connect $read_bit0 D $bit0_next

global_connect

# Only the new cells move: every 1.0 cell is locked while they are legalized.
set statuses [dict create]
foreach inst [$block getInsts] {
  if {$inst in $added} {
    continue
  }
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

set cell_report [open [file join $reports 5_5_eco1_cells.txt] w]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $cell_report [format "%-40s %-22s %8.3f %8.3f" [string map {\\ {}} [$inst getName]] \
    [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $cell_report
puts "eco: [llength $added] cells added"


# the ECO's endpoints: its flip-flops, the flip-flops whose D pins it changed and the new chain links
set endpoints {}
foreach inst $added {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend endpoints [$inst getName]/D [$inst getName]/SI
  }
}
foreach inst $followers {
  lappend endpoints [$inst getName]/SI
}
foreach inst [list $read_bit8 $read_bit0] {
  lappend endpoints [$inst getName]/D
}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend endpoints [[instance "lane\[$lane\].u_lane.replace_centre\$_DFF_P_"] getName]/D
}

# The ECO has no repair step of its own, because its endpoints met timing in the first run. A
# negative slack at any of them stops the stage, so that repair is added at those pins only.
proc endpoint_slack {title} {
  set report [open [file join $::reports 5_5_eco1_endpoints.txt] a]
  puts $report "$title (ps, worst corner)"
  set failing 0
  foreach name $::endpoints {
    set pin [get_pins [string map {\\ {}} $name]]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $report [format "  %-56s setup %8.1f  hold %8.1f" [get_full_name $pin] $setup $hold]
    if {$setup < 0 || $hold < 0} {
      incr failing
    }
  }
  close $report
  if {$failing} {
    utl::error FLW 108 "eco: $failing ECO endpoints miss timing $title"
  }
}

file delete [file join $reports 5_5_eco1_endpoints.txt]
estimate_parasitics -placement
endpoint_slack "placed, placement parasitics"

# Only the changed nets lose their wires. Global routing may add a neighbour, and the pins listed
# in ECO_ACCESS_FILE, where an earlier attempt stopped on DRT-1231, lose their nets' wires too.
if {[info exists ::env(ECO_ACCESS_FILE)] && [file exists $::env(ECO_ACCESS_FILE)]} {
  set access [open $::env(ECO_ACCESS_FILE)]
  foreach name [split [string trim [read $access]] \n] {
    set split [string last / $name]
    set iterm [pin [instance [string map {\\ {}} [string range $name 0 [expr {$split - 1}]]]] [string range $name [expr {$split + 1}] end]]
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      puts "eco: $name has no access point in an earlier attempt, its net [[$iterm getNet] getName] is routed again"
    }
  }
  close $access
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set net_report [open [file join $reports 5_5_eco1_nets.txt] w]
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    set kind [expr {[dict exists $changed_nets [$net getName]] ? "changed" : "moved"}]
    puts $net_report "$kind [string map {\\ {}} [$net getName]]"
    incr routed
  }
}
close $net_report
puts "eco: [dict size $changed_nets] changed nets, $routed nets to route"

detailed_route -output_drc [file join $reports 5_5_eco1_drc.rpt] \
  -output_maze [file join $::env(RESULTS_DIR) eco1_maze.log] -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db [file join $::env(RESULTS_DIR) 5_route.odb]

# Extraction rewrites the wires it reads, so it runs after the database is written.
set spef [file join $::env(RESULTS_DIR) 5_5_eco1.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
endpoint_slack "routed, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
