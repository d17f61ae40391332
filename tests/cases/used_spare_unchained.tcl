# spare_06_flop, the spare flip-flop nearest irq_enable, clocked from irq_enable's leaf and marked
# used in the list, but left off chain 15 with SI and SE on its tie cell
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set spare [$block findInst spare_06_flop]
set neighbours [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_register_file.irq_enable*]
if {$spare eq "NULL" || [llength $neighbours] != 1} {
  puts "used spare case: no spare_06_flop or no single irq_enable flip-flop in $::env(CASE_SOURCE)"
  exit 1
}
set clock [[[$block findInst [lindex $neighbours 0]] findITerm CLK] getNet]
[$spare findITerm CLK] disconnect
[$spare findITerm CLK] connect $clock
write_db $::env(CASE_DATABASE)

set input [open $::env(CASE_SPARES) r]
set output [open $::env(CASE_LIST) w]
while {[gets $input line] >= 0} {
  if {[string index $line 0] eq "#"} {
    puts $output "$line state"
  } else {
    puts $output "$line [expr {[lindex $line 0] eq "spare_06_flop" ? "used" : "free"}]"
  }
}
close $input
close $output
