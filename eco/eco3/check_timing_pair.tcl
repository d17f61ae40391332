set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set views $::env(PAIR_DIR)
set corner $::env(PAIR_CORNER)
set side $::env(PAIR_SIDE)
set work [expr {[info exists ::env(PAIR_WORK)] ? $::env(PAIR_WORK) : [file join $views work]}]
set pair_sdc [file join $views work lamu_isp_pair_$corner.sdc]
set block_ports [file join $work readback_block_$corner.txt]
set late_model [file join $views lamu_isp_${corner}_late.lib]
set early_model [file join $views lamu_isp_${corner}_early.lib]
file mkdir $work
puts "pair read-back: $side at $corner"

# load points of the output tables, from the late model's template
set channel [open $late_model]
set template [read $channel 20000]
close $channel
if {![regexp {lu_table_template \(output_load\) \{[^\}]*index_1 \("([^"]+)"\)} $template -> loads]} {
  utl::error FLW 73 "$late_model has no output_load template"
}
set loads [lmap load [split $loads ,] {string trim $load}]

# technology and the libraries of this corner
source [file join $root flow views kit.tcl]
read_kit_lef
read_kit_liberty $corner
set kit $platform/lib/NLDM

# port list of the routed netlist
set channel [open [file join $views lamu_isp.v]]
set declarations {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} {
    break
  }
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend declarations [list $direction [string trim $range] $name]
  }
}
close $channel
set ports {}
foreach declaration $declarations {
  lassign $declaration direction range name
  if {$name in {clk reg_clk}} {
    continue
  }
  if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend ports [list "$name\[$bit\]" $direction]
    }
  } else {
    lappend ports [list $name $direction]
  }
}

# the block: routed netlist and its parasitics
if {$side eq "block"} {
  read_verilog [file join $views lamu_isp.v]
  link_design lamu_isp
  read_spef [file join $views lamu_isp_$corner.spef]
}

# the pair as the SoC reads it, under a top with every port of the block on a top port of the same name
if {$side eq "pair"} {
  read_lef [file join $views lamu_isp.lef]
  read_liberty -max $late_model
  read_liberty -min $early_model
  set top [file join $work readback_top_$corner.v]
  set channel [open $top w]
  puts $channel "module lamu_isp_top ([join [lmap declaration $declarations {lindex $declaration 2}] {, }]);"
  foreach declaration $declarations {
    lassign $declaration direction range name
    puts $channel "  $direction $range $name;"
  }
  puts $channel "  lamu_isp block ([join [lmap declaration $declarations {
    set name [lindex $declaration 2]
    string cat ".$name\($name\)"
  }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $top
  link_design lamu_isp_top
}

# Clocks propagate on both sides. With ideal clocks OpenSTA would move the model's checks by the
# clock tree arcs of the model.
# The pair was written with scan_en free, so the file is read without the sign-off mode that holds it.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $pair_sdc

# the clock arrival that the port budgets count from, late and early
proc reference_arrivals {} {
  set arrivals [dict create]
  foreach clock {clk reg_clk} {
    set budget [at_mean_arrival $clock]
    if {[dict exists $budget -reference_pin]} {
      set reference [dict get $budget -reference_pin]
      dict set arrivals $clock [list [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]]
    } else {
      dict set arrivals $clock {0.0 0.0}
    }
  }
  return $arrivals
}

# slack of each edge at a port, one entry for each edge that is timed
proc edge_slacks {port delay} {
  set slacks [dict create]
  foreach edge {rise fall} {
    set slack [get_property [get_ports $port] slack_${delay}_$edge]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      dict set slacks $edge $slack
    }
  }
  return $slacks
}

proc edge_slews {port delay} {
  set slews [dict create]
  foreach edge {rise fall} {
    dict set slews $edge [get_property [get_ports $port] slew_${delay}_$edge]
  }
  return $slews
}

# scan_en against each clock alone, from the clock edge with no reference register, crossings cut as
# the writer cuts them
proc scan_enable_slacks {} {
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch ne $capture} {
        set_false_path -from [get_clocks $launch] -to [get_clocks $capture]
      }
    }
  }
  set found [dict create]
  foreach clock $clocks {
    set_input_delay 0 -clock $clock [get_ports scan_en]
    dict set found $clock [list [edge_slacks scan_en max] [edge_slacks scan_en min]]
    unset_input_delay -clock $clock [get_ports scan_en]
  }
  return $found
}

# block: each port's checks, its clock, and for a latency-free bound the capture clock's early arrival
if {$side eq "block"} {
  set channel [open $block_ports w]
  puts $channel [list reference [reference_arrivals]]
  foreach entry $ports {
    lassign $entry name direction
    set clock -
    set capture 0.0
    if {$direction eq "input"} {
      set path [lindex [find_timing_paths -from [get_ports $name] -path_delay max] 0]
    } else {
      set path [lindex [find_timing_paths -to [get_ports $name] -path_delay max] 0]
    }
    if {$path ne ""} {
      set start_clock [get_property $path startpoint_clock]
      set end_clock [get_property $path endpoint_clock]
      set clock_object [expr {$direction eq "input" ? $start_clock : $end_clock}]
      if {$clock_object ni {"" NULL}} {
        set clock [get_name $clock_object]
      } elseif {$direction eq "input" && $end_clock ni {"" NULL}} {
        set far [get_property $path endpoint]
        set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $far] -filter is_register_clock]
        if {[llength $clock_pin] != 1} {
          utl::error FLW 70 "$name ends at [get_full_name $far] without one register clock pin"
        }
        set capture [get_property $clock_pin arrival_min_rise]
        set clock "latency-free"
      }
    }
    puts $channel [list port $name $direction $clock $capture [edge_slacks $name max] [edge_slacks $name min]]
  }

  # outputs at every load point of the tables
  # A load set after the parasitics is timed with the old one until the SPEF is read again.
  foreach load $loads {
    set_load $load [all_outputs]
    read_spef [file join $views lamu_isp_$corner.spef]
    foreach entry $ports {
      lassign $entry name direction
      if {$direction eq "output"} {
        puts $channel [list load $load $name [edge_slacks $name max] [edge_slacks $name min] \
          [edge_slews $name max] [edge_slews $name min]]
      }
    }
  }

  dict for {clock slacks} [scan_enable_slacks] {
    puts $channel [list scan_en $clock {*}$slacks]
  }
  close $channel
  puts "pair read-back: wrote $block_ports"
}

# pair: both models carry the same groups and the kit's corner
if {$side eq "pair"} {
  proc model_groups {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set groups {}
    set pin ""
    foreach line [split $text \n] {
      if {[regexp {^\s*pin\s*\(\s*"([^"]+)"\s*\)} $line -> pin]} {
        set related -
        continue
      }
      if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        continue
      }
      if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        lappend groups "$pin $related $type"
      }
    }
    return [list $text [lsort $groups]]
  }
  lassign [model_groups $late_model] late_text late_groups
  lassign [model_groups $early_model] early_text early_groups
  foreach group $late_groups {
    if {$group ni $early_groups} {
      lappend failures "group $group of the late model is missing from the early model"
    }
  }
  foreach group $early_groups {
    if {$group ni $late_groups} {
      lappend failures "group $group of the early model is missing from the late model"
    }
  }

  set channel [open $kit/asap7sc7p5t_AO_LVT_${corner}_nldm_211120.lib.gz rb]
  zlib push gunzip $channel
  set kit_header [read $channel 8000]
  close $channel
  foreach pattern {
    {nom_process\s*:\s*([^;]+);}
    {nom_temperature\s*:\s*([^;]+);}
    {nom_voltage\s*:\s*([^;]+);}
    {operating_conditions\s*\(\s*"?([^)"]+)"?\s*\)}
    {default_operating_conditions\s*:\s*([^;]+);}
  } {
    if {![regexp $pattern $kit_header -> kit_value]} {
      utl::error FLW 71 "the kit's $corner library has no match for $pattern"
    }
    foreach model {late early} text [list $late_text $early_text] {
      if {![regexp $pattern [string range $text 0 8000] -> model_value]} {
        set model_value missing
      }
      set kit_value [string trim $kit_value]
      set model_value [string trim $model_value]
      if {[string is double -strict $kit_value] && [string is double -strict $model_value]
          ? $kit_value != $model_value : $kit_value ne $model_value} {
        lappend failures "the $model model has $model_value where the kit's $corner library has $kit_value"
      }
    }
  }
}

# port groups of the table
proc port_group {name direction} {
  set way [string map {input in output out} $direction]
  switch -regexp -- $name {
    {^m_axi_} { return "AXI $way" }
    {^irq$} { return irq }
    {^(rst_n|reg_rst_n)$} { return resets }
    {^reg_} { return "register $way" }
    default { return "scan $way" }
  }
}

# the pair's slack moved onto the block's reference register
proc reference_shift {clock capture direction check} {
  global block_reference pair_reference
  if {$clock eq "latency-free"} {
    return [expr {-$capture}]
  }
  set index [expr {$check eq "setup" ? 0 : 1}]
  set block_arrival [lindex [dict get $block_reference $clock] $index]
  set pair_arrival [lindex [dict get $pair_reference $clock] $index]
  set sign [expr {($direction eq "input") == ($check eq "setup") ? -1 : 1}]
  return [expr {$sign * ($block_arrival - $pair_arrival)}]
}

# highest and lowest difference of one kind, each with its port and edge
proc extremes {found key difference label} {
  if {![dict exists $found $key]} {
    return [dict replace $found $key [list $difference $label $difference $label]]
  }
  lassign [dict get $found $key] high high_label low low_label
  if {$difference > $high} {
    set high $difference
    set high_label $label
  }
  if {$difference < $low} {
    set low $difference
    set low_label $label
  }
  return [dict replace $found $key [list $high $high_label $low $low_label]]
}

# pair: each port's checks through the pair against the block's
# The difference is the pair's slack less the block's, positive where the pair is optimistic. The
# block's budgets count from its reference register, so the pair's slack is moved by that register's
# arrival, late for setup and early for hold. A reset pin is timed against its clock under the
# integration notes' rule, so its synchronizer's early clock arrival is taken off. The margin holds
# both ways, because a delay arc derated twice is pessimistic only.
if {$side eq "pair"} {
  if {![info exists failures]} {
    set failures {}
  }
  set margins {SS 10.0 TT 10.0 FF 10.0}
  set margin [dict get $margins $corner]

  set channel [open $block_ports]
  set block_checks [dict create]
  set block_loads [dict create]
  set block_scan_enable [dict create]
  while {[gets $channel line] >= 0} {
    switch -- [lindex $line 0] {
      reference { set block_reference [lindex $line 1] }
      port { dict set block_checks [lindex $line 1] [lrange $line 2 end] }
      load { dict set block_loads [lindex $line 1] [lindex $line 2] [lrange $line 3 end] }
      scan_en { dict set block_scan_enable [lindex $line 1] [lrange $line 2 end] }
      default { utl::error FLW 74 "unreadable line in $block_ports: [string range $line 0 60]" }
    }
  }
  close $channel
  set pair_reference [reference_arrivals]

  set table_rows [file join $work readback_ports_$corner.txt]
  set channel [open $table_rows w]
  set worst [dict create]
  set totals [dict create block 0 pair 0 ports 0]
  set optimism {-1e9 -}
  set pessimism {1e9 -}
  foreach entry $ports {
    lassign $entry name direction
    if {![dict exists $block_checks $name]} {
      lappend failures "$name: not in the block's checks"
      continue
    }
    lassign [dict get $block_checks $name] -> clock capture block_setup block_hold
    set group [port_group $name $direction]
    set timed 0
    foreach check {setup hold} delay {max min} block_slacks [list $block_setup $block_hold] {
      set pair_slacks [edge_slacks $name $delay]
      dict incr totals block [dict size $block_slacks]
      dict incr totals pair [dict size $pair_slacks]
      dict incr worst "$group $check count" [dict size $pair_slacks]
      if {[dict size $block_slacks] != [dict size $pair_slacks]} {
        lappend failures "$name $check: [dict size $block_slacks] timed edges in the block, [dict size $pair_slacks] through the pair"
        continue
      }
      dict for {edge block_slack} $block_slacks {
        set timed 1
        set pair_slack [dict get $pair_slacks $edge]
        set shift [reference_shift $clock $capture $direction $check]
        set difference [expr {$pair_slack + $shift - $block_slack}]
        puts $channel [list $name $check $edge [format %.2f $block_slack] [format %.2f $pair_slack] [format %.2f $difference]]
        set key "$group $check"
        if {![dict exists $worst "$key high"] || $difference > [lindex [dict get $worst "$key high"] 0]} {
          dict set worst "$key high" [list $difference $name]
        }
        if {![dict exists $worst "$key low"] || $difference < [lindex [dict get $worst "$key low"] 0]} {
          dict set worst "$key low" [list $difference $name]
        }
        if {$difference > [lindex $optimism 0]} {
          set optimism [list $difference "$name $check ($edge)"]
        }
        if {$difference < [lindex $pessimism 0]} {
          set pessimism [list $difference "$name $check ($edge)"]
        }
        if {abs($difference) > $margin} {
          lappend failures [format "%s %s (%s): block %.2f, pair %.2f, %+.2f ps %s" $name $check $edge $block_slack $pair_slack \
            $difference [expr {$difference > 0 ? "optimistic" : "pessimistic"}]]
        }
      }
    }
    dict incr totals ports $timed
  }
  close $channel

  # worst of each group, optimistic and pessimistic
  set table [file join $work readback_table_$corner.txt]
  set channel [open $table w]
  set heading [format "%-14s %6s  %-36s %-36s" group checks "setup: most optimistic, pessimistic" "hold: most optimistic, pessimistic"]
  puts $channel $heading
  puts $heading
  foreach group {"AXI in" "AXI out" irq "register in" "register out" resets "scan in" "scan out"} {
    set cells {}
    set count 0
    foreach check {setup hold} {
      incr count [expr {[dict exists $worst "$group $check count"] ? [dict get $worst "$group $check count"] : 0}]
      if {![dict exists $worst "$group $check high"]} {
        lappend cells "not timed"
        continue
      }
      lassign [dict get $worst "$group $check high"] high high_port
      lassign [dict get $worst "$group $check low"] low
      lappend cells [format "%+7.2f %+7.2f (%s)" $high $low $high_port]
    }
    set row [format "%-14s %6d  %-36s %-36s" $group $count {*}$cells]
    puts $channel $row
    puts $row
  }

  # outputs at every load point, delay through the slack and the port's slew
  set heading [format "%-8s %6s  %-32s %-32s %-32s" load checks "setup: most optimistic, pessimistic" \
    "hold: most optimistic, pessimistic" "slew: largest, smallest difference"]
  puts $channel ""
  puts $channel $heading
  puts $heading
  set load_checks 0
  set load_extremes [dict create]
  foreach load $loads {
    if {![dict exists $block_loads $load]} {
      lappend failures "outputs at $load fF: not in the block's checks"
      continue
    }
    set_load $load [all_outputs]
    set extremes [dict create]
    set count 0
    foreach entry $ports {
      lassign $entry name direction
      if {$direction ne "output"} {
        continue
      }
      if {![dict exists $block_loads $load $name]} {
        lappend failures "$name at $load fF: not in the block's checks"
        continue
      }
      lassign [dict get $block_checks $name] -> clock capture
      lassign [dict get $block_loads $load $name] block_setup block_hold block_late_slews block_early_slews
      foreach check {setup hold} delay {max min} block_slacks [list $block_setup $block_hold] \
          block_slews [list $block_late_slews $block_early_slews] {
        set pair_slacks [edge_slacks $name $delay]
        incr count [dict size $pair_slacks]
        if {[dict size $block_slacks] != [dict size $pair_slacks]} {
          lappend failures "$name $check at $load fF: [dict size $block_slacks] timed edges in the block, [dict size $pair_slacks] through the pair"
          continue
        }
        dict for {edge block_slack} $block_slacks {
          set pair_slack [dict get $pair_slacks $edge]
          set difference [expr {$pair_slack + [reference_shift $clock $capture $direction $check] - $block_slack}]
          set extremes [extremes $extremes $check $difference "$name $edge"]
          set load_extremes [extremes $load_extremes delay $difference "$name $check ($edge) at $load fF"]
          if {abs($difference) > $margin} {
            lappend failures [format "%s %s (%s) at %s fF: block %.2f, pair %.2f, %+.2f ps %s" $name $check $edge $load \
              $block_slack $pair_slack $difference [expr {$difference > 0 ? "optimistic" : "pessimistic"}]]
          }
        }
        # a tied output has a slew in the block and no arc in the pair
        if {![dict size $block_slacks]} {
          continue
        }
        set pair_slews [edge_slews $name $delay]
        dict for {edge block_slew} $block_slews {
          set pair_slew [dict get $pair_slews $edge]
          set difference [expr {$pair_slew - $block_slew}]
          set extremes [extremes $extremes slew $difference "$name $edge"]
          set load_extremes [extremes $load_extremes slew $difference "$name $check ($edge) at $load fF"]
          if {abs($difference) > $margin} {
            lappend failures [format "%s %s slew (%s) at %s fF: block %.2f, pair %.2f, %+.2f ps" $name $check $edge $load \
              $block_slew $pair_slew $difference]
          }
        }
      }
    }
    incr load_checks $count
    set cells [lmap key {setup hold slew} {
      if {![dict exists $extremes $key]} {
        string cat "not timed"
      } else {
        lassign [dict get $extremes $key] high high_name low
        format "%+7.2f %+7.2f (%s)" $high $low [lindex $high_name 0]
      }
    }]
    set row [format "%-8s %6d  %-32s %-32s %-32s" $load $count {*}$cells]
    puts $channel $row
    puts $row
  }

  # scan_en, whose checks the functional file leaves untimed on both sides
  foreach model {late early} groups [list $late_groups $early_groups] {
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
      foreach type {setup_rising hold_rising} {
        if {"scan_en $clock $type" ni $groups} {
          lappend failures "the $model model carries no $type arc from $clock at scan_en"
        }
      }
    }
  }
  set heading [format "%-8s %-6s %-5s %10s %10s %10s" clock check edge block pair difference]
  puts $channel ""
  puts $channel $heading
  puts $heading
  set scan_enable_checks 0
  dict for {clock pair_slacks} [scan_enable_slacks] {
    if {![dict exists $block_scan_enable $clock]} {
      lappend failures "scan_en against $clock: not in the block's checks"
      continue
    }
    foreach check {setup hold} block_slacks [dict get $block_scan_enable $clock] slacks $pair_slacks {
      if {![dict size $block_slacks]} {
        lappend failures "scan_en $check against $clock: not timed in the block"
        continue
      }
      if {[dict size $block_slacks] != [dict size $slacks]} {
        lappend failures "scan_en $check against $clock: [dict size $block_slacks] timed edges in the block, [dict size $slacks] through the pair"
        continue
      }
      dict for {edge block_slack} $block_slacks {
        set pair_slack [dict get $slacks $edge]
        set difference [expr {$pair_slack - $block_slack}]
        incr scan_enable_checks
        set row [format "%-8s %-6s %-5s %10.2f %10.2f %+10.2f" $clock $check $edge $block_slack $pair_slack $difference]
        puts $channel $row
        puts $row
        if {abs($difference) > $margin} {
          lappend failures [format "scan_en %s against %s (%s): block %.2f, pair %.2f, %+.2f ps %s" $check $clock $edge \
            $block_slack $pair_slack $difference [expr {$difference > 0 ? "optimistic" : "pessimistic"}]]
        }
      }
    }
  }
  close $channel

  puts [format "pair read-back: %s, %d ports timed, %d checks in the block, %d through the pair" \
    $corner [dict get $totals ports] [dict get $totals block] [dict get $totals pair]]
  puts [format "pair read-back: %s, most optimistic %+.2f ps at %s, most pessimistic %+.2f ps at %s, margin %.1f ps" \
    $corner {*}$optimism {*}$pessimism $margin]
  puts [format "pair read-back: %s, %d output checks at %d load points, %d scan_en checks" \
    $corner $load_checks [llength $loads] $scan_enable_checks]
  foreach key {delay slew} {
    if {[dict exists $load_extremes $key]} {
      lassign [dict get $load_extremes $key] high high_label low low_label
      puts [format "pair read-back: %s, outputs at the load points, %s from %+.2f ps at %s to %+.2f ps at %s" \
        $corner $key $low $low_label $high $high_label]
    }
  }
  if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
      puts "pair read-back: $failure"
    }
    utl::error FLW 72 "[llength $failures] faults in the pair read-back at $corner"
  }
  puts "pair read-back: every port check at $corner, every output at each load point and scan_en through the pair within $margin ps of the block either way"
}
