# Slack of the ECO endpoints before routing: the edited netlist with placement parasitics, in a
# sign-off run's own timing set-up for one mode and corner.
set timing [file join $::env(SLACK_RUN) timing $::env(SLACK_MODE) $::env(SLACK_CORNER)]
set script [open [file join $timing sta.tcl]]
set text [read $script]
close $script
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libraries]} {
  puts "eco3 endpoints: no Liberty list in $timing/sta.tcl"
  exit 1
}

suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $::env(SLACK_DB)
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc [file join $timing effective.sdc]
set_cmd_units -time ps
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set listed [open $::env(SLACK_ENDPOINTS)]
foreach name [split [string trim [read $listed]] \n] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "eco3 endpoints: $name missing"
    exit 1
  }
  puts [format "listed %s setup %.1f hold %.1f" $name [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $listed
