# Slack of the six crossings into the register side whose order the register side relies on, in a
# sign-off run's own timing set-up for one mode and corner. Each must be timed from clk against the
# 400 ps bound and meet it.
set run $::env(ORDER_RUN)
set mode $::env(ORDER_MODE)
set corner $::env(ORDER_CORNER)
set timing [file join $run timing $mode $corner]
set constraints [expr {[info exists ::env(ORDER_SDC)] ? $::env(ORDER_SDC) : [file join $timing effective.sdc]}]
set bound 400.0

set script [open [file join $timing sta.tcl]]
set text [read $script]
close $script
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libraries]} {
  puts "crossing order: no Liberty list in $timing/sta.tcl"
  exit 1
}

suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db [file join $run layout final.odb]
read_spef [file join $run parasitics $corner.spef]
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $constraints
set_cmd_units -time ps

set failed 0
foreach name {
  u_config_sync.u_core_reset_sync.stage1$_DFF_P_/D
  u_config_sync.u_busy_sync.stage1$_DFF_P_/D
  u_config_sync.u_acknowledge_sync.stage1$_DFF_P_/D
  u_config_sync.u_done_sync.stage1$_DFF_P_/D
  u_config_sync.u_read_error_sync.stage1$_DFF_P_/D
  u_config_sync.u_write_error_sync.stage1$_DFF_P_/D
} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "FAIL $mode $corner $name: no such pin"
    set failed 1
    continue
  }

  sta::redirect_string_begin
  report_checks -to $pin -path_delay max -format full -digits 1
  set report [sta::redirect_string_end]

  set start ""
  set launch ""
  set limit ""
  set arrival ""
  set required ""
  set slack ""
  regexp {Startpoint: (\S+)\s+\([^)]*clocked by (\S+)\)} $report -> start launch
  regexp {(-?[0-9.]+)\s+max_delay} $report -> limit
  regexp {(-?[0-9.]+)\s+data arrival time} $report -> arrival
  regexp {(-?[0-9.]+)\s+data required time} $report -> required
  regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack
  if {$start eq "" || $arrival eq "" || $required eq "" || $slack eq ""} {
    puts "FAIL $mode $corner $name: no timed path"
    puts $report
    set failed 1
    continue
  }

  set line [format "%s %s %s from %s (%s) max_delay %s arrival %s required %s slack %s" \
    $mode $corner $name $start $launch $limit $arrival $required $slack]
  if {$launch ne "clk"} {
    puts "FAIL $line: not launched by clk"
    set failed 1
  } elseif {$limit eq "" || abs($limit - $bound) > 0.05} {
    puts "FAIL $line: not timed against the $bound ps bound"
    set failed 1
  } elseif {$slack < 0} {
    puts "FAIL $line: bound missed"
    set failed 1
  } else {
    puts "pass $line"
  }
}
exit $failed
