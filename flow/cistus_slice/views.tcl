# Views of the routed slice for the top: one timing corner a session

# A session with several corners loaded gives the fast view the slow
# corner's clock-to-output, which hides hold misses at the top, so make
# runs this once for each corner.
#   VIEW_CORNER  slow, typ or fast
#   VIEW_LIBS    Liberty files of that corner
#   VIEW_SPEF    parasitics of that corner
#   VIEW_ODB     routed database
#   VIEW_DIR     output folder; the lef and netlist are written with the typ view

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
read_sdc $::env(CISTUS_ROOT)/constraints/cistus_slice_views.sdc

# The top's tree starts at the slice's clock pin, so the view carries the
# slice's own insertion and no source latency.
set_clock_latency -source 0 [all_clocks]

# Input slew
# The view's setup and hold values are single numbers, taken at the input
# slew given here. At no slew they left the slow view 0.34 ns short of flat
# timing on cycle_count into u_slice0 (build 059: -0.391 ns flat, -0.05 ns
# with the view), where the top's repeaters delivered 1.04 ns of slew and
# the slice's input hold buffer took 0.99 ns. So the slow and typical views
# are taken at view_input_slew on every data input, and every view declares
# that slew as the input's max_transition, which the top's repair and
# sign-off then hold it to. The fast view, which gives the top its hold
# checks, is taken at no slew, where its hold values are largest.
set view_input_slew 0.3
set corner $::env(VIEW_CORNER)
set data_inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_name $port}] clk]
if {$corner ne "fast"} {
  set_input_transition $view_input_slew [get_ports $data_inputs]
}

set name [[ord::get_db_block] getName]
set view_lib $::env(VIEW_DIR)/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner $view_lib

# Each data input's max_transition, after its direction
set in [open $view_lib]
set lines [split [read $in] "\n"]
close $in
set kept {}
set pin ""
set limited 0
foreach line $lines {
  lappend kept $line
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} continue
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
    continue
  }
  if {$pin ne "" && $pin in $data_inputs && [regexp {^(\s*)direction : input;} $line -> indent]} {
    lappend kept "${indent}max_transition : $view_input_slew;"
    incr limited
  }
}
if {$limited != [llength $data_inputs]} {
  utl::error FLW 998 "max_transition set on $limited of [llength $data_inputs] data inputs of $view_lib"
}
set out [open $view_lib w]
puts -nonewline $out [join $kept "\n"]
close $out
utl::info FLW 999 "$view_lib: $limited data inputs with max_transition $view_input_slew ns"

# Clock insertion as the view gives it, for the notes to the top
report_clock_latency -include_internal_latency

# The slice's only TopMetal1 shapes are its supply straps, which are pins, so
# the abstract keeps no TopMetal1 obstruction: the top's straps then meet
# the pins at the slice's edges, and the top may route over the slice
# between them.
proc drop_obstruction_layer {lef layer} {
  set in [open $lef]
  set lines [split [read $in] "\n"]
  close $in
  set kept {}
  set in_obs 0
  set skip 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0; set skip 0 }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} { set skip [expr {$name eq $layer}] }
    if {!$skip} { lappend kept $line }
  }
  set out [open $lef w]
  puts -nonewline $out [join $kept "\n"]
  close $out
}

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
  drop_obstruction_layer $::env(VIEW_DIR)/$name.lef TopMetal1
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(VIEW_DIR)/$name.v
}
