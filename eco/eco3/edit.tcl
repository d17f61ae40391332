source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco3_start.odb 5_4_eco3_start.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)

set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc instance {name} {
  if {![dict exists $::instances $name]} {
    utl::error FLW 301 "eco3: no instance $name"
  }
  return [dict get $::instances $name]
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 302 "eco3: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 303 "eco3: [$net getName] has no driver"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    utl::error FLW 304 "eco3: $message"
  }
}

# the net where a port's input and hold buffers end
proc port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1 || ![string match BUFx* [master_of [[lindex $loads 0] getInst]]]} {
      return $net
    }
    set net [net_of [[lindex $loads 0] getInst] Y]
  }
}

# release 1.2 references
set irq_enable [instance {u_register_file.irq_enable$_SDFFE_PN0P_}]
set capture [instance {u_register_file.capture_pending$_SDFF_PN0_}]
set status [dict create \
  done [instance {u_register_file.done$_SDFF_PN0_}] \
  read_error [instance {u_register_file.read_error$_SDFF_PN0_}] \
  write_error [instance {u_register_file.write_error$_SDFF_PN0_}]]
set read_bit1 [instance {u_register_file.reg_rdata[1]$_SDFF_PN0_}]
set read_bit2 [instance {u_register_file.reg_rdata[2]$_SDFF_PN0_}]
set identifier_term [instance eco1_read_bit0]

# IRQ_ENABLE's D is AND2(reset, AO21(reg_wdata[1], load, NOR2(QN, load)))
set irq_next [driver [net_of $irq_enable D]]
expect {[string match AND2* [master_of $irq_next]]} "IRQ_ENABLE's D is not an AND2"
set irq_hold [driver [net_of $irq_next B]]
expect {[string match AO21* [master_of $irq_hold]]} "IRQ_ENABLE's D has no AO21"
expect {[net_of $irq_hold A1] eq [port_net {reg_wdata[1]}]} "IRQ_ENABLE does not load reg_wdata\[1\]"
set control_load [net_of $irq_hold A2]
set register_reset [net_of $irq_next A]
expect {$register_reset eq [net_of [instance eco1_read_accept] A]} "IRQ_ENABLE's reset is not ECO 1's register reset"

# start_request is the set term of CAPTURE_PENDING, an AND4 of the CTRL write
set capture_next [driver [net_of $capture D]]
expect {[string match OA21* [master_of $capture_next]]} "CAPTURE_PENDING's D is not an OA21"
set start_request [net_of $capture_next A1]
expect {[net_of [driver $start_request] C] eq $control_load} "start_request does not come from the CTRL write"

set write_data2 [port_net {reg_wdata[2]}]
set clock_leaf [net_of $irq_enable CLK]
set scan_enable [net_of $irq_enable SE]
set chain_link [net_of $irq_enable QN]
set followers [lmap iterm [$chain_link getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} { $iterm getInst } else continue
}]
expect {[llength $followers] == 1} "IRQ_ENABLE's chain link has [llength $followers] SI loads"
set follower [lindex $followers 0]
set read_accept [$block findNet u_register_file.read_accept]
set address_zero [$block findNet u_register_file.address_zero]
set read_identifier [$block findNet u_register_file.read_identifier]
foreach net [list $read_accept $address_zero $read_identifier] {
  expect {$net ne "NULL"} "an ECO 1 net is missing"
}

# spare list of release 1.2, less any spare whose pins an earlier trial route could not reach
set blocked {}
if {[info exists ::env(ECO3_BLOCKED)] && [file exists $::env(ECO3_BLOCKED)]} {
  set file [open $::env(ECO3_BLOCKED)]
  set blocked [split [string trim [read $file]] \n]
  close $file
}
set spares {}
set tie_of [dict create]
set file [open $::env(SPARE_LIST)]
foreach line [split [read $file] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name master x y cluster
  set inst [instance $name]
  if {[string match *_tie $name]} {
    dict set tie_of $cluster [net_of $inst L]
  } elseif {$name ni $blocked} {
    lappend spares [list $name $master $cluster $inst]
  }
}
close $file
expect {[llength $spares] >= 600} "spare list holds [llength $spares] spares"

set kinds {
  flop SDFHx1_ASAP7_75t_L
  nand NAND2x1_ASAP7_75t_SL
  nor NOR2x1_ASAP7_75t_SL
  and AND2x2_ASAP7_75t_SL
  or OR2x2_ASAP7_75t_SL
  aoi22 AOI22x1_ASAP7_75t_SL
  oai21 OAI21x1_ASAP7_75t_SL
  inv INVx*_ASAP7_75t_SL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nearest free spare of a kind to the cell whose logic it joins
set used {}
proc take {kind reference role} {
  set pattern [dict get $::kinds $kind]
  lassign [centre $reference] x y
  set best ""
  foreach spare $::spares {
    lassign $spare name master cluster inst
    if {![string match $pattern $master] || [dict exists $::used $name]} {
      continue
    }
    lassign [centre $inst] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y) / $::micron}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $spare $distance]
    }
  }
  expect {$best ne ""} "no free spare of kind $kind"
  lassign $best spare distance
  lassign $spare name master cluster inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      expect {$net eq "NULL"} "spare $name drives [expr {$net eq "NULL" ? "" : [$net getName]}]"
    } elseif {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      expect {$net eq [dict get $::tie_of $cluster]} "spare $name/[[$iterm getMTerm] getName] is not on its tie net"
    }
  }
  dict set ::used $name [list $master $cluster $role [string map {\\ {}} [$reference getName]] $distance]
  return $inst
}

# every net whose pins change, with the pins it gains and loses
set changed [dict create]
proc note {net what pin} {
  dict lappend ::changed [$net getName] [list $what $pin]
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set name "[string map {\\ {}} [$inst getName]]/$pin"
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    note $old lose $name
  }
  $iterm connect $net
  note $net gain $name
}

set created {}
proc new_net {name} {
  set net [odb::dbNet_create $::block [string map {[ \\[ ] \\]} $name]]
  expect {$net ne "NULL"} "cannot create net $name"
  lappend ::created [$net getName]
  return $net
}

# CLEAR_ON_START: its own value, or reg_wdata[2] on a CTRL write, and 0 in reset
set flop [take flop $irq_enable clear_on_start]
set load_gate [take nand $irq_enable clear_on_start_load]
set hold_gate [take oai21 $irq_enable clear_on_start_hold]
set reset_gate [take and $irq_enable clear_on_start_reset]
set scan_gate [take inv $irq_enable clear_on_start_scan]
set state_n [new_net u_register_file.clear_on_start_n]
set load_n [new_net u_register_file.clear_on_start_load_n]
set hold [new_net u_register_file.clear_on_start_hold]
set next [new_net u_register_file.clear_on_start_next]
set scan_link [new_net u_register_file.clear_on_start_scan]
connect $load_gate A $control_load
connect $load_gate B $write_data2
connect $load_gate Y $load_n
connect $hold_gate A1 $control_load
connect $hold_gate A2 $state_n
connect $hold_gate B $load_n
connect $hold_gate Y $hold
connect $reset_gate A $register_reset
connect $reset_gate B $hold
connect $reset_gate Y $next
connect $flop D $next
connect $flop CLK $clock_leaf
connect $flop QN $state_n

# chain 15: the spare follows IRQ_ENABLE, and the old follower takes its output inverted
connect $flop SE $scan_enable
connect $flop SI $chain_link
connect $scan_gate A $state_n
connect $scan_gate Y $scan_link
connect $follower SI $scan_link

# clear of DONE, READ_ERROR and WRITE_ERROR by an accepted START with reg_wdata[2] set
set clear_gate [take nand $capture status_clear]
set clear_n [new_net u_register_file.start_clear_n]
connect $clear_gate A $start_request
connect $clear_gate B $write_data2
connect $clear_gate Y $clear_n
dict for {bit register} $status {
  set gate [take and $register ${bit}_clear]
  set bit_next [new_net u_register_file.${bit}_next]
  connect $gate A [net_of $register D]
  connect $gate B $clear_n
  connect $gate Y $bit_next
  connect $register D $bit_next
}

# CTRL read: bit 2 on an accepted read of word 1
set map_gate [take nand $read_bit2 control_read_map]
set low_gate [take nor $read_bit2 control_read_address]
set word_gate [take nand $read_bit2 control_read_word]
set read_gate [take nor $read_bit2 control_read]
set value_gate [take inv $read_bit2 control_read_value]
set merge_gate [take aoi22 $read_bit2 control_read_merge]
set output_gate [take inv $read_bit2 control_read_output]
set map_n [new_net u_register_file.read_map_n]
set address_low [new_net u_register_file.address_4_5_zero]
set word_n [new_net u_register_file.word_one_n]
set control_read [new_net u_register_file.control_read]
set state [new_net u_register_file.clear_on_start]
set read_data2_n [new_net {u_register_file.reg_rdata_n[2]}]
set read_data2 [new_net {u_register_file.reg_rdata_next[2]}]
connect $map_gate A $read_accept
connect $map_gate B $address_zero
connect $map_gate Y $map_n
connect $low_gate A [port_net {reg_addr[4]}]
connect $low_gate B [port_net {reg_addr[5]}]
connect $low_gate Y $address_low
connect $word_gate A [port_net {reg_addr[2]}]
connect $word_gate B $address_low
connect $word_gate Y $word_n
connect $read_gate A $map_n
connect $read_gate B $word_n
connect $read_gate Y $control_read
connect $value_gate A $state_n
connect $value_gate Y $state
set read_data2_old [net_of $read_bit2 D]
connect $merge_gate A1 $control_read
connect $merge_gate A2 $state
connect $merge_gate B1 $read_data2_old
connect $merge_gate B2 $read_data2_old
connect $merge_gate Y $read_data2_n
connect $output_gate A $read_data2_n
connect $output_gate Y $read_data2
connect $read_bit2 D $read_data2

# ID 0x4C4D0102: ECO 1's select moves from read bit 0 to read bit 1
set identifier_gate [take or $read_bit1 identifier_bit1]
set read_data1 [new_net {u_register_file.reg_rdata_next[1]}]
connect $identifier_gate A [net_of $read_bit1 D]
connect $identifier_gate B $read_identifier
connect $identifier_gate Y $read_data1
connect $read_bit1 D $read_data1
set tie [lindex [dict get $used [$identifier_gate getName]] 1]
connect $identifier_term B [dict get $tie_of $tie]

# every input of a used spare is off its tie net, and every output drives a load
dict for {name record} $used {
  foreach iterm [[instance $name] getITerms] {
    set net [$iterm getNet]
    expect {$net ne "NULL" || [$iterm getSigType] in {POWER GROUND}} "spare $name/[[$iterm getMTerm] getName] is open"
  }
}

# anchors: a new connection starts from the nearest pin of its net that stays, and the spare's
# clock from IRQ_ENABLE's own clock pin
proc pin_centre {name} {
  set split [string last / $name]
  set iterm [[instance [string range $name 0 [expr {$split - 1}]]] findITerm [string range $name [expr {$split + 1}] end]]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set net_list [open [file join $results eco3_nets.txt] w]
set edit_list [open [file join $::env(REPORTS_DIR) 5_5_eco3_edits.txt] w]
puts $edit_list "# spare role cell cluster joins distance_um"
dict for {name record} $used {
  lassign $record master cluster role reference distance
  puts $edit_list [format "spare %-20s %-28s %-22s %3d %-42s %6.2f" $name $role $master $cluster $reference $distance]
}
puts $edit_list "# net kind anchor gains loses"
dict for {name events} $changed {
  set net [$block findNet $name]
  set gains {}
  set loses {}
  foreach event $events {
    lassign $event what pin
    if {$what eq "gain"} {
      lappend gains $pin
      set loses [lsearch -all -inline -not -exact $loses $pin]
    } else {
      lappend loses $pin
      set gains [lsearch -all -inline -not -exact $gains $pin]
    }
  }
  set kind [expr {$name in $created ? "new" : "changed"}]
  set anchors {}
  if {$kind eq "changed" && $gains ne {}} {
    lassign [pin_centre [lindex $gains 0]] x y
    set candidates {}
    foreach iterm [$net getITerms] {
      set pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      if {$pin in $gains} {
        continue
      }
      lassign [pin_centre $pin] pin_x pin_y
      lappend candidates [list $pin [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
    }
    expect {$candidates ne {}} "$name keeps no pin to start from"
    set anchors [lmap candidate [lsort -real -index 1 $candidates] { lindex $candidate 0 }]
    if {$net eq $clock_leaf} {
      set anchors [list "[string map {\\ {}} [$irq_enable getName]]/CLK"]
    }
  }
  set anchor [expr {$anchors eq {} ? "-" : [lindex $anchors 0]}]
  set plain [string map {\\ {}} $name]
  puts $net_list "net $plain $kind $anchor"
  foreach pin $anchors { puts $net_list "anchor $plain $pin" }
  foreach pin $gains { puts $net_list "gain $plain $pin" }
  foreach pin $loses { puts $net_list "lose $plain $pin" }
  puts $edit_list [format "net %-40s %-7s %s\n    gains %s\n    loses %s" $plain $kind $anchor \
    [expr {$gains eq {} ? "-" : [join $gains " "]}] [expr {$loses eq {} ? "-" : [join $loses " "]}]]
}
close $net_list
close $edit_list

# pin shapes of the changed nets and the layers, for the branch cut, which reads the wires from the DEF
set wires [open [file join $results eco3_wires.txt] w]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $wires "layer [$layer getName] [$layer getWidth]"
  }
}
foreach via [$tech getVias] {
  puts $wires "via [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
  foreach box [$via getBoxes] {
    puts $wires "viabox [$via getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
dict for {name events} $changed {
  set net [$block findNet $name]
  set plain [string map {\\ {}} $name]
  set pins [lmap event $events { lindex $event 1 }]
  foreach iterm [$net getITerms] {
    lappend pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  }
  foreach pin [lsort -unique $pins] {
    set split [string last / $pin]
    set iterm [[instance [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]]
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      puts $wires "pin $plain $pin [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $wires

# region of the edit, for the rule check before and after: every cell with a changed pin, and 5 um
set region {}
dict for {name events} $changed {
  foreach event $events {
    set pin [lindex $event 1]
    set box [[instance [string range $pin 0 [expr {[string last / $pin] - 1}]]] getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$region eq {}} {
      set region $corners
    } else {
      set region [list [expr {min([lindex $region 0], [lindex $corners 0])}] [expr {min([lindex $region 1], [lindex $corners 1])}] \
        [expr {max([lindex $region 2], [lindex $corners 2])}] [expr {max([lindex $region 3], [lindex $corners 3])}]]
    }
  }
}
set margin [expr {5 * $micron}]
set file [open [file join $results eco3_region.txt] w]
puts $file [list [expr {[lindex $region 0] - $margin}] [expr {[lindex $region 1] - $margin}] \
  [expr {[lindex $region 2] + $margin}] [expr {[lindex $region 3] + $margin}]]
close $file

# ECO endpoints: the flip-flop inputs that the edit reconnects
set endpoints [open [file join $results eco3_endpoints.txt] w]
dict for {name events} $changed {
  foreach event $events {
    lassign $event what pin
    set split [string last / $pin]
    set inst [instance [string range $pin 0 [expr {$split - 1}]]]
    if {$what eq "gain" && [string match SDFH* [master_of $inst]] && [string range $pin [expr {$split + 1}] end] in {D SI SE}} {
      puts $endpoints "[$inst getName]/[string range $pin [expr {$split + 1}] end]"
    }
  }
}
close $endpoints

# the release 1.2 spare list with each spare's state
set source [open $::env(SPARE_LIST)]
set spare_list [open [file join $results spare_cells.txt] w]
foreach line [split [string trimright [read $source] \n] \n] {
  if {[string match #* $line]} {
    puts $spare_list "$line state"
  } else {
    puts $spare_list "$line [expr {[dict exists $used [lindex $line 0]] ? "used" : "free"}]"
  }
}
close $source
close $spare_list

puts "eco3: [dict size $used] spares, [dict size $changed] nets changed, [llength $created] of them new"
write_db [file join $results 5_5_eco3_patched.odb]
write_def [file join $results 5_5_eco3_patched.def]
