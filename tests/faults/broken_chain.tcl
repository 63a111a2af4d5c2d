# deliberate test bug: the scan input of flop 10 of chain 3 is taken from the net that feeds flop 9, so flop 9
# drops out of the chain while the chain file still lists it
set results build/flow/results/asap7/sucrose_mfnr/scan
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$results/6_final.odb"}]
set chains [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : "$results/scan_chains_tree.txt"}]
read_db $database
set block [ord::get_db_block]

set channel [open $chains]
while {[gets $channel line] >= 0} {
  lassign [split $line " "] chain position name
  if {$chain eq "3" && $position in {9 10}} {
    set flop($position) [$block findInst $name]
  }
}
close $channel

set skipped_input [[$flop(9) findITerm SI] getNet]
set input [$flop(10) findITerm SI]
$input disconnect
$input connect $skipped_input
puts "broken_chain: [$flop(10) getName] SI now on [$skipped_input getName]"
write_db $database
