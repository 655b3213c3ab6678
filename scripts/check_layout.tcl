# Layout targets of one level that sign-off does not measure

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc figure {name value} {
  puts [format "%-40s %s" $name $value]
}

proc finish {} {
  global failures
  if {$failures} {
    puts "check_layout: $failures failures"
    exit 1
  }
  puts "check_layout: clean"
  exit 0
}

set level $::env(LAYOUT_LEVEL)
if {$level ni {cistus_slice cistus_flc}} {
  fail "LAYOUT_LEVEL is '$level', expected cistus_slice or cistus_flc"
  finish
}
if {![file exists $::env(LAYOUT_DB)]} {
  fail "$level database $::env(LAYOUT_DB) not available, so no layout item of $level is checked"
  finish
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
figure "database" $::env(LAYOUT_DB)

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Fill, decap and tap cells are no part of the design's cells
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]}]
}

# {cells area srams partitions unplaced} of a block
proc census {block} {
  global sram_master
  set cells 0
  set area 0.0
  set srams {}
  set partitions {}
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} { incr unplaced }
    if {[$master isBlock]} {
      if {[$master getName] eq $sram_master} {
        lappend srams $inst
      } else {
        lappend partitions $inst
      }
      continue
    }
    if {[physical_only $master]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set units [[$block getDb] getDbuPerMicron]
  return [list $cells [expr {$area / $units / $units}] $srams $partitions $unplaced]
}

proc west_to_east {instances} {
  set keyed {}
  foreach inst $instances {
    lappend keyed [list [[$inst getBBox] xMin] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] { lappend sorted [lindex $item 1] }
  return $sorted
}

# Instances and SRAMs
lassign [census $block] cells cell_area srams partitions unplaced
figure "cells of $level (no fill, decap or tap)" $cells
figure "SRAMs of $level" [llength $srams]
if {$unplaced} {
  fail "$unplaced instances of $level are not placed"
}
if {$level eq "cistus_slice"} {
  if {[llength $srams] != 4} { fail "[llength $srams] SRAMs in the slice, 4 planned" }
  if {[llength $partitions]} { fail "[llength $partitions] hardened blocks inside the slice" }
} else {
  if {[llength $srams] != 2} { fail "[llength $srams] SRAMs at the top, 2 planned" }
  if {[llength $partitions] != 4} { fail "[llength $partitions] slice instances at the top, 4 planned" }
}

# Utilization: standard-cell area over the core outside the macros
set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_llx core_lly core_urx core_ury
set macro_area 0.0
foreach inst [concat $srams $partitions] {
  lassign [box_of $inst] llx lly urx ury
  set width [expr {min($urx, $core_urx) - max($llx, $core_llx)}]
  set height [expr {min($ury, $core_ury) - max($lly, $core_lly)}]
  if {$width > 0 && $height > 0} {
    set macro_area [expr {$macro_area + $width * $height}]
  }
}
set free_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly) - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
figure "standard-cell area" [format "%.0f um2" $cell_area]
figure "core area outside the macros" [format "%.0f um2" $free_area]
figure "utilization" [format "%.1f %%" $utilization]
if {$level eq "cistus_slice"} {
  # The specification's 56% is an upper limit; below 50% the outline would
  # be too large for the logic.
  if {$utilization > 56.0 || $utilization < 50.0} {
    fail [format "slice utilization %.1f %%, target 56 %% (50 %% to 56 %% accepted)" $utilization]
  }
}

# Totals of the design, from the slice's own database
if {$level eq "cistus_flc"} {
  set slice_db ""
  if {[info exists ::env(LAYOUT_SLICE_DB)]} { set slice_db $::env(LAYOUT_SLICE_DB) }
  if {$slice_db eq "" || ![file exists $slice_db]} {
    fail "design totals not available: slice database '$slice_db' is missing"
  } else {
    set slice_database [odb::dbDatabase_create]
    odb::read_db $slice_database $slice_db
    set slice_block [[$slice_database getChip] getBlock]
    lassign [census $slice_block] slice_cells slice_area slice_srams slice_partitions slice_unplaced
    set partition_masters {}
    foreach inst $partitions { lappend partition_masters [[$inst getMaster] getName] }
    if {[lsort -unique $partition_masters] ne [$slice_block getName]} {
      fail "the top places [lsort -unique $partition_masters], the slice database holds [$slice_block getName]"
    }
    figure "slice database" $slice_db
    figure "cells per slice" $slice_cells
    set total_cells [expr {[llength $partitions] * $slice_cells + $cells}]
    set total_srams [expr {[llength $partitions] * [llength $slice_srams] + [llength $srams]}]
    figure "cells in all" "$total_cells ([llength $partitions] x $slice_cells + $cells)"
    figure "SRAMs in all" $total_srams
    if {$total_srams != 18} { fail "$total_srams SRAMs in the design, 18 planned" }
    if {$slice_unplaced} { fail "$slice_unplaced instances of the slice are not placed" }
  }
}

# Pins: side, gap and order
set die [$block getDieArea]
lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_llx die_lly die_urx die_ury
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side inside
  if {abs($y - $die_lly) < 1.0} { set side south }
  if {abs($y - $die_ury) < 1.0} { set side north }
  if {abs($x - $die_llx) < 1.0} { set side west }
  if {abs($x - $die_urx) < 1.0} { set side east }
  dict set pins $name [list $x $y $side [lsearch $layers [[$box getTechLayer] getName]]]
}

proc planned_side {level name} {
  regsub {\[\d+\]$} $name {} port
  if {$port in {cmp_fail cmp_mask cycle_valid cycle_count}} { return south }
  if {$level eq "cistus_slice"} { return north }
  if {[string match stream_* $port]} { return north }
  if {[string match apb_* $port] || $port in {clk pclk rst_n presetn test_mode scan_en scan_in scan_out}} { return west }
  return unplanned
}

set sides {}
dict for {name pin} $pins {
  lassign $pin x y side
  set planned [planned_side $level $name]
  dict incr sides $side
  if {$planned eq "unplanned"} {
    fail "pin $name has no side in the plan"
  } elseif {$side eq "inside"} {
    fail "pin $name lies on no edge of the die, planned $planned"
  } elseif {$side ne $planned} {
    fail "pin $name is on the $side side, planned $planned"
  }
}
figure "pins per side" $sides

# Compare pins: fail and mask of channel 0 first, then channel 1, west to east
proc channel_order {pins channels} {
  set keyed {}
  dict for {name pin} $pins {
    if {[regexp {^cmp_(fail|mask)\[(\d+)\]$} $name -> kind channel]} {
      lassign $pin x y side layer
      lappend keyed [list [format %.3f $x] $layer [expr {2 * $channel + ($kind eq "mask")}]]
    }
  }
  set order {}
  foreach item [lsort -real -index 0 [lsort -integer -index 1 $keyed]] { lappend order [lindex $item 2] }
  set expected {}
  for {set index 0} {$index < 2 * $channels} {incr index} { lappend expected $index }
  return [expr {$order eq $expected}]
}

proc within {pins pattern low high label} {
  set outside 0
  dict for {name pin} $pins {
    if {![string match $pattern $name]} continue
    set x [lindex $pin 0]
    if {$x < $low - 0.01 || $x > $high + 0.01} {
      incr outside
      if {$outside <= 5} { fail [format "pin %s at x %.2f lies outside %s (%.2f to %.2f)" $name $x $label $low $high] }
    }
  }
  if {$outside > 5} { fail "[expr {$outside - 5}] more $pattern pins outside $label" }
}

if {$level eq "cistus_slice"} {
  set ordered [channel_order $pins 8]
  figure "compare pins in channel order" [expr {$ordered ? "yes" : "no"}]
  if {!$ordered} { fail "compare pins are not in channel order west to east (fail then mask of each channel)" }
  if {[llength $srams] == 4} {
    set by_row {}
    foreach inst $srams { lappend by_row [list [lindex [box_of $inst] 1] $inst] }
    set by_row [lsort -real -index 0 $by_row]
    lassign [west_to_east [list [lindex $by_row 0 1] [lindex $by_row 1 1]]] south_west south_east
    lassign [west_to_east [list [lindex $by_row 2 1] [lindex $by_row 3 1]]] north_west north_east
    set south_gap [list [lindex [box_of $south_west] 2] [lindex [box_of $south_east] 0]]
    set north_gap [list [lindex [box_of $north_west] 2] [lindex [box_of $north_east] 0]]
    figure "south gap" [format "%.2f to %.2f um" {*}$south_gap]
    figure "north gap" [format "%.2f to %.2f um" {*}$north_gap]
    foreach pattern {cmp_* cycle_*} { within $pins $pattern {*}$south_gap "the south gap" }
    foreach pattern {cfg_* rec_* ovf_* scan_* clk rst_n} { within $pins $pattern {*}$north_gap "the north gap" }
  }
} else {
  set ordered [channel_order $pins 32]
  figure "compare pins in channel order" [expr {$ordered ? "yes" : "no"}]
  if {!$ordered} { fail "compare pins are not in channel order west to east (fail then mask of each channel)" }
  set slices [west_to_east $partitions]
  if {[llength $slices] == 4} {
    foreach slice $slices index {0 1 2 3} {
      lassign [box_of $slice] llx lly urx ury
      for {set channel [expr {8 * $index}]} {$channel < 8 * $index + 8} {incr channel} {
        within $pins "cmp_*\\\[$channel\\\]" $llx $urx "slice $index ([$slice getName])"
      }
    }
    set between [list [lindex [box_of [lindex $slices 1]] 2] [lindex [box_of [lindex $slices 2]] 0]]
    figure "between slices 1 and 2" [format "%.2f to %.2f um" {*}$between]
    within $pins cycle_* {*}$between "the channel between slices 1 and 2"
  } else {
    fail "compare and cycle pins against the slices not available: [llength $slices] slices placed"
  }
  if {[llength $srams] == 2} {
    lassign [west_to_east $srams] west east
    set gap [list [lindex [box_of $west] 2] [lindex [box_of $east] 0]]
    figure "packet buffer gap" [format "%.2f to %.2f um" {*}$gap]
    within $pins stream_* {*}$gap "the gap between the packet buffer SRAMs"
  }

  # Channels between the slices
  if {[llength $slices] == 4} {
    set widths {}
    for {set index 0} {$index < 3} {incr index} {
      set west [lindex $slices $index]
      set east [lindex $slices [expr {$index + 1}]]
      set width [expr {[lindex [box_of $east] 0] - [lindex [box_of $west] 2]}]
      lappend widths [format %.2f $width]
      if {$width > 30.0} {
        fail [format "channel between %s and %s is %.2f um, at most 30 um" [$west getName] [$east getName] $width]
      } elseif {$width < 0.0} {
        fail [format "%s and %s overlap by %.2f um" [$west getName] [$east getName] [expr {-$width}]]
      }
      if {abs([lindex [box_of $east] 1] - [lindex [box_of $west] 1]) > 0.01} {
        fail "[$west getName] and [$east getName] are not in one row"
      }
    }
    figure "channels between slices (um)" $widths
    foreach width $widths {
      if {abs($width - 20.0) > 0.5} { puts "note: a channel of $width um differs from the planned 20 um" }
    }
  } else {
    fail "channel widths not available: [llength $slices] slices placed"
  }
}

# TopMetal2 shapes: special wires and their vias, pins and macros. Signal wires
# are left out, because every level routes its signals below TopMetal2.
set topmetal2 [[[ord::get_db] getTech] findLayer TopMetal2]
set rectangles {}
set owners {}
proc add_box {box owner} {
  global rectangles owners topmetal2
  if {[$box getTechLayer] eq $topmetal2} {
    lappend rectangles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend owners $owner
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $topmetal2} {
            lappend rectangles [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
            lappend owners [$net getName]
          }
        }
      } else {
        add_box $box [$net getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { add_box $box [[$bterm getNet] getName] }
  }
}

# TopMetal2 pins and obstructions of the macros, turned into place
foreach inst [concat $srams $partitions] {
  set master [$inst getMaster]
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] { lappend shapes {*}[$mpin getGeometry] }
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set origin [$inst getBBox]
  set orient [$inst getOrient]
  foreach shape $shapes {
    if {[$shape getTechLayer] ne $topmetal2} continue
    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] llx lly urx ury
    switch $orient {
      R0 { }
      MX { lassign [list [expr {$height - $ury}] [expr {$height - $lly}]] lly ury }
      MY { lassign [list [expr {$width - $urx}] [expr {$width - $llx}]] llx urx }
      R180 {
        lassign [list [expr {$width - $urx}] [expr {$width - $llx}]] llx urx
        lassign [list [expr {$height - $ury}] [expr {$height - $lly}]] lly ury
      }
      default {
        fail "TopMetal2 shapes of [$inst getName] not available at orientation $orient"
        continue
      }
    }
    lappend rectangles [list [expr {[$origin xMin] + $llx}] [expr {[$origin yMin] + $lly}] [expr {[$origin xMin] + $urx}] [expr {[$origin yMin] + $ury}]]
    lappend owners "[$inst getName] (macro)"
  }
}
set scratch $::env(LAYOUT_SCRATCH)
file mkdir $scratch
set shapes_file [file join $scratch topmetal2_$level.txt]
set out [open $shapes_file w]
puts $out "dbu $dbu"
foreach rectangle $rectangles { puts $out $rectangle }
close $out
figure "TopMetal2 rectangles" [llength $rectangles]

if {[catch {exec $::env(PYTHON_EXE) [file join [file dirname [info script]] check_topmetal2.py] $shapes_file} output]} {
  fail "TopMetal2 spacing check did not run: $output"
} else {
  set parsed {}
  foreach line [split $output "\n"] {
    if {[regexp {^FIGURE (\w+) (\S+)$} $line -> key value]} {
      dict set parsed $key $value
    } elseif {[regexp {^VIOLATION (.*)$} $line -> text]} {
      fail "TopMetal2 lines $text, 5 um needed (TM2.bR)"
    } elseif {$line ne ""} {
      fail "TopMetal2 spacing check printed an unparsed line: $line"
    }
  }
  if {![dict exists $parsed violations] || ![dict exists $parsed closest_um]} {
    fail "TopMetal2 spacing check gave no result"
  } else {
    figure "TopMetal2 shapes after merging" [dict get $parsed shapes]
    figure "TopMetal2 shapes wider than 5 um" [dict get $parsed wide_shapes]
    figure "closest TopMetal2 line to a wide one" [expr {[dict get $parsed closest_um] eq "none" ? "none within 20 um over 50 um" : "[dict get $parsed closest_um] um"}]
    figure "TopMetal2 spacing violations" [dict get $parsed violations]
  }
}

# Supply taps and IR sources of the top
# Each IR source of sign-off must lie on a tap of its own rail, a TopMetal2
# shape that runs from the die's north or south edge to the rail's strap and
# that no TopMetal2 shape of another net touches. Each rail has three taps
# on each of the two edges, and each tap is fed.
if {$level eq "cistus_flc"} {
  source [file join [file dirname [info script]] .. flow lib supply_taps.tcl]
  set toml [expr {[info exists ::env(LAYOUT_TOML)] ? $::env(LAYOUT_TOML) : "signoff/cistus_flc.toml"}]
  set reader {import sys, tomllib
sources = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]
for rail, points in sources.items():
    for layer, x, y in points:
        print(rail, layer, x, y)}
  if {[catch {exec $::env(PYTHON_EXE) -c $reader $toml} output]} {
    fail "IR sources not read from $toml: $output"
    set output ""
  }
  set fed {}
  set sources 0
  foreach line [split $output "\n"] {
    if {![regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> rail layer x y] || ![string is double $x] || ![string is double $y]} {
      fail "IR source line not parsed: '$line'"
      continue
    }
    incr sources
    set where [format "%s at (%.2f, %.2f) on %s" $rail $x $y $layer]
    set net [$block findNet $rail]
    if {$net eq "NULL" || $layer ne "TopMetal2"} {
      fail "IR source $where is not on a TopMetal2 supply net of the top"
      continue
    }
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set found ""
    foreach tap [cistus::edge_taps $net $topmetal2] {
      lassign $tap edge x0 y0 x1 y1
      if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        set found $tap
        break
      }
    }
    if {$found eq ""} {
      fail "IR source $where lies on no $rail shape that reaches the die edge on TopMetal2"
      continue
    }
    lassign $found edge x0 y0 x1 y1
    dict lappend fed $rail "$edge $x0"
    foreach rectangle $rectangles owner $owners {
      lassign $rectangle llx lly urx ury
      if {$owner eq $rail || $urx < $x0 || $llx > $x1 || $ury < $y0 || $lly > $y1} { continue }
      fail [format "IR source %s: %s on TopMetal2 at %.2f %.2f to %.2f %.2f touches its tap, which runs from the %s edge to its strap" \
        $where $owner [um $llx] [um $lly] [um $urx] [um $ury] $edge]
    }
  }
  figure "IR sources" $sources
  foreach rail {VDD VSS} {
    set taps [cistus::edge_taps [$block findNet $rail] $topmetal2]
    figure "$rail taps" [join [lmap tap $taps {format "%s %.2f-%.2f" [lindex $tap 0] [um [lindex $tap 1]] [um [lindex $tap 3]]}] ", "]
    foreach edge {south north} {
      set count [llength [lsearch -all -index 0 $taps $edge]]
      if {$count != 3} { fail "$rail has $count taps on the $edge edge, three planned" }
    }
    foreach tap $taps {
      if {![dict exists $fed $rail] || "[lindex $tap 0] [lindex $tap 1]" ni [dict get $fed $rail]} {
        fail [format "%s tap on the %s edge at x %.2f um has no IR source" $rail [lindex $tap 0] [um [lindex $tap 1]]]
      }
    }
  }
}

finish
