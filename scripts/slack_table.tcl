# Slack of listed endpoints, and of the worst ones, in a sign-off run's own timing set-up: its
# layout, parasitics, Liberty files and resolved constraints for one mode and corner.
set run $::env(SLACK_RUN)
set corner $::env(SLACK_CORNER)
set mode [expr {[info exists ::env(SLACK_MODE)] ? $::env(SLACK_MODE) : "func"}]
set timing [file join $run timing $mode $corner]

set script [open [file join $timing sta.tcl]]
set text [read $script]
close $script
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libraries]} {
  puts "slack table: no Liberty list in $timing/sta.tcl"
  exit 1
}

suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db [file join $run layout final.odb]
read_spef [file join $run parasitics $corner.spef]
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc [file join $timing effective.sdc]
set_cmd_units -time ps

# worst endpoints of each check
set worst [expr {[info exists ::env(SLACK_WORST)] ? $::env(SLACK_WORST) : 8}]
foreach {check delay} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count $worst -endpoint_path_count 1 -sort_by_slack] {
    puts [format "worst %s %s %.1f" $check [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}

# listed endpoints
if {[info exists ::env(SLACK_ENDPOINTS)]} {
  set listed [open $::env(SLACK_ENDPOINTS)]
  foreach name [split [string trim [read $listed]] \n] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "listed $name missing"
      continue
    }
    puts [format "listed %s setup %.1f hold %.1f" $name [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  close $listed
}
