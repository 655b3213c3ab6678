# Faulty copy of a level: chain 1 is cut at its last flop or block

if {[string match *.odb $::env(SCAN_INPUT)]} {
  read_db $::env(SCAN_INPUT)
} else {
  foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(SCAN_INPUT)
  link_design $::env(SCAN_TOP)
}
set block [ord::get_db_block]

# Walk back from scan_out[1] through buffers and inverters to its flop, or
# to the hardened block that drives it
set net [[$block findBTerm "scan_out\[1\]"] getNet]
while {1} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    puts "no driver behind scan_out\[1\]"
    exit 1
  }
  set inst [$driver getInst]
  if {[$inst findITerm SCD] ne "NULL"} {
    puts "cutting the scan input of [$inst getName], the last flop of chain 1"
    [$inst findITerm SCD] disconnect
    break
  }
  if {[$inst findITerm A] eq "NULL"} {
    puts "cutting [$inst getName]/[[$driver getMTerm] getName] from chain 1"
    $driver disconnect
    break
  }
  set net [[$inst findITerm A] getNet]
}

write_verilog $::env(CUT_OUTPUT)
