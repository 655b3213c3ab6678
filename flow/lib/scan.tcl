# Scan insertion shared by the slice and the top: flop swap and stitching by location

source [file join [file dirname [info script]] floorplan.tcl]

# Swaps every flop for its scan twin and ties its scan enable to the net of
# the scan enable port. Run before the power grid: scan_replace crashes on
# IHP once the grid is built.
proc cistus::scan_swap {enable_port} {
  set block [ord::get_db_block]
  scan_replace
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    [$inst findITerm SCE] connect $enable_net
    incr count
  }
  utl::info FLW 920 "$count scan flops enabled by $enable_port"
  return $count
}

proc cistus::scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Orders flops in a serpentine through columns about column_width um wide,
# starting and ending at the top edge of their region.
proc cistus::serpentine {flops column_width} {
  set placed {}
  foreach flop $flops {
    lappend placed [concat [cistus::center $flop] [list $flop]]
  }
  set placed [lsort -integer -index 0 $placed]
  set low [lindex $placed 0 0]
  set high [lindex $placed end 0]
  set columns [expr {max(2, 2 * round(($high - $low) / [cistus::dbu] / $column_width / 2.0))}]
  set width [expr {max(1.0, double($high - $low + 1) / $columns)}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach item $placed {
      if {min($columns - 1, int(([lindex $item 0] - $low) / $width)) == $column} {
        lappend members $item
      }
    }
    set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
    foreach item [lsort -integer $direction -index 1 $members] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

# Output pin of a flop
proc cistus::flop_output {inst} {
  foreach name {Q Q_N} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      return $pin
    }
  }
  set pin [$inst findITerm Q]
  if {[$pin getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $pin
}

# Reconnects an output port, which the RTL ties low, to a new net. Buffers
# inserted between the port and its tie cell stay; the tie cell goes.
proc cistus::redrive_port {port net} {
  set load [[ord::get_db_block] findBTerm $port]
  set old [$load getNet]
  while {1} {
    set driver ""
    foreach pin [$old getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} {
      utl::error FLW 921 "$port: no driver found behind the port"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *tielo* $master] || [string match *tiehi* $master]} {
      $load disconnect
      $load connect $net
      if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
      }
      return
    }
    if {![string match *buf* $master]} {
      utl::error FLW 922 "$port is driven by [$inst getName] ($master), not by a tie cell"
    }
    set load [$inst findITerm A]
    set old [$load getNet]
  }
}

# Stitches the flops into chains of balanced length. The flops are split into
# as many vertical strips as there are chains, with equal counts, and each
# chain runs a serpentine through its strip from its scan_in to its scan_out
# port. A chain never ends on a flop whose name matches avoid_last (the first
# stage of a synchronizer).
proc cistus::scan_stitch {flops inputs outputs {column_width 20.0} {avoid_last {*first_stage*}}} {
  set block [ord::get_db_block]
  set chains [llength $inputs]
  set by_x {}
  foreach flop $flops {
    lappend by_x [list [lindex [cistus::center $flop] 0] $flop]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set total [llength $by_x]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set members [lmap item [lrange $by_x $first $last] {lindex $item 1}]
    set order [cistus::serpentine $members $column_width]
    if {[string match $avoid_last [[lindex $order end] getName]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    set previous [[$block findBTerm [lindex $inputs $chain]] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [lindex $inputs $chain]]
      [$block findBTerm [lindex $inputs $chain]] connect $previous
    }
    foreach flop $order {
      set pin [$flop findITerm SCD]
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      $pin connect $previous
      set previous [[cistus::flop_output $flop] getNet]
    }
    cistus::redrive_port [lindex $outputs $chain] $previous
    lappend lengths [llength $order]
  }
  utl::info FLW 923 "scan chains of $lengths flops"
  return $lengths
}
