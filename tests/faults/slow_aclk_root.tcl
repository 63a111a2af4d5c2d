# deliberate test bug: the root buffer of the aclk tree is swapped for a delay cell, which puts the aclk
# registers well behind the clk registers
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/results/asap7/sucrose_mfnr/scan/6_final.odb"}]
read_db $database
set block [ord::get_db_block]

set root [[$block findBTerm aclk] getNet]
set swapped 0
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
    $inst swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
    puts "slow_aclk_root: [$inst getName] is now HB4xp67_ASAP7_75t_R"
    incr swapped
  }
}
if {!$swapped} {
  error "slow_aclk_root: no buffer on the aclk port net"
}
write_db $database
