set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)
set work [file join $views work]
set view_sdc [file join $work lamu_isp_view_$corner.sdc]
set block_ports [file join $work ports_block_$corner.txt]
set model_ports [file join $work ports_model_$corner.txt]
puts "timing read-back: $side at $corner"

# technology and the libraries of this corner
source [file join [file dirname [info script]] kit.tcl]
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

# the block: routed netlist and its parasitics
if {$side eq "block"} {
  read_verilog [file join $views lamu_isp.v]
  link_design lamu_isp
  read_spef [file join $views lamu_isp_$corner.spef]
  set ::clock_tree_built 1
  read_sdc $view_sdc
}

# the model: a top with every port of the block on a top port of the same name
if {$side eq "model"} {
  read_lef [file join $views lamu_isp.lef]
  read_liberty [file join $views lamu_isp_$corner.lib]
  set top [file join $work lamu_isp_top.v]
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

  # Clocks propagate, as in the SoC after its clock tree. With ideal clocks OpenSTA would move the
  # model's checks by its clock tree delay.
  set ::clock_tree_built 1
  read_sdc $view_sdc
}

# worst path through one port
# Each check is kept with the clock on the port side, the far end, and the times that the model
# folds into its arcs: the path inside the block and, for an input, the capture clock arrival.
proc port_check {port direction delay} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $delay -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $port -path_delay $delay -sort_by_slack]
  }
  if {![llength $paths]} {
    return {unconstrained - - 0 0}
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set first [get_property [lindex $points 0] arrival]
  set last [get_property [lindex $points end] arrival]
  set slack [format %.2f [get_property $path slack]]
  if {$direction eq "input"} {
    set clock [get_property $path startpoint_clock]
    set far [get_property $path endpoint]
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $far] -filter is_register_clock]
    set capture 0
    if {[llength $clock_pin] == 1} {
      set capture [get_property $clock_pin [expr {$delay eq "max" ? "arrival_min_rise" : "arrival_max_rise"}]]
    }
    set far [get_full_name $far]
    set inside [expr {$last - $first}]
  } else {
    set clock [get_property $path endpoint_clock]
    set capture 0
    set far [get_full_name [get_property $path startpoint]]
    set inside $last
  }

  # the model has one late clock-to-output arc for each edge, so hold sees the earlier of the two
  if {$direction eq "output" && $delay eq "max"} {
    set arrivals {}
    foreach edge {-rise_to -fall_to} {
      foreach path [find_timing_paths $edge $port -path_delay max] {
        lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
      }
    }
    set inside [tcl::mathfunc::min {*}$arrivals]
  }
  set clock [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
  return [list $slack $clock $far [format %.3f $inside] [format %.3f $capture]]
}

# ports of the netlist, bit by bit, clocks left out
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

# block: each port's checks, and the arrival that its budgets count from
if {$side eq "block"} {
  set channel [open $block_ports w]
  foreach clock {clk reg_clk} {
    set reference [dict get [at_mean_arrival $clock] -reference_pin]
    set late [get_property $reference arrival_max_rise]
    set early [get_property $reference arrival_min_rise]
    puts $channel [list reference $clock $late $early]
    puts [format "timing read-back: %s budgets count from %s, %.2f ps late, %.2f ps early" \
      $clock [get_full_name $reference] $late $early]
  }
  set registers [dict create]
  foreach register [all_registers -edge_triggered] {
    dict set registers [get_full_name $register] 1
  }
  set at_registers 0
  set timed 0
  foreach entry $ports {
    lassign $entry name direction
    set setup [port_check [get_ports $name] $direction max]
    set hold [port_check [get_ports $name] $direction min]
    puts $channel [list port $name $direction $setup $hold]
    if {$direction eq "input" && [string match m_axi_* $name]} {
      foreach far [list [lindex $setup 2] [lindex $hold 2]] {
        if {$far ne "-"} {
          incr timed
          incr at_registers [dict exists $registers [file dirname $far]]
        }
      }
    }
  }
  close $channel
  puts "timing read-back: $at_registers of $timed worst AXI input setup and hold paths end at a flip-flop"
  puts "timing read-back: wrote $block_ports"
}

# model: each port's checks through the model, against the block's
if {$side eq "model"} {
  set channel [open $block_ports]
  set block_checks [dict create]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "reference"} {
      dict set reference [lindex $line 1] [lrange $line 2 3]
    } else {
      dict set block_checks [lindex $line 1] [lrange $line 2 end]
    }
  }
  close $channel

  # corner of the model: nominal values and operating conditions as in the kit's library of the corner
  set channel [open $kit/asap7sc7p5t_AO_LVT_${corner}_nldm_211120.lib.gz rb]
  zlib push gunzip $channel
  set kit_header [read $channel 8000]
  close $channel
  set channel [open [file join $views lamu_isp_$corner.lib]]
  set model_header [read $channel 8000]
  close $channel
  foreach pattern {
    {nom_process\s*:\s*([^;]+);}
    {nom_temperature\s*:\s*([^;]+);}
    {nom_voltage\s*:\s*([^;]+);}
    {operating_conditions\s*\(\s*"?([^)"]+)"?\s*\)}
    {operating_conditions[^\{]*\{[^\}]*process\s*:\s*([^;]+);}
    {operating_conditions[^\{]*\{[^\}]*temperature\s*:\s*([^;]+);}
    {operating_conditions[^\{]*\{[^\}]*voltage\s*:\s*([^;]+);}
    {default_operating_conditions\s*:\s*([^;]+);}
  } {
    if {![regexp $pattern $kit_header -> kit_value]} {
      utl::error FLW 54 "the kit's $corner library has no match for $pattern"
    }
    if {![regexp $pattern $model_header -> model_value]} {
      set model_value missing
    }
    set kit_value [string trim $kit_value]
    set model_value [string trim $model_value]
    if {[string is double -strict $kit_value] && [string is double -strict $model_value]
        ? $kit_value != $model_value : $kit_value ne $model_value} {
      utl::error FLW 55 "lamu_isp_$corner.lib has $model_value where the kit's $corner library has $kit_value"
    }
  }
  puts "timing read-back: lamu_isp_$corner.lib has the kit's $corner nominal values and operating conditions"

  # the derates of the view constraints, on cells and nets alike
  set channel [open $view_sdc]
  set constraints [read $channel]
  close $channel
  if {![regexp -line {^set_timing_derate -late -cell_delay ([0-9.]+)$} $constraints -> late_derate]
      || ![regexp -line {^set_timing_derate -early -cell_delay ([0-9.]+)$} $constraints -> early_derate]} {
    utl::error FLW 52 "no global derates in $view_sdc"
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

if {$side eq "model"} {
  set tolerance 8.0
  set channel [open $model_ports w]
  set worst [dict create]
  set counts [dict create]
  set failures {}
  foreach entry $ports {
    lassign $entry name direction
    set group [port_group $name $direction]
    lassign [dict get $block_checks $name] -> block_setup block_hold
    foreach check {setup hold} delay {max min} block_check [list $block_setup $block_hold] {
      lassign $block_check block_slack clock far inside capture
      set model_slack [lindex [port_check [get_ports $name] $direction $delay] 0]
      if {$block_slack eq "unconstrained" || $model_slack eq "unconstrained"} {
        puts $channel [list $name $check $block_slack $model_slack]
        if {$block_slack ne $model_slack} {
          lappend failures "$name $check: block $block_slack, model $model_slack"
        }
        continue
      }

      # Inputs launch from the block's reference register and outputs are captured by it, so the
      # block's slack is the model's moved by that register's clock arrival.
      set arrival 0.0
      if {$clock ne "-"} {
        set arrival [lindex [dict get $reference $clock] [expr {$check eq "setup" ? 0 : 1}]]
      }
      set sign [expr {($direction eq "input") == ($check eq "setup") ? -1 : 1}]
      set difference [expr {$model_slack + $sign * $arrival - $block_slack}]

      # What the model cannot carry: its check arcs have no derate on the block's data path and
      # capture clock, and its one clock-to-output arc is the late one, so hold sees it derated early.
      # An input with a latency-free maximum delay also gains the capture clock that its arc subtracts.
      if {$direction eq "input" && $check eq "setup" && $clock eq "-"} {
        set expected [expr {($late_derate - 1) * $inside / $late_derate + $capture / $early_derate}]
      } elseif {$direction eq "input" && $check eq "setup"} {
        set expected [expr {($late_derate - 1) * $inside / $late_derate + (1 - $early_derate) * $capture / $early_derate}]
      } elseif {$direction eq "input"} {
        set expected [expr {(1 - $early_derate) * $inside / $early_derate + ($late_derate - 1) * $capture / $late_derate}]
      } elseif {$check eq "setup"} {
        set expected 0.0
      } else {
        set expected [expr {$early_derate / $late_derate * [lindex $block_setup 3] - $inside}]
      }
      set residual [expr {$difference - $expected}]
      puts $channel [list $name $check $block_slack $model_slack [format %.2f $difference] [format %.2f $residual]]

      foreach {key value} [list difference $difference residual $residual] {
        if {![dict exists $worst $group $check $key] || abs($value) > abs([lindex [dict get $worst $group $check $key] 0])} {
          dict set worst $group $check $key [list $value $name]
        }
      }
      dict incr counts "$group $check"
      if {abs($residual) > $tolerance} {
        lappend failures [format "%s %s: block %.2f, model %.2f, residual %+.2f ps" $name $check $block_slack $model_slack $residual]
      }
    }
  }
  close $channel

  # table of the worst per group
  set table [file join $work timing_readback_$corner.txt]
  set channel [open $table w]
  set heading [format "%-14s %6s  %-30s %-30s" group checks "setup: difference, residual" "hold: difference, residual"]
  puts $channel $heading
  puts $heading
  foreach group {"AXI in" "AXI out" irq "register in" "register out" resets "scan in" "scan out"} {
    if {![dict exists $worst $group]} {
      continue
    }
    set cells {}
    set count 0
    foreach check {setup hold} {
      if {![dict exists $worst $group $check]} {
        lappend cells "not timed"
        continue
      }
      set count [expr {max($count, [dict get $counts "$group $check"])}]
      lassign [dict get $worst $group $check difference] difference difference_port
      lassign [dict get $worst $group $check residual] residual
      lappend cells [format "%+7.2f %+6.2f (%s)" $difference $residual $difference_port]
    }
    set row [format "%-14s %6d  %-30s %-30s" $group $count {*}$cells]
    puts $channel $row
    puts $row
  }
  close $channel

  if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
      puts "timing read-back: $failure"
    }
    utl::error FLW 53 "[llength $failures] port checks at $corner differ from the block by more than $tolerance ps"
  }
  puts "timing read-back: every port check at $corner within $tolerance ps of the block after the model's known terms"
}
