# Scan chains of a placed or routed level, traced from the netlist, and its Verilog netlist

namespace eval scan_trace {
  variable blocks {}
}

proc scan_trace::cell_kind {master} {
  set name [$master getName]
  if {[string match *_inv_* $name]} {
    return inverter
  }
  if {[string match *_buf_* $name] || [string match *_dlygate* $name]} {
    return buffer
  }
  if {[string match *_dlh* $name] || [string match *_dll* $name]} {
    return latch
  }
  return other
}

proc scan_trace::outputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Chain loads reached from a net across buffers, delay cells, inverters and
# latches: scan inputs of flops and hardened blocks, and scan_out ports, each
# with the parity of the inversions on the way
proc scan_trace::loads {net invert} {
  variable blocks
  set found {}
  set queue [list [list $net $invert]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net invert
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1

    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $invert]
      }
    }

    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst $invert]
        continue
      }
      if {[dict exists $blocks [$master getName]]} {
        if {[string match scan_in* $pin]} {
          lappend found [list block $inst $pin $invert]
        }
        continue
      }
      # A lockup latch passes the chain on from its D pin without a stage,
      # and the top's gate that holds a scan output low in operation
      # (scan_out_gate_N, an AND with scan_en) from its A pin
      set kind [cell_kind $master]
      if {[string match scan_out_gate_* [$inst getName]] && [string match *_and2_* [$master getName]]} {
        set kind [expr {$pin eq "A" ? "buffer" : "other"}]
      }
      if {$kind eq "other" || ($kind eq "latch" && $pin ne "D")} {
        continue
      }
      foreach out [outputs $inst] {
        lappend queue [list [$out getNet] [expr {$invert ^ ($kind eq "inverter")}]]
      }
    }
  }
  return $found
}

# Loading the level from its database or from a Verilog netlist
set source $::env(SCAN_INPUT)
if {[string match *.odb $source]} {
  read_db $source
} else {
  foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
  }
  read_verilog $source
  link_design $::env(SCAN_TOP)
}
set block [ord::get_db_block]
set design [$block getName]
set chains $::env(SCAN_CHAINS)

# Hardened blocks with their own chain reports: master, then report path
if {[info exists ::env(SCAN_BLOCKS)]} {
  foreach {master report} $::env(SCAN_BLOCKS) {
    set handle [open $report]
    dict set scan_trace::blocks $master {}
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^chain (\d+) .* length (\d+) invert (\d)} $line -> index length invert]} {
        dict set scan_trace::blocks $master $index [list $length $invert]
      }
    }
    close $handle
  }
}

if {[info exists ::env(SCAN_VERILOG)] && $::env(SCAN_VERILOG) ne ""} {
  write_verilog $::env(SCAN_VERILOG)
}

# Scan flops of the level
set scan_flops 0
set other_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  } elseif {[$inst findITerm CLK] ne "NULL" && [llength [scan_trace::outputs $inst]] > 0 && [string match *df* [[$inst getMaster] getName]]} {
    incr other_flops
  }
}

# Chains
set on_chain [dict create]
set on_block [dict create]
set failures 0
set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "SCAN FAIL chain $chain: scan_in\[$chain\] is missing or unconnected"
    incr failures
    continue
  }

  set starts [list [list [$port getNet] 0]]
  set length 0
  set invert 0
  set first ""
  set last ""
  set end ""
  while {1} {
    set found {}
    foreach start $starts {
      set found [concat $found [scan_trace::loads {*}$start]]
    }
    if {[llength $found] != 1} {
      set where [expr {$last eq "" ? "scan_in\[$chain\]" : $last}]
      if {[llength $found] == 0} {
        puts "SCAN FAIL chain $chain: broken after $length flops, nothing on the chain follows $where"
      } else {
        puts "SCAN FAIL chain $chain: forks after $length flops at $where into [llength $found] scan inputs"
      }
      set end broken
      break
    }
    set load [lindex $found 0]
    set kind [lindex $load 0]
    if {$kind eq "port"} {
      lassign $load kind end step
      set invert [expr {$invert ^ $step}]
      break
    }
    if {$kind eq "flop"} {
      lassign $load kind inst step
      if {[dict exists $on_chain [$inst getId]]} {
        puts "SCAN FAIL chain $chain: [$inst getName] is reached a second time"
        set end broken
        break
      }
      dict set on_chain [$inst getId] $chain
      incr length
      set invert [expr {$invert ^ $step}]
      if {$first eq ""} {
        set first [$inst getName]
      }
      set last [$inst getName]
      set starts {}
      foreach out [scan_trace::outputs $inst] {
        set name [[$out getMTerm] getName]
        lappend starts [list [$out getNet] [expr {[string match *_N $name] || $name eq "QN"}]]
      }
      continue
    }

    # A hardened block continues from its scan_out pin of the same chain,
    # with the length that its own report gives
    lassign $load kind inst pin step
    set master [[$inst getMaster] getName]
    regexp {\[(\d+)\]} $pin -> index
    if {![dict exists $scan_trace::blocks $master $index]} {
      puts "SCAN FAIL chain $chain: no chain report of $master for its $pin"
      set end broken
      break
    }
    if {[dict exists $on_block "[$inst getId] $index"]} {
      puts "SCAN FAIL chain $chain: [$inst getName]/$pin is reached a second time"
      set end broken
      break
    }
    dict set on_block "[$inst getId] $index" $chain
    lassign [dict get $scan_trace::blocks $master $index] block_length block_invert
    if {$first eq ""} {
      set first "[$inst getName]/$pin"
    }
    incr length $block_length
    set invert [expr {$invert ^ $step ^ $block_invert}]
    set last "[$inst getName]/scan_out\[$index\]"
    set out [$inst findITerm "scan_out\[$index\]"]
    if {[$out getNet] eq "NULL"} {
      puts "SCAN FAIL chain $chain: $last is unconnected"
      set end broken
      break
    }
    set starts [list [list [$out getNet] 0]]
  }

  if {$end eq "broken"} {
    incr failures
    continue
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "SCAN FAIL chain $chain: scan_in\[$chain\] reaches $end"
    incr failures
  }
  if {$length == 0} {
    puts "SCAN FAIL chain $chain: no flop between scan_in\[$chain\] and $end"
    incr failures
  }
  lappend report "chain $chain scan_in\[$chain\] $end length $length invert $invert first $first last $last"
}

# Report
set on_chains [dict size $on_chain]
set off_chains [expr {$scan_flops - $on_chains}]
if {$off_chains != 0} {
  puts "SCAN FAIL: $off_chains of $scan_flops scan flops are on no chain"
  incr failures
}
set handle [open $::env(SCAN_REPORT) w]
puts $handle "# generated by scripts/scan_trace.tcl from $source"
puts $handle "design $design chains $chains scan_flops $scan_flops on_chains $on_chains other_flops $other_flops"
foreach line $report {
  puts $handle $line
}
close $handle
foreach line $report {
  puts "SCAN trace $line"
}
puts "SCAN trace $design: $scan_flops scan flops, $on_chains on chains, $other_flops flops without scan"
exit [expr {$failures > 0}]
