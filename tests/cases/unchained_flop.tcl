# A spare flip-flop renamed out of the spare prefix stands for a scan flip-flop that is off the
# chains, which the floorplan check must fail.
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set flop [$block findInst spare_00_flop]
if {$flop eq "NULL"} {
  puts "unchained case: spare_00_flop is not in $::env(CASE_SOURCE)"
  exit 1
}
$flop rename unchained_flop
write_db $::env(CASE_DATABASE)
