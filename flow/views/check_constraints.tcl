set views $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set constraints [file join $views lamu_isp_${mode}_$corner.sdc]
set figures [file join $views work constraints_${mode}_$corner.txt]
puts "constraints read-back: $constraints"

# the routed netlist and its parasitics with the handed-over file alone
source [file join [file dirname [info script]] kit.tcl]
read_kit_lef
read_kit_liberty $corner
read_verilog [file join $views lamu_isp.v]
link_design lamu_isp
read_spef [file join $views lamu_isp_$corner.spef]
read_sdc $constraints

# every port's slack against the mode's own file on the routed database
set channel [open $figures]
set expected [read $channel]
close $channel
set failed 0
dict for {item value} $expected {
  lassign [split $item /] name delay
  set found [get_property [get_ports $name] slack_$delay]
  # an unconstrained port reads as a huge slack on both sides
  if {$value eq $found} {
    set same 1
  } elseif {[string is double -strict $value] && [string is double -strict $found] && abs($value) < 1e6} {
    set same [expr {abs($value - $found) <= 0.5}]
  } else {
    set same 0
  }
  if {!$same} {
    puts "constraints read-back: $mode $corner $item is $found ps with the handed-over file and $value ps with the mode's own file"
    set failed 1
  }
}
if {$failed} {
  utl::error FLW 49 "lamu_isp_${mode}_$corner.sdc does not time the block as flow/constraints/lamu_isp_$mode.sdc does"
}
puts "constraints read-back: [expr {[dict size $expected] / 2}] ports of $mode at $corner within 0.5 ps of the mode's own file"
