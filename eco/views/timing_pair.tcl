set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set database $::env(PAIR_DB)
set views $::env(PAIR_DIR)
set corner $::env(PAIR_CORNER)
set work [file join $views work]
set parasitics [file join $views lamu_isp_$corner.spef]
set late_model [file join $views lamu_isp_${corner}_late.lib]
set early_model [file join $views lamu_isp_${corner}_early.lib]
puts "timing pair: writing $late_model and $early_model"
puts "timing pair: from $database and $parasitics at $corner, functional mode"

# libraries of this corner alone
# With several corners loaded, the fast corner's clock-to-output would come from the slow one.
source [file join $root flow views kit.tcl]
read_kit_liberty $corner
set kit $platform/lib/NLDM
read_db $database

# pair constraints
# The functional file with its driver on the data inputs only. A driver on a clock port would go into
# every arc. The data inputs keep it, because its slope slows the block's first cells by up to 16 ps
# at SS, and the driver's own delay is taken off each check arc below. The read-back times both
# sides with this file.
set channel [open $root/flow/constraints/lamu_isp_func.sdc]
set constraints [read $channel]
close $channel
set drivers [regsub -all -line {^(set_driving_cell .*) \[all_inputs\]$} $constraints {\1 [all_inputs -no_clocks]} constraints]
if {$drivers != 1 || ![regexp -line {^set_driving_cell .* \[all_inputs -no_clocks\]$} $constraints]} {
  utl::error FLW 60 "expected one set_driving_cell on all inputs in the functional constraints"
}
file mkdir $work
set pair_sdc [file join $work lamu_isp_pair_$corner.sdc]
set channel [open $pair_sdc w]
puts -nonewline $channel $constraints
close $channel

# characterization constraints
# The port budgets are left out, and each port is timed below from the clock pin with no external
# delay. The two reset pins lose their latency-free bound and are timed as setup checks against their
# clock, so their arcs have the synchronizer's clock arrival taken off, as in the release 1.1 models.
set removed [regsub -all -line {^set_(input|output)_delay .*$} $constraints {} constraints]
if {$removed == 0} {
  utl::error FLW 61 "no port delays in the functional constraints"
}
set removed [regsub -all -line {^set_max_delay \S+ -ignore_clock_latency -from \[get_ports \w+\]$} $constraints {} constraints]
if {$removed != 2} {
  utl::error FLW 62 "$removed reset pin bounds in the functional constraints, 2 expected"
}
set characterization_sdc [file join $work lamu_isp_characterization_$corner.sdc]
set channel [open $characterization_sdc w]
puts -nonewline $channel $constraints
close $channel

set ::clock_tree_built 1
read_sdc $characterization_sdc
read_spef $parasitics

# The clock source and the uncertainty are the SoC's, which adds its own to every path through the pair.
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]

# ports bit by bit, and the buses they belong to
set inputs {}
set outputs {}
set buses [dict create]
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {get_name $port}]] {
  if {$port in $clocks} {
    continue
  }
  set direction [get_property [get_ports $port] direction]
  if {$direction eq "input"} {
    lappend inputs $port
  } elseif {$direction eq "output"} {
    lappend outputs $port
  } else {
    utl::error FLW 63 "port $port is $direction"
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus bit]} {
    dict lappend buses $bus $bit
  }
}
puts "timing pair: [llength $inputs] inputs, [llength $outputs] outputs, clocks $clocks"

# pin capacitance
# An output's own capacitance is its net's total less the load that the constraints put on the pin.
proc total_capacitance {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  sta::redirect_string_begin
  report_net -digits 4 [$net getName]
  set report [sta::redirect_string_end]
  if {![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $report -> total]} {
    utl::error FLW 64 "no capacitance reported for $port"
  }
  return $total
}
set constraint_load 10.0
set capacitance [dict create]
foreach port [concat $clocks $inputs] {
  dict set capacitance $port [total_capacitance $port]
}
foreach port $outputs {
  dict set capacitance $port [expr {max(0.0, [total_capacitance $port] - $constraint_load)}]
}

# clock of each output, from the registers that launch it
# Every output is timed against the first clock, so that a path from another clock is bound as a crossing
# and still shows.
set launching [dict create]
set_output_delay 0 -clock [lindex $clocks 0] [get_ports $outputs]
foreach port $outputs {
  foreach path [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 10 -endpoint_path_count 10] {
    set clock [get_property $path startpoint_clock]
    if {$clock ni {"" NULL}} {
      dict set launching $port [get_name $clock] 1
    }
  }
}
unset_output_delay -clock [lindex $clocks 0] [get_ports $outputs]

# check arcs with the block's derates
# An arc is the register's check moved to the pin: for setup the late data path and the library setup
# less the early capture clock, for hold the late capture clock and the library hold less the early
# data path. Crossings are cut here, so that a port's slack holds only checks of the clock that it is
# timed against.
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch ne $capture} {
      set_false_path -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}

# An input that drives nothing reads zero slack, so it is left without arcs. The port's arrival is the
# driver's delay, which the SoC's own driver brings again.
set check_arcs [dict create]
foreach clock $clocks {
  set_input_delay 0 -clock $clock [get_ports $inputs]
  set period [get_property [get_clocks $clock] period]
  foreach port $inputs {
    if {![llength [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]]} {
      continue
    }
    foreach check {setup hold} delay {max min} {
      foreach edge {rise fall} {
        set slack [get_property [get_ports $port] slack_${delay}_$edge]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
          continue
        }
        set path [lindex [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay] 0]
        if {$path eq ""} {
          utl::error FLW 69 "no $delay path from a $edge edge at $port"
        }
        set arrival [get_property [lindex [get_property $path points] 0] arrival]
        dict set check_arcs $port $clock $check $edge \
          [expr {$check eq "setup" ? $period - $slack - $arrival : $arrival - $slack}]
      }
    }
  }
  unset_input_delay -clock $clock [get_ports $inputs]
}

# delay arcs without derates
# The SoC derates a model's delay arcs itself.
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
set_timing_derate -early -cell_delay 1.0 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]
dict for {port port_clocks} $launching {
  if {[dict size $port_clocks] != 1} {
    utl::error FLW 65 "output $port is launched from [join [dict keys $port_clocks] { and }]"
  }
  dict set launching $port [dict keys $port_clocks]
  set_output_delay 0 -clock [dict keys $port_clocks] [get_ports $port]
}

# clock tree, earliest and latest arrival at the registers
set tree [dict create]
foreach clock $clocks {
  foreach edge {rise fall} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      lappend arrivals [get_property $pin arrival_min_$edge] [get_property $pin arrival_max_$edge]
    }
    set arrivals [lsearch -all -inline -not -regexp $arrivals {INF|inf}]
    if {![llength $arrivals]} {
      utl::error FLW 67 "no register clocked by $clock"
    }
    dict set tree $clock min $edge [tcl::mathfunc::min {*}$arrivals]
    dict set tree $clock max $edge [tcl::mathfunc::max {*}$arrivals]
  }
}

# clock-to-output, one table column for each load
# A load set after the parasitics is timed with the old one until the SPEF is read again. The SoC
# adds the pin's own capacitance to its load, so each table's index carries it too.
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
set output_arcs [dict create]
foreach load $loads {
  set_load $load [get_ports $outputs]
  read_spef $parasitics
  dict for {port port_clocks} $launching {
    foreach delay {max min} {
      foreach edge {rise fall} {
        set path [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay] 0]
        if {$path eq "" || [get_name [get_property $path startpoint_clock]] ne $port_clocks} {
          utl::error FLW 66 "no $delay $edge path from $port_clocks to $port at $load fF"
        }
        dict lappend output_arcs [list $port $delay $edge delay] [get_property [lindex [get_property $path points] end] arrival]
        dict lappend output_arcs [list $port $delay $edge slew] [get_property [get_ports $port] slew_${delay}_$edge]
      }
    }
  }
  puts "timing pair: outputs timed at $load fF"
}

# The kit's own operating conditions of this corner, as in the release 1.1 models.
set channel [open $kit/asap7sc7p5t_AO_LVT_${corner}_nldm_211120.lib.gz rb]
zlib push gunzip $channel
set header [read $channel 8000]
close $channel
set conditions {}
foreach pattern {
  {\n(\s*nom_process\s*:[^\n]*)\n}
  {\n(\s*nom_temperature\s*:[^\n]*)\n}
  {\n(\s*nom_voltage\s*:[^\n]*)\n}
  {\n(\s*operating_conditions\s*\([^)]*\)\s*\{[^\}]*\}\s*\n\s*default_operating_conditions[^\n]*)\n}
} {
  if {![regexp $pattern $header -> line]} {
    utl::error FLW 68 "the kit's $corner library has no match for $pattern"
  }
  append conditions "  [string trim $line]\n"
}

proc number {value} {
  return [format %.5f $value]
}

proc table {values} {
  return [join [lmap value $values {number $value}] ,]
}

# one model, late or early
proc write_model {path side} {
  global corner database conditions loads clocks inputs outputs buses capacitance check_arcs launching output_arcs tree
  set delay [expr {$side eq "late" ? "max" : "min"}]
  set channel [open $path w]
  puts $channel "library (lamu_isp_${corner}_$side) \{"
  puts $channel "  comment : \"written by eco/views/timing_pair.tcl from [file tail $database] at $corner, $side values\";"
  puts $channel "  delay_model : table_lookup;"
  puts $channel "  time_unit : \"1ps\";"
  puts $channel "  voltage_unit : \"1V\";"
  puts $channel "  current_unit : \"1mA\";"
  puts $channel "  pulling_resistance_unit : \"1kohm\";"
  puts $channel "  leakage_power_unit : \"1pW\";"
  puts $channel "  capacitive_load_unit (1,fF);"
  foreach threshold {input_threshold_pct output_threshold_pct} {
    foreach edge {rise fall} {
      puts $channel "  ${threshold}_$edge : 50;"
    }
  }
  foreach edge {rise fall} {
    puts $channel "  slew_lower_threshold_pct_$edge : 10;"
    puts $channel "  slew_upper_threshold_pct_$edge : 90;"
  }
  puts $channel "  slew_derate_from_library : 1.0;"
  puts -nonewline $channel $conditions
  puts $channel "  lu_table_template (output_load) \{"
  puts $channel "    variable_1 : total_output_net_capacitance;"
  puts $channel "    index_1 (\"[join $loads {, }]\");"
  puts $channel "  \}"
  dict for {bus bits} $buses {
    set high [tcl::mathfunc::max {*}$bits]
    set low [tcl::mathfunc::min {*}$bits]
    puts $channel "  type (\"$bus\") \{"
    puts $channel "    base_type : array;"
    puts $channel "    data_type : bit;"
    puts $channel "    bit_width : [expr {$high - $low + 1}];"
    puts $channel "    bit_from : $high;"
    puts $channel "    bit_to : $low;"
    puts $channel "  \}"
  }

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set microns [$block getDefUnits]
  puts $channel "  cell (\"lamu_isp\") \{"
  puts $channel "    area : [format %.3f [expr {double([$die dx]) * [$die dy] / $microns / $microns}]];"
  puts $channel "    is_macro_cell : true;"
  foreach clock $clocks {
    puts $channel "    pin (\"$clock\") \{"
    puts $channel "      direction : input;"
    puts $channel "      clock : true;"
    puts $channel "      capacitance : [format %.4f [dict get $capacitance $clock]];"
    foreach extreme {min max} {
      puts $channel "      timing () \{"
      puts $channel "        timing_sense : positive_unate;"
      puts $channel "        timing_type : ${extreme}_clock_tree_path;"
      puts $channel "        cell_rise (scalar) { values (\"[number [dict get $tree $clock $extreme rise]]\"); }"
      puts $channel "        cell_fall (scalar) { values (\"[number [dict get $tree $clock $extreme fall]]\"); }"
      puts $channel "      \}"
    }
    puts $channel "    \}"
  }

  # ports, each bus in a group of its own
  set written {}
  foreach port [concat $inputs $outputs] {
    set direction [expr {$port in $inputs ? "input" : "output"}]
    set indent "    "
    if {[regexp {^(\w+)\[\d+\]$} $port -> bus]} {
      if {$bus in $written} {
        continue
      }
      lappend written $bus
      puts $channel "    bus (\"$bus\") \{"
      puts $channel "      bus_type : \"$bus\";"
      puts $channel "      direction : $direction;"
      set bits [lsort -integer -decreasing [dict get $buses $bus]]
      set members [lmap bit $bits {string cat $bus \[ $bit \]}]
      set indent "      "
    } else {
      set members [list $port]
    }
    foreach member $members {
      puts $channel "${indent}pin (\"$member\") \{"
      puts $channel "$indent  direction : $direction;"
      puts $channel "$indent  capacitance : [format %.4f [dict get $capacitance $member]];"
      if {$direction eq "input" && [dict exists $check_arcs $member]} {
        dict for {clock checks} [dict get $check_arcs $member] {
          foreach check {setup hold} {
            if {![dict exists $checks $check]} {
              continue
            }
            puts $channel "$indent  timing () \{"
            puts $channel "$indent    related_pin : \"$clock\";"
            puts $channel "$indent    timing_type : ${check}_rising;"
            dict for {edge value} [dict get $checks $check] {
              puts $channel "$indent    ${edge}_constraint (scalar) { values (\"[number $value]\"); }"
            }
            puts $channel "$indent  \}"
          }
        }
      }
      if {$direction eq "output" && [dict exists $launching $member]} {
        set index [lmap load $loads {format %.4f [expr {$load + [dict get $capacitance $member]}]}]
        puts $channel "$indent  timing () \{"
        puts $channel "$indent    related_pin : \"[dict get $launching $member]\";"
        puts $channel "$indent    timing_type : rising_edge;"
        foreach edge {rise fall} {
          foreach {group kind} [list cell_$edge delay ${edge}_transition slew] {
            puts $channel "$indent    $group (output_load) \{"
            puts $channel "$indent      index_1 (\"[join $index {, }]\");"
            puts $channel "$indent      values (\"[table [dict get $output_arcs [list $member $delay $edge $kind]]]\");"
            puts $channel "$indent    \}"
          }
        }
        puts $channel "$indent  \}"
      }
      puts $channel "$indent\}"
    }
    if {$indent ne "    "} {
      puts $channel "    \}"
    }
  }
  puts $channel "  \}"
  puts $channel "\}"
  close $channel
}

write_model $late_model late
write_model $early_model early

# what each model holds
set counts [dict create setup 0 hold 0 rising_edge 0]
dict for {port arcs} $check_arcs {
  dict for {clock checks} $arcs {
    foreach check [dict keys $checks] {
      dict incr counts $check
    }
  }
}
dict set counts rising_edge [dict size $launching]
foreach path [list $late_model $early_model] {
  puts "timing pair: wrote $path, [dict get $counts setup] setup, [dict get $counts hold] hold and [dict get $counts rising_edge] clock-to-output groups"
}
