# A copy of the slice after the clock tree with one leaf clock buffer made a
# delay cell, so that its registers are clocked late, for clock_report

read_db $::env(BAD_ODB)
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# The tree buffer that clocks the most registers
set chosen ""
set most 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set registers 0
  foreach pin [[$output getNet] getITerms] {
    if {[[$pin getMTerm] getName] eq "CLK" && [string match sg13g2_sdfrbp* [[[$pin getInst] getMaster] getName]]} { incr registers }
  }
  if {$registers > $most} {
    set most $registers
    set chosen $inst
  }
}
puts "[$chosen getName] ([[$chosen getMaster] getName], $most registers) becomes [$delay_cell getName]"
$chosen swapMaster $delay_cell

write_db $::env(BAD_ODB)
