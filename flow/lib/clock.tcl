# Clock structure helpers shared by the slice and the top: trunks and taps
# built by hand around the tree that clock_tree_synthesis makes

source [file join [file dirname [info script]] floorplan.tcl]

# Input and output pin of a one-input cell (buffer or delay cell)
proc cistus::cell_pins {inst} {
  set input ""
  set output ""
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] ne "SIGNAL"} continue
    if {[$pin isInputSignal]} { set input $pin }
    if {[$pin isOutputSignal]} { set output $pin }
  }
  return [list $input $output]
}

proc cistus::new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Takes the given instance pins off their nets
proc cistus::detach_pins {pins} {
  foreach pin $pins {
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
  }
}

# Builds a chain of cells behind net source, one for each {master x y} in
# stages (x y in um, legalized later), named prefix_0, prefix_1 and so on.
# Returns the chain's output net, named prefix_net. The source keeps its own
# loads.
proc cistus::clock_chain {source stages prefix} {
  set block [ord::get_db_block]
  set dbu [cistus::dbu]
  set net $source
  set index 0
  foreach stage $stages {
    lassign $stage master_name x y
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 941 "no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    set width [$master getWidth]
    set height [$master getHeight]
    $inst setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu) - $height / 2}]
    $inst setPlacementStatus PLACED
    lassign [cistus::cell_pins $inst] input output
    $input connect $net
    if {$index == [llength $stages] - 1} {
      set net [cistus::new_net ${prefix}_net]
    } else {
      set net [cistus::new_net ${prefix}_net_$index]
    }
    $output connect $net
    incr index
  }
  utl::info FLW 942 "$prefix: [llength $stages] cells behind [$source getName]"
  return $net
}

# Moves the instance loads of net from to net to, except those of the
# instances in keep.
proc cistus::move_loads {from to {keep {}}} {
  set moved 0
  foreach pin [$from getITerms] {
    if {[$pin isOutputSignal]} continue
    if {[$pin getInst] in $keep} continue
    $pin disconnect
    $pin connect $to
    incr moved
  }
  return $moved
}

# Places an instance with its centre at x y (um), to be legalized later
proc cistus::move_to {inst x y} {
  set dbu [cistus::dbu]
  set box [$inst getBBox]
  $inst setLocation [expr {round($x * $dbu) - [$box getDX] / 2}] [expr {round($y * $dbu) - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
}

# Mean late arrival (ns) of the clock at the given pins, over those that
# have one. With several corners loaded this is the slowest corner's.
proc cistus::mean_late_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} continue
    set sum [expr {$sum + $late}]
    incr count
  }
  if {!$count} {
    utl::error FLW 943 "no clock arrival at any of [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

# Puts delay cells in front of the first cell of a clock branch (its input
# pin head) until the mean late arrival at sinks reaches goal within
# tolerance (ns). Cells stand at x y (um), to be legalized later. The last
# cell is shrunk to a smaller delay, or taken out, when it overshoots.
proc cistus::tune_branch {head sinks goal tolerance x y prefix} {
  set block [ord::get_db_block]
  set masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
  set arrival [cistus::mean_late_arrival $sinks]
  set start $arrival
  set index 0
  while {$arrival < $goal - $tolerance && $index < 40} {
    set source [$head getNet]
    set net [cistus::new_net ${prefix}_net_$index]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $masters 0]] ${prefix}_$index]
    cistus::move_to $inst $x [expr {$y + 4.0 * ($index % 8)}]
    lassign [cistus::cell_pins $inst] input output
    $input connect $source
    $output connect $net
    $head disconnect
    $head connect $net
    set previous $arrival
    set arrival [cistus::mean_late_arrival $sinks]
    foreach smaller [lrange $masters 1 end] {
      if {$arrival <= $goal + $tolerance} break
      $inst swapMaster [[ord::get_db] findMaster $smaller]
      set arrival [cistus::mean_late_arrival $sinks]
    }
    if {$arrival > $goal + $tolerance} {
      $head disconnect
      $head connect $source
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set arrival $previous
      break
    }
    set head $input
    incr index
  }
  utl::info FLW 944 [format "%s: %d delay cells, mean late arrival %.3f ns to %.3f ns, goal %.3f ns" \
    $prefix $index $start $arrival $goal]
  return $arrival
}
