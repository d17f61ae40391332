# spare_06_flop stitched in at the end of chain 15 on irq_enable's clock leaf, while the list
# leaves every spare free
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set spare [$block findInst spare_06_flop]
set neighbours [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_register_file.irq_enable*]
set port [$block findBTerm {scan_out[15]}]
if {$spare eq "NULL" || [llength $neighbours] != 1 || $port eq "NULL"} {
  puts "chained spare case: no spare_06_flop, irq_enable flip-flop or scan_out\[15\] in $::env(CASE_SOURCE)"
  exit 1
}
set neighbour [$block findInst [lindex $neighbours 0]]
set sources [list [$port getNet] [[$neighbour findITerm SE] getNet] [[$neighbour findITerm CLK] getNet]]
foreach pin {SI SE CLK} source $sources {
  [$spare findITerm $pin] disconnect
  [$spare findITerm $pin] connect $source
}
set tail [odb::dbNet_create $block spare_06_scan_out]
[$spare findITerm QN] connect $tail
$port disconnect
$port connect $tail
write_db $::env(CASE_DATABASE)

set input [open $::env(CASE_SPARES) r]
set output [open $::env(CASE_LIST) w]
while {[gets $input line] >= 0} {
  puts $output "$line [expr {[string index $line 0] eq "#" ? "state" : "free"}]"
}
close $input
close $output
