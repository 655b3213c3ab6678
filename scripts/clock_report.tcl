# Clock insertion, skew and clock-pin slew of one level after the clock tree

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc figure {name value} {
  puts [format "%-44s %s" $name $value]
}

proc finish {} {
  global failures
  if {$failures} {
    puts "clock_report: $failures failures"
    exit 1
  }
  puts "clock_report: clean"
  exit 0
}

proc names {objects} {
  set found {}
  foreach object $objects { lappend found [get_name $object] }
  return $found
}

proc ns {value} {
  return [format "%.3f ns" $value]
}

set level $::env(CLOCK_LEVEL)
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set slew_only [expr {[info exists ::env(CLOCK_SLEW_ONLY)] && $::env(CLOCK_SLEW_ONLY) eq "1"}]
set targets [expr {$corner eq "slow" && $mode eq "func" && !$slew_only}]
figure "corner and mode" "$corner, $mode"
if {$level ni {cistus_slice cistus_flc}} {
  fail "CLOCK_LEVEL is '$level', expected cistus_slice or cistus_flc"
  finish
}
foreach name {CLOCK_DB CLOCK_SDC} {
  if {![file exists $::env($name)]} {
    fail "$name $::env($name) not available"
    finish
  }
}
foreach lib $::env(CLOCK_LIBS) {
  if {![file exists $lib]} {
    fail "Liberty $lib not available"
    finish
  }
}

# Design and parasitics
read_db $::env(CLOCK_DB)
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne ""} {
  if {![file exists $spef]} {
    fail "SPEF $spef not available"
    finish
  }
  read_spef $spef
  figure "parasitics" "extracted, $spef"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  figure "parasitics" "estimated from placement (no SPEF given)"
}

# Constraints, with every clock-path transition limit recorded on its way in
set clock_path_limits {}
rename ::set_max_transition ::clock_report_max_transition
proc ::set_max_transition {args} {
  global clock_path_limits
  if {"-clock_path" in $args} {
    set objects [lindex $args end]
    set value [lindex $args end-1]
    lappend clock_path_limits [list $value [names $objects]]
  }
  uplevel 1 [list ::clock_report_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

if {[llength [get_clocks -quiet clk]] == 0} {
  fail "the SDC defines no clock clk"
  finish
}

# Latency of one clock pin, midway between early and late, so that the
# derates of the SDC cancel as they do for the port budgets.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc master_of {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}

set block_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend block_masters [$master getName] }
  }
}

# Registers of clk, SRAM clock pins and partition clock pins
proc on_main_clock {pin} {
  return [expr {[lsearch -exact [names [get_property $pin clocks]] clk] >= 0}]
}

set register_times {}
set sram_pins {}
set partition_pins {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![on_main_clock $pin]} continue
  set master [master_of $pin]
  if {[string match RM_IHPSG13_* $master]} {
    lappend sram_pins [list [get_full_name $pin] [latency $pin]]
    continue
  }
  if {$master in $block_masters} continue
  set time [latency $pin]
  if {$time eq ""} {
    incr unclocked
    continue
  }
  lappend register_times $time
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $block_masters || [string match RM_IHPSG13_* $master]} continue
  set pin [get_pins -quiet "[$inst getName]/clk"]
  if {[llength $pin] == 0} {
    fail "[$inst getName] ($master) has no pin clk"
    continue
  }
  lappend partition_pins [list [$inst getName] [get_full_name $pin] [latency $pin]]
}

if {$unclocked} {
  fail "$unclocked registers of clk have no clock arrival"
}
if {![llength $register_times]} {
  fail "no register of clk found"
  finish
}

set count [llength $register_times]
set mean [expr {[tcl::mathop::+ {*}$register_times] / $count}]
set earliest [tcl::mathfunc::min {*}$register_times]
set latest [tcl::mathfunc::max {*}$register_times]
set skew [expr {$latest - $earliest}]
figure "registers of clk (scan flops included)" $count
figure "insertion to registers, mean" [ns $mean]
figure "insertion to registers, earliest" [ns $earliest]
figure "insertion to registers, latest" [ns $latest]
figure "skew among the level's registers" [ns $skew]

# SRAM clock pins, outside the mean and the skew
foreach item [lsort -index 0 $sram_pins] {
  lassign $item name time
  if {$time eq ""} {
    fail "SRAM clock pin $name has no clock arrival"
    continue
  }
  figure "SRAM $name" [format "%s, %+.3f ns from the mean" [ns $time] [expr {$time - $mean}]]
}

# Targets, which the specification sets at the slow corner in operation
if {!$targets} {
  puts "note: insertion and skew are judged in the slow func report only, so here only the clock-pin slew is"
} elseif {$level eq "cistus_slice"} {
  if {abs($mean - 2.7) > 0.1} {
    fail [format "slice insertion mean %.3f ns, target 2.7 ns within 0.1 ns" $mean]
  }
  if {$skew > 0.6} {
    fail [format "slice skew %.3f ns, at most 0.6 ns" $skew]
  } elseif {$skew > 0.4} {
    puts [format "note: slice skew %.3f ns is within 0.6 ns but above the 0.4 ns that the tree aims at" $skew]
  }

  # Figures that the top uses for the flat skew
  if {[info exists ::env(CLOCK_FIGURES)] && $::env(CLOCK_FIGURES) ne ""} {
    set out [open $::env(CLOCK_FIGURES) w]
    puts $out "database $::env(CLOCK_DB)"
    puts $out "registers $count"
    puts $out [format "mean_ns %.4f" $mean]
    puts $out [format "earliest_ns %.4f" $earliest]
    puts $out [format "latest_ns %.4f" $latest]
    close $out
  }
} else {
  if {abs($mean - 5.1) > 0.1} {
    fail [format "top insertion mean %.3f ns, target 5.1 ns within 0.1 ns" $mean]
  }

  # Slice clock pins
  set slice_times {}
  if {[llength $partition_pins] != 4} {
    fail "slice clk pins not available ([llength $partition_pins] found, 4 expected)"
  } else {
    foreach item [lsort -index 0 $partition_pins] {
      lassign $item instance name time
      if {$time eq ""} {
        fail "slice clock pin $name has no clock arrival"
        continue
      }
      figure "slice clock pin $name" [ns $time]
      dict set slice_times $instance $time
    }
  }
  if {[dict size $slice_times] == 4} {
    set values [dict values $slice_times]
    set pin_mean [expr {[tcl::mathop::+ {*}$values] / 4.0}]
    set pin_spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    figure "slice clock pins, mean" [ns $pin_mean]
    figure "slice clock pins, spread" [ns $pin_spread]
    if {abs($pin_mean - 2.4) > 0.1} {
      fail [format "slice clock pins at %.3f ns, target 2.4 ns within 0.1 ns" $pin_mean]
    }
    if {$pin_spread > 0.05} {
      fail [format "slice clock pins spread over %.3f ns, at most 0.05 ns" $pin_spread]
    }
  }

  # Flat skew, with each slice's registers at its pin plus the slice's own insertion
  set slice_figures [expr {[info exists ::env(CLOCK_FIGURES)] ? $::env(CLOCK_FIGURES) : ""}]
  if {$slice_figures eq "" || ![file exists $slice_figures]} {
    fail "flat skew not available: the slice's clock report figures ($slice_figures) are missing"
  } elseif {[dict size $slice_times] == 4} {
    set inside {}
    set handle [open $slice_figures]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^(\w+) (\S+)$} $line -> key value]} { dict set inside $key $value }
    }
    close $handle
    if {![dict exists $inside earliest_ns] || ![dict exists $inside latest_ns] || ![dict exists $inside mean_ns]} {
      fail "flat skew not available: $slice_figures could not be parsed"
    } else {
      figure "slice figures from" [dict get $inside database]
      set flat_earliest $earliest
      set flat_latest $latest
      set flat_sum [expr {$mean * $count}]
      set flat_count $count
      dict for {instance time} $slice_times {
        set flat_earliest [expr {min($flat_earliest, $time + [dict get $inside earliest_ns])}]
        set flat_latest [expr {max($flat_latest, $time + [dict get $inside latest_ns])}]
        set flat_sum [expr {$flat_sum + ($time + [dict get $inside mean_ns]) * [dict get $inside registers]}]
        incr flat_count [dict get $inside registers]
      }
      set flat_skew [expr {$flat_latest - $flat_earliest}]
      figure "registers of the design, flat" $flat_count
      figure "insertion to all registers, flat mean" [ns [expr {$flat_sum / $flat_count}]]
      figure "skew among all registers, flat" [ns $flat_skew]
      if {$flat_skew > 0.8} {
        fail [format "flat skew %.3f ns, at most 0.8 ns" $flat_skew]
      }
    }
  }
}

# Clock-pin slew where the SDC limits it
if {![llength $clock_path_limits]} {
  puts "note: the SDC sets no set_max_transition -clock_path, so no clock-pin slew is checked"
} else {
  set tree_pins {}
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} { lappend tree_pins $pin }
  }
  foreach limit $clock_path_limits {
    lassign $limit value clocks
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $tree_pins {
      set limited 0
      foreach clock [names [get_property $pin clocks]] {
        if {$clock in $clocks} { set limited 1 }
      }
      if {!$limited} continue
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        fail "no slew at clock pin [get_full_name $pin]"
        continue
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $value} {
        incr over
        if {$over <= 5} { fail [format "clock slew %.3f ns at %s, limit %.3f ns" $slew [get_full_name $pin] $value] }
      }
    }
    figure "clock-pin slew limit on $clocks" [ns $value]
    figure "worst clock-pin slew" [format "%s at %s" [ns $worst] $worst_pin]
    if {$over > 5} { fail "[expr {$over - 5}] more clock pins over the slew limit" }
  }
}

finish
