set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set views $::env(PAIR_DIR)
set corner $::env(PAIR_CORNER)
set side $::env(PAIR_SIDE)
set work [file join $views work]
set pair_sdc [file join $work lamu_isp_pair_$corner.sdc]
set block_ports [file join $work pair_block_$corner.txt]
set late_model [file join $views lamu_isp_${corner}_late.lib]
set early_model [file join $views lamu_isp_${corner}_early.lib]
puts "pair read-back: $side at $corner"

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
  set top [file join $work lamu_isp_pair_top.v]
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
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "reference"} {
      set block_reference [lindex $line 1]
    } else {
      dict set block_checks [lindex $line 1] [lrange $line 2 end]
    }
  }
  close $channel
  set pair_reference [reference_arrivals]

  set table_rows [file join $work pair_ports_$corner.txt]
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
        if {$clock eq "latency-free"} {
          set shift [expr {-$capture}]
        } else {
          set index [expr {$check eq "setup" ? 0 : 1}]
          set block_arrival [lindex [dict get $block_reference $clock] $index]
          set pair_arrival [lindex [dict get $pair_reference $clock] $index]
          set sign [expr {($direction eq "input") == ($check eq "setup") ? -1 : 1}]
          set shift [expr {$sign * ($block_arrival - $pair_arrival)}]
        }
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
  set table [file join $work pair_readback_$corner.txt]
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
  close $channel

  puts [format "pair read-back: %s, %d ports timed, %d checks in the block, %d through the pair" \
    $corner [dict get $totals ports] [dict get $totals block] [dict get $totals pair]]
  puts [format "pair read-back: %s, most optimistic %+.2f ps at %s, most pessimistic %+.2f ps at %s, margin %.1f ps" \
    $corner {*}$optimism {*}$pessimism $margin]
  if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
      puts "pair read-back: $failure"
    }
    utl::error FLW 72 "[llength $failures] faults in the pair read-back at $corner"
  }
  puts "pair read-back: every port check at $corner through the pair within $margin ps of the block either way"
}
