# Flat timing of the top with its four slices, one corner and one mode per sta session

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc figure {name value} {
  puts [format "%-40s %s" $name $value]
}

# Output of a report command as a string, with any error passed on
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} { error $message }
  return $text
}

proc finish {} {
  global failures label
  if {$failures} {
    puts "flat_timing $label: $failures failures"
    exit 1
  }
  puts "flat_timing $label: clean"
  exit 0
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set label "$mode/$corner"
set dry_run [expr {[info exists ::env(FLAT_DRY_RUN)] && $::env(FLAT_DRY_RUN) eq "1"}]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_SDC} {
  if {![file exists $::env($name)]} {
    fail "$name $::env($name) not available"
  }
}
foreach lib $::env(FLAT_LIBS) {
  if {![file exists $lib]} { fail "Liberty $lib not available" }
}

# SPEF of each level. One that estimate_parasitics wrote (it carries the
# placeholder date of 1111) is accepted only in a dry run.
set spefs {}
foreach {name design} {FLAT_TOP_SPEF cistus_flc FLAT_SLICE_SPEF cistus_slice} {
  set path [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  if {$path eq "" || ![file exists $path]} {
    if {$dry_run} {
      puts "note: dry run, $name '$path' not available, so those nets carry no parasitics"
    } else {
      fail "$name '$path' not available"
    }
    continue
  }
  set handle [open $path]
  set header [read $handle 2000]
  close $handle
  if {![regexp {\*DESIGN "([^"]*)"} $header -> found]} {
    fail "$path has no SPEF header"
  } elseif {$found ne $design} {
    fail "$path is the SPEF of $found, expected $design"
  } elseif {[string match {*DATE "11:11:11 Fri 11 11, 1111"*} $header] && !$dry_run} {
    fail "$path holds estimated parasitics, which only a dry run accepts"
  } else {
    dict set spefs $name $path
    figure "$name" $path
  }
}
if {$failures} finish

# Netlists, linked through the slice instances
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design cistus_flc]} {
  fail "cistus_flc does not link with the slice netlist"
  finish
}
foreach slice $slices {
  if {[llength [get_cells -quiet $slice]] != 1 || [get_property [get_cells $slice] ref_name] ne "cistus_slice"} {
    fail "$slice is not an instance of cistus_slice in the linked design"
  }
}
if {$failures} finish

# Parasitics: the top's own first, then the slice's under each instance. Read
# the other way round, the top's SPEF replaces the slice side of every port net
# and the slice's drivers of those nets see no wire at all.
if {[dict exists $spefs FLAT_TOP_SPEF]} {
  read_spef [dict get $spefs FLAT_TOP_SPEF]
}
if {[dict exists $spefs FLAT_SLICE_SPEF]} {
  foreach slice $slices {
    read_spef -path $slice [dict get $spefs FLAT_SLICE_SPEF]
  }
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Annotation: every driver that has a load needs parasitics. Unconnected outputs (clock tree dummy loads, SRAM ports left
# open) are reported by the tool too and are left out here.
proc drives_something {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} { return 0 }
    return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}]
  }
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
    return [expr {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 0}]
  }
  return 1
}

set annotation [captured {report_parasitic_annotation -report_unannotated}]
set section ""
set driver ""
set missing {top 0 slice 0}
set examples {top {} slice {}}
set counted {}
set parsed_sections 0
proc owner {name} {
  return [expr {[regexp {^u_slice[0-3]/} $name] ? "slice" : "top"}]
}
proc count_missing {owner name} {
  global missing examples counted
  if {[dict exists $counted $owner,$name]} return
  dict set counted $owner,$name 1
  dict incr missing $owner
  if {[llength [dict get $examples $owner]] < 5} { dict lappend examples $owner $name }
}
# A driver without any parasitics is counted at its own level, a partly
# annotated one at the level of each load left out, since a port net of the
# slice continues into the top.
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section whole
    incr parsed_sections
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
    incr parsed_sections
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set driver $name
    if {$section eq "whole" && [drives_something $name]} { count_missing [owner $name] $name }
  } elseif {[regexp {^  (\S+)$} $line -> load]} {
    if {$section eq "partial" && $driver ne ""} { count_missing [owner $load] $driver }
  } elseif {$line ne ""} {
    fail "unparsed line in the annotation report: $line"
  }
}
if {$parsed_sections != 2} {
  fail "report_parasitic_annotation could not be parsed"
} else {
  figure "slice drivers without parasitics" [dict get $missing slice]
  figure "top drivers without parasitics" [dict get $missing top]
  set total [expr {[dict get $missing slice] + [dict get $missing top]}]
  if {[dict size $spefs] == 2 && $total} {
    fail "$total drivers lack parasitics, e.g. [join [concat [dict get $examples slice] [dict get $examples top]] {, }]"
  } elseif {$total} {
    puts "note: dry run, drivers without parasitics are counted and not judged"
  }
}

# Setup and hold
foreach {check side} {setup max hold min} {
  set text [captured [list report_worst_slack -$side -digits 3]]
  if {![regexp "worst slack $side (\\S+)" $text -> slack] || ![string is double -strict $slack]} {
    fail "$check slack could not be parsed from: $text"
    continue
  }
  set tns_text [captured [list report_tns -$side -digits 3]]
  if {![regexp {tns (?:max |min )?(\S+)} $tns_text -> tns]} {
    fail "$check total negative slack could not be parsed from: $tns_text"
    set tns ?
  }
  figure "$check worst slack" "$slack ns"
  figure "$check total negative slack" "$tns ns"
  if {$slack < 0} {
    fail "$check slack $slack ns in $label"
    report_checks -path_delay $side -group_path_count 5 -fields {slew cap input_pins} -digits 3
  }
}

if {$dry_run} {
  puts "note: dry run, so these are no sign-off figures"
}
finish
