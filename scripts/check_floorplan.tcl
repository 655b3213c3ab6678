# Holds the placed slice and its flow settings to the floorplan and scan targets.
#   CHECK_ODB     placed database
#   CHECK_CONFIG  the slice's ORFS configuration
# Prints each figure and each failure, and exits 1 on any failure.

source [file join [file dirname [info script]] .. flow lib floorplan.tcl]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc figure {name value} {
  puts [format "%-34s %s" $name $value]
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist

# Flow settings
set names {MIN_ROUTING_LAYER MAX_ROUTING_LAYER SLICE_UTILIZATION CORE_AREA}
set query "cistus-print: ; \$(foreach v,$names,\$(info \$(v)=\$(\$(v))))"
set settings {}
foreach line [split [exec make -s --no-print-directory -f $::env(CHECK_CONFIG) -f - cistus-print << $query] "\n"] {
  if {[regexp {^(\w+)=(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
foreach name $names {
  if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
    fail "setting $name is missing from $::env(CHECK_CONFIG)"
    dict set settings $name ""
  }
}

# Routing layers: signals on Metal1 to Metal5 only
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
figure "routing layers" "[dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {[dict get $settings $name] ni $allowed} {
    fail "$name is [dict get $settings $name], outside Metal1 to Metal5"
  }
}

# Macros: four SRAMs at the corners, pins facing the band
lassign [cistus::core_box] core_llx core_lly core_urx core_ury
set srams [cistus::instances_of $sram_master]
figure "core" [format "%.2f x %.2f um" [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}]]
if {abs(($core_urx - $core_llx) - 1446.0) > 2.0} {
  fail "core width [format %.2f [expr {$core_urx - $core_llx}]] um, planned about 1446"
}
if {[dict get $settings CORE_AREA] ne ""} {
  lassign [dict get $settings CORE_AREA] llx lly urx ury
  if {abs($urx - $core_urx) > 0.5 || abs($ury - $core_ury) > 0.5} {
    fail "core of the database differs from CORE_AREA ([dict get $settings CORE_AREA])"
  }
}
if {[llength $srams] != 4} {
  fail "[llength $srams] SRAMs, expected 4"
} else {
  set corners [list \
    [list $core_llx $core_lly left bottom MX] \
    [list $core_urx $core_lly right bottom MX] \
    [list $core_llx $core_ury left top R0] \
    [list $core_urx $core_ury right top R0]]
  foreach sram $srams corner $corners pair {0 1 2 3} {
    lassign $corner x y side_x side_y orient
    lassign [cistus::inst_box $sram] llx lly urx ury
    set edge_x [expr {$side_x eq "left" ? $llx : $urx}]
    set edge_y [expr {$side_y eq "bottom" ? $lly : $ury}]
    figure "SRAM pair $pair" [format "%s at %.2f %.2f %s" [$sram getName] $llx $lly [$sram getOrient]]
    if {abs($edge_x - $x) > 0.01 || abs($edge_y - $y) > 0.01} {
      fail "SRAM of pair $pair is not at the $side_y $side_x corner of the core"
    }
    if {[$sram getOrient] ne $orient} {
      fail "SRAM of pair $pair is [$sram getOrient], expected $orient"
    }
  }
  foreach {west east} [list [lindex $srams 0] [lindex $srams 1] [lindex $srams 2] [lindex $srams 3]] row {south north} {
    set gap [expr {[lindex [cistus::inst_box $east] 0] - [lindex [cistus::inst_box $west] 2]}]
    figure "$row gap" [format "%.2f um" $gap]
    if {$gap < 39.5 || $gap > 45.0} {
      fail "$row gap is [format %.2f $gap] um, planned 40"
    }
  }
}

# Utilization: standard-cell area over the core outside the SRAMs
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[cistus::um [$master getWidth]] * [cistus::um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match *decap* [$master getName]] && ![string match *fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly) - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
figure "standard-cell area" [format "%.0f um2" $cell_area]
figure "core area outside the SRAMs" [format "%.0f um2" $free_area]
figure "utilization" [format "%.1f %%" $utilization]
if {[dict get $settings SLICE_UTILIZATION] ne ""} {
  set target [expr {100.0 * [dict get $settings SLICE_UTILIZATION]}]
  if {abs($target - 56.0) > 0.01} {
    fail "SLICE_UTILIZATION sizes the core for $target %, the specification's figure is 56 %"
  }
  # The tree and repair add 15 to 20 % of area after placement.
  if {$utilization > 57.0 || $utilization < 44.0} {
    fail [format "utilization %.1f %% leaves no room for 56 %% after the tree and repair" $utilization]
  }
}

# Keep-outs: no cell and no row within the halo of an SRAM
set halo 6.0
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [cistus::inst_box $inst] llx lly urx ury
  foreach sram $srams {
    lassign [cistus::inst_box $sram] sllx slly surx sury
    if {$llx < $surx + $halo - 0.01 && $urx > $sllx - $halo + 0.01 && $lly < $sury + $halo - 0.01 && $ury > $slly - $halo + 0.01} {
      incr intruders
      if {$intruders <= 5} { fail "[$inst getName] lies within $halo um of [$sram getName]" }
    }
  }
}
figure "cells inside SRAM keep-outs" $intruders
set gap_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [list [cistus::um [$box xMin]] [cistus::um [$box yMin]] [cistus::um [$box xMax]] [cistus::um [$box yMax]]] llx lly urx ury
  foreach sram $srams {
    lassign [cistus::inst_box $sram] sllx slly surx sury
    if {$llx < $surx + $halo - 0.01 && $urx > $sllx - $halo + 0.01 && $lly < $sury + $halo - 0.01 && $ury > $slly - $halo + 0.01} {
      incr gap_rows
    }
  }
}
figure "rows inside SRAM keep-outs" $gap_rows
if {$gap_rows} { fail "$gap_rows rows reach into an SRAM keep-out" }

# Pins: sides, gaps and order
lassign [cistus::die_box] die_llx die_lly die_urx die_ury
set sram_width [cistus::um [[[ord::get_db] findMaster $sram_master] getWidth]]
set gap_low [expr {$core_llx + $sram_width}]
set gap_high [expr {$core_urx - $sram_width}]
set south_ports {cmp_fail cmp_mask cycle_valid cycle_count}
set pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [cistus::um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [cistus::um [expr {([$box yMin] + [$box yMax]) / 2}]]
  regsub {\[\d+\]$} $name {} port
  set side [expr {$port in $south_ports ? "south" : "north"}]
  set edge_y [expr {$side eq "south" ? $die_lly : $die_ury}]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || abs($y - $edge_y) > 1.0} {
    fail "pin $name is not on the $side edge"
  } elseif {$x < $gap_low || $x > $gap_high} {
    fail [format "pin %s at x %.2f is outside the %s gap (%.2f to %.2f)" $name $x $side $gap_low $gap_high]
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  dict lappend pins $side [list $x [lsearch $allowed $layer] $name]
}
foreach side {south north} {
  figure "$side pins" [llength [dict get $pins $side]]
}
set order {}
foreach item [lsort -real -index 0 [lsort -integer -index 1 [dict get $pins south]]] {
  set name [lindex $item 2]
  if {[regexp {^cmp_(fail|mask)\[(\d+)\]$} $name -> kind channel]} {
    lappend order [expr {2 * $channel + ($kind eq "mask")}]
  }
}
set expected {}
for {set index 0} {$index < [llength $order]} {incr index} { lappend expected $index }
if {$order ne $expected} {
  fail "compare pins are not interleaved in channel order west to east: $order"
}

# Clock gates beside the registers that they clock
set gate_count 0
set gate_sum 0.0
set gate_worst 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$pin isInputSignal]} continue
    lassign [cistus::center [$pin getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} continue
  lassign [cistus::center $inst] x y
  set distance [cistus::um [expr {abs($x - $sum_x / $count) + abs($y - $sum_y / $count)}]]
  set gate_sum [expr {$gate_sum + $distance}]
  incr gate_count
  if {$distance > $gate_worst} {
    set gate_worst $distance
    set gate_name [$inst getName]
  }
}
if {$gate_count} {
  figure "clock gate to register centroid" [format "mean %.1f um, worst %.1f um" [expr {$gate_sum / $gate_count}] $gate_worst]
  if {$gate_worst > 50.0} {
    fail [format "clock gate %s lies %.1f um from its registers' centroid" $gate_name $gate_worst]
  }
}

# Scan: four chains from scan_in to scan_out, of balanced length
proc scan_loads {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[[$pin getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
      set out [$inst findITerm X]
      if {[$out getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$out getNet]]
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      set out [$inst findITerm X]
      if {[$out getNet] ne "NULL" && [reaches_port [$out getNet] $port]} { return 1 }
    }
  }
  return 0
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { lappend scan_flops $inst }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} { incr plain_flops }
}
figure "scan flops" [llength $scan_flops]
if {$plain_flops} { fail "$plain_flops flops without scan" }

set lengths {}
set visited [dict create]
for {set chain 0} {$chain < 4} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    lappend lengths 0
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] != 1} break
    set flop [lindex $next 0]
    if {[dict exists $visited [$flop getName]]} {
      fail "scan chain $chain passes [$flop getName] twice"
      break
    }
    dict set visited [$flop getName] $chain
    incr length
    set last $flop
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} { set net [[$flop findITerm Q_N] getNet] }
    if {$net eq "NULL"} break
  }
  lappend lengths $length
  if {$last eq "" || $net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
    fail "scan chain $chain does not reach scan_out\[$chain\] (stopped after $length flops)"
  } elseif {[string match *first_stage* [$last getName]]} {
    fail "scan chain $chain ends on the synchronizer stage [$last getName]"
  }
}
figure "scan chain lengths" $lengths
set stitched [tcl::mathop::+ {*}$lengths]
if {$stitched != [llength $scan_flops]} {
  fail "[expr {[llength $scan_flops] - $stitched}] scan flops are on no chain"
}
if {[llength $lengths] == 4 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "scan chains are unbalanced: $lengths"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: clean"
