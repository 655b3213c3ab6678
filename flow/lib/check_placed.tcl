# Checks of a placed block for CI: constraints of one mode, and with
# CHECK_LAYOUT=1 also macro legality and supply connections.
#   CHECK_ODB     placed database
#   CHECK_SDC     the mode's SDC, read from the project's root
#   CHECK_LIBS    Liberty files of one corner
# Prints one line per failure and exits 1 if there is any.

source [file join [file dirname [info script]] floorplan.tcl]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Every name in the SDC matches something
set ::unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_unchecked
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::unmatched $message
  }
  ::sta::sta_warn_unchecked $id $message
}
read_sdc $::env(CHECK_SDC)
foreach message $::unmatched {
  fail "$::env(CHECK_SDC): $message"
}

# No unconstrained endpoint, unclocked register or port without a delay
sta::redirect_string_begin
check_setup -verbose
set report [string trim [sta::redirect_string_end]]
set shown 0
foreach line [split $report "\n"] {
  if {[string match "Warning:*" $line]} {
    fail "$::env(CHECK_SDC): check_setup: $line"
    set shown 0
  } elseif {[string trim $line] ne "" && [incr shown] <= 5} {
    puts "  $line"
  }
}

if {[info exists ::env(CHECK_LAYOUT)] && $::env(CHECK_LAYOUT)} {
  # Macros inside the core, on the manufacturing grid, fixed and apart
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} { fail "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  set violations [check_placement -verbose]
  if {$violations ne "" && $violations != 0} {
    fail "check_placement: $violations"
  }

  # Every supply pin on a supply net, and each supply net whole and pinned
  set open 0
  foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
      set type [[$pin getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} { fail "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $type net" }
      }
    }
  }
  if {$open > 10} { fail "[expr {$open - 10}] more supply pins unconnected" }
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    if {![llength [$net getBTerms]]} { fail "supply net [$net getName] has no block pin" }
    if {![check_power_grid -net [$net getName]]} { fail "supply net [$net getName] is not connected throughout" }
  }
}

if {$failures} {
  puts "check_placed: $failures failures"
  exit 1
}
puts "check_placed: clean ($::env(CHECK_SDC))"
