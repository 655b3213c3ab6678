# Macros and pins of the top level, after the core is made

source $::env(CISTUS_ROOT)/flow/lib/floorplan.tcl

lassign [cistus::core_box] core_llx core_lly core_urx core_ury
lassign [cistus::die_box] die_llx die_lly die_urx die_ury
set site_width 0.48
set row_height 3.78

# Slices
# Four slices at R0 in one row above the south strip, in channel order from
# west to east, so that slice s serves channels 8s to 8s+7.
set slices [cistus::instances_of cistus_slice]
if {[llength $slices] != 4} {
  utl::error FLW 920 "the top needs 4 slices, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [cistus::um [$slice_master getWidth]]
set slice_height [cistus::um [$slice_master getHeight]]
set slice_pitch [expr {$site_width * round(($slice_width + $::env(TOP_SLICE_GAP)) / $site_width)}]
set row_width [expr {3 * $slice_pitch + $slice_width}]
set slice_llx [expr {$site_width * round(($core_llx + $core_urx - $row_width) / 2.0 / $site_width)}]
set slice_lly [expr {$row_height * round(($core_lly + $::env(TOP_SOUTH_STRIP)) / $row_height)}]
if {$slice_llx < $core_llx || $slice_lly + $slice_height > $core_ury} {
  utl::error FLW 921 "four slices of [format {%.2f x %.2f} $slice_width $slice_height] um do not fit in the core"
}
set index 0
foreach slice $slices {
  cistus::place_macro $slice [expr {$slice_llx + $index * $slice_pitch}] $slice_lly R0
  incr index
}

# Packet buffer SRAMs
# Against the north edge of the core, TOP_SRAM_GAP apart and centred on it,
# at R0 so that their pins face the packetizer below. The low word is the
# western one. The gap between them holds the merge fence (below).
set srams [cistus::instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set sram_low [lsearch -all -inline -glob [lmap sram $srams {$sram getName}] *sram_low*]
set sram_high [lsearch -all -inline -glob [lmap sram $srams {$sram getName}] *sram_high*]
if {[llength $srams] != 2 || [llength $sram_low] != 1 || [llength $sram_high] != 1} {
  utl::error FLW 922 "the packet buffer needs one low and one high SRAM, found [llength $srams] SRAMs"
}
set block [ord::get_db_block]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [cistus::um [$sram_master getWidth]]
set sram_height [cistus::um [$sram_master getHeight]]
set centre [expr {($core_llx + $core_urx) / 2.0}]
set low_llx [expr {$site_width * round(($centre - $::env(TOP_SRAM_GAP) / 2.0 - $sram_width) / $site_width)}]
set high_llx [expr {$site_width * round(($low_llx + $sram_width + $::env(TOP_SRAM_GAP)) / $site_width)}]

# The top's TopMetal1 straps continue the slices' supply pins across the
# north band (flow/cistus_flc/pdn.tcl). A strap across an SRAM's edge takes
# both the SRAM grid's Metal5 stripes and the via stacks of the rows that
# start 6 um from the SRAM, and sign-off found a clipped TopVia1 and a Metal5
# notch there (build 059: SRAM edge at x 4,043.15, strap from 4,041.28). So
# each SRAM moves by less than a strap period, on the site grid, until no
# strap crosses either of its edges from 1 um inside to 8 um outside.
set pins {}
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getName] ni {VDD VSS}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]} {
        lappend pins [list [cistus::um [$box xMin]] [cistus::um [$box xMax]]]
      }
    }
  }
}
set pins [lsort -real -index 0 $pins]
set strap_low [expr {$slice_llx + [lindex $pins 0 0]}]
set strap_width [expr {[lindex $pins 0 1] - [lindex $pins 0 0]}]
set strap_period [expr {[lindex $pins 1 0] - [lindex $pins 0 0]}]
proc cistus::strap_crosses {low high strap_low strap_width strap_period} {
  set first [expr {int(floor(($low - $strap_low - $strap_width) / $strap_period))}]
  for {set index $first} {$strap_low + $index * $strap_period <= $high} {incr index} {
    set start [expr {$strap_low + $index * $strap_period}]
    if {$start + $strap_width >= $low && $start <= $high} {
      return 1
    }
  }
  return 0
}
set placed_llx {}
foreach llx [list $low_llx $high_llx] {
  set found ""
  for {set step 0} {$step * $site_width <= $strap_period && $found eq ""} {incr step} {
    foreach shift [list [expr {$step * $site_width}] [expr {-$step * $site_width}]] {
      set x [expr {$llx + $shift}]
      if {![cistus::strap_crosses [expr {$x - 8.0}] [expr {$x + 1.0}] $strap_low $strap_width $strap_period]
          && ![cistus::strap_crosses [expr {$x + $sram_width - 1.0}] [expr {$x + $sram_width + 8.0}] $strap_low $strap_width $strap_period]} {
        set found $x
        break
      }
    }
  }
  if {$found eq ""} {
    utl::error FLW 929 "no place within a strap period of x [format %.2f $llx] keeps the straps off the SRAM's edges"
  }
  utl::info FLW 934 [format "buffer SRAM at x %.2f (moved %.2f um off the straps)" $found [expr {$found - $llx}]]
  lappend placed_llx $found
}
lassign $placed_llx low_llx high_llx
set sram_lly [expr {$core_ury - $sram_height}]
if {$sram_lly < $slice_lly + $slice_height + 12.0} {
  utl::error FLW 924 "the buffer SRAMs at y [format %.2f $sram_lly] leave no band of rows above the slices"
}
cistus::place_macro [$block findInst $sram_low] $low_llx $sram_lly R0
cistus::place_macro [$block findInst $sram_high] $high_llx $sram_lly R0

# Compare inputs
# Each pin stands on the south edge straight below the slice pin that it
# feeds, on the same layer, so the wire crosses the south strip upright.
set index 0
foreach slice $slices {
  foreach name {cmp_fail cmp_mask} {
    for {set bit 0} {$bit < 8} {incr bit} {
      set iterm [$slice findITerm "$name\[$bit\]"]
      set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
      set x [cistus::um [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]]
      place_pin -pin_name "$name\[[expr {8 * $index + $bit}]\]" -layer [[$shape getTechLayer] getName] \
        -location [list $x $die_lly] -pin_size {0.2 0.8} -force_to_die_boundary
    }
  }
  incr index
}

# Cycle inputs
# South edge, in the channel between slices 1 and 2. Repeaters in the south
# strip carry them east and west to every slice.
lassign [cistus::inst_box [lindex $slices 1]] - - channel_low -
lassign [cistus::inst_box [lindex $slices 2]] channel_high - - -
cistus::place_pin_row [concat cycle_valid [cistus::bits cycle_count]] south $channel_low $channel_high {Metal2 Metal4}

# Stream
# North edge, in the gap between the buffer SRAMs
set stream [concat stream_valid stream_ready [cistus::bits stream_data]]
cistus::place_pin_row $stream north [expr {$low_llx + $sram_width}] $high_llx {Metal2 Metal4}

# Clocks, resets, test and APB
# West edge, beside the APB interface in the north band, clocks and resets
# first and nearest the slices. Pins take every fourth Metal3 track.
set west [concat clk rst_n pclk presetn test_mode scan_en apb_sel apb_enable apb_write \
  [cistus::bits apb_addr] [cistus::bits apb_wdata] [cistus::bits apb_rdata] apb_ready apb_slverr \
  [cistus::bits scan_in] [cistus::bits scan_out]]
set west_pitch [expr {4 * 0.42}]
set band_centre [expr {($slice_lly + $slice_height + $core_ury) / 2.0}]
set west_low [expr {0.42 * round(($band_centre - $west_pitch * ([llength $west] - 1) / 2.0) / 0.42)}]
set index 0
foreach port $west {
  place_pin -pin_name $port -layer Metal3 -location [list $die_llx [expr {$west_low + $index * $west_pitch}]] \
    -pin_size {0.2 0.8} -force_to_die_boundary
  incr index
}

# Every port has its place
set loose {}
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {FIRM FIXED LOCKED PLACED}} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose]} {
  utl::error FLW 923 "ports without a place: $loose"
}

# Scan flops
# Every flop but those of the two reset synchronizers becomes its scan twin
# here, ahead of the grid. The reset synchronizers stay plain flops, because
# test_mode bypasses them and no chain may hold them.
source $::env(CISTUS_ROOT)/flow/lib/scan.tcl
cistus::scan_swap scan_en
set plain_flop [[ord::get_db] findMaster sg13g2_dfrbpq_1]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match {u_*_reset_sync.stages*} $name] || [$inst findITerm SCD] eq "NULL"} continue
  set connections {}
  foreach name_pin {D CLK RESET_B Q} {
    lappend connections $name_pin [[$inst findITerm $name_pin] getNet]
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $plain_flop $name]
  foreach {name_pin net} $connections {
    if {$net ne "NULL"} {
      [$flop findITerm $name_pin] connect $net
    }
  }
  utl::info FLW 925 "$name kept out of scan"
}

# Merge fence
# The slice queues, the top merge and the logic between them form one loop
# of about 3.2 ns, which misses the cycle once the placer spreads the queues
# towards their slices. An exclusive fence at the centre of the north band
# keeps them together, so that only the registered rec_* and rec_ready wires
# cross the die. The fence takes the queue and merge cells by name and the
# unnamed logic of their input cones, and is split into strips with free
# channels between them, where the tree and repair buffers that join no
# group can be legalized.
proc cistus::is_register {master} {
  return [regexp {^sg13g2_(s?dfr|dll|s?lgcp|sdf)} [$master getName]]
}

set members [dict create]
set frontier {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[string match {g_queue*} [$inst getName]] || [string match {u_top_merge*} [$inst getName]]} {
    dict set members $inst 1
    lappend frontier $inst
  }
}
set named [dict size $members]
for {set level 0} {$level < 16 && [llength $frontier]} {incr level} {
  set next {}
  foreach inst $frontier {
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] || [$pin getSigType] ne "SIGNAL"} continue
      if {[[$pin getMTerm] getName] in {SCD SCE CLK GATE RESET_B}} continue
      set net [$pin getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master isBlock] || [cistus::is_register $master] || [string match *tie* [$master getName]]} continue
        if {[dict exists $members $source]} continue
        dict set members $source 1
        lappend next $source
      }
    }
  }
  set frontier $next
}
set fenced_area 0.0
dict for {inst -} $members {
  set master [$inst getMaster]
  set fenced_area [expr {$fenced_area + [cistus::um [$master getWidth]] * [cistus::um [$master getHeight]]}]
}

# Strips of fence_strip um with fence_channel um between them, across the
# gap between the buffer SRAMs, fence_margin um clear of their halos, and
# from the slices up to TOP_STREAM_STRIP um under the north edge of the
# core. In the band under the SRAMs (run 058), 90 um high, the fence ran
# 1.7 mm along the die, and the merge loop's wires across it (up to 162 fF
# on one net) left its clock gate enables 0.85 ns short. Between the SRAMs
# the band has its full height, and the loop spans about 0.7 mm.
set fence_strip 96.0
set fence_channel 19.2
set fence_margin 12.0
set fence_density_limit 0.75
set band_low [expr {$core_lly + $row_height * ceil(($slice_lly + $slice_height + 6.0 - $core_lly) / $row_height)}]
set band_high [expr {$core_lly + $row_height * floor(($core_ury - $::env(TOP_STREAM_STRIP) - $core_lly) / $row_height)}]
set gap_low [expr {$low_llx + $sram_width + 6.0 + $fence_margin}]
set gap_high [expr {$high_llx - 6.0 - $fence_margin}]
set strip_count [expr {int(floor(($gap_high - $gap_low + $fence_channel) / ($fence_strip + $fence_channel)))}]
set fence_density [expr {$fenced_area / ($strip_count * $fence_strip * ($band_high - $band_low))}]
if {$strip_count < 1 || $fence_density > $fence_density_limit} {
  utl::error FLW 928 "merge fence: [format %.0f $fenced_area] um2 of cells in $strip_count strips between the\
    SRAMs is a density of [format %.2f $fence_density], above $fence_density_limit: widen TOP_SRAM_GAP"
}
set fence_width [expr {$strip_count * $fence_strip + ($strip_count - 1) * $fence_channel}]
set fence_low [expr {$site_width * round(($centre - $fence_width / 2.0) / $site_width)}]
set dbu [cistus::dbu]
set region [odb::dbRegion_create $block merge_fence]
$region setRegionType EXCLUSIVE
for {set strip 0} {$strip < $strip_count} {incr strip} {
  set low [expr {$fence_low + $strip * ($fence_strip + $fence_channel)}]
  odb::dbBox_create $region [expr {round($low * $dbu)}] [expr {round($band_low * $dbu)}] \
    [expr {round(($low + $fence_strip) * $dbu)}] [expr {round($band_high * $dbu)}]
}
set group [odb::dbGroup_create $region merge_fence]
dict for {inst -} $members {
  $group addInst $inst
}
utl::info FLW 926 "merge fence: $named named and [expr {[dict size $members] - $named}] cone cells,\
  [format %.0f $fenced_area] um2 in $strip_count strips from x [format %.2f $fence_low] to\
  [format %.2f [expr {$fence_low + $fence_width}]], y [format %.2f $band_low] to [format %.2f $band_high],\
  density [format %.2f $fence_density]"
