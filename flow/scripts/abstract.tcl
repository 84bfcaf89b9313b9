# Views of a level, one corner a session: with several corners loaded, the
# fast view would get the slow corner's clock-to-output
set ::env(CORNERS) $::env(ABSTRACT_CORNER)
set stage results/6_final
if { [info exists ::env(ABSTRACT_STAGE)] } {
  set stage $::env(ABSTRACT_STAGE)
}
set routed [expr { $stage == "results/6_final" }]
set ::clock_tree_built $routed
set stage_input $::env(WORK_HOME)/$stage.odb
source [file dirname [info script]]/load.tcl

# The routed views come from the extraction with the kit's nominal rules, so
# the slow and fast views carry nominal wire parasitics. Views of the placed
# level serve only the top's early checks, and their timing is an estimate
# with ideal clocks and placement parasitics.
set design $::env(DESIGN_NAME)
if { $routed } {
  set_propagated_clock [all_clocks]
  read_spef $::env(WORK_HOME)/results/6_final.spef
  set note "routed $design, extracted with nominal rules"
} else {
  estimate_parasitics -placement
  set note "placed $design, ideal clocks and placement parasitics, for early checks only"
}

set views $::env(WORK_HOME)/abstract
if { [info exists ::env(ABSTRACT_VIEWS)] } {
  set views $::env(ABSTRACT_VIEWS)
}
file mkdir $views

# The timing model must not carry the input driver into every arc
set_drive 0 [all_inputs]

# Mean clock arrival at the registers, counted from the clock pin's loads
# The level above aims this level's clock pin at its own registers' mean less
# this figure. It is the mean of early and late arrival that the SDC's
# budgets use, where the Liberty's clock tree paths give only the extremes
# and carry the port's driving cell: 1.447 ns late on the routed sector,
# against a mean of 1.26 ns from the first clock buffer. Before the tree it
# is 0.
if { $::env(ABSTRACT_CORNER) == "slow" } {
  set register_mean [mean_clock_arrival clk]
  set load_mean 0.0
  if { $register_mean > 0 } {
    set arrivals {}
    foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        lappend arrivals [expr { [dict get $times clk slow] * 1e9 }]
      }
    }
    set load_mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  }
  set file [open $views/$design.clock w]
  puts $file "# $note: mean clock arrival at the registers from the clk pin's loads at the slow corner, ns"
  puts $file [format "clk %.4f" [expr { $register_mean - $load_mean }]]
  close $file
}

set liberty $views/${design}_$::env(ABSTRACT_CORNER).lib
write_timing_model -library_name ${design}_$::env(ABSTRACT_CORNER) $liberty
set file [open $liberty]
set text [read $file]
close $file
set file [open $liberty w]
puts $file "/* $note */"
puts -nonewline $file $text
close $file

if { $::env(ABSTRACT_CORNER) == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  set file [open $views/$design.lef]
  set text [read $file]
  close $file

  # Layers above the level's routing layers carry only its grid, whose shapes
  # are all supply pins, so they are left open between the pins. The level
  # above can then route across on them, as the top's clock trunks must
  # cross a sector on TopMetal1. The kit's top metal stays blocked, since it
  # carries the grid of the level above.
  set routing_top [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set kit_top 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] == "ROUTING" } {
      set kit_top [expr { max($kit_top, [$layer getRoutingLevel]) }]
    }
  }
  if { ![regexp -indices {\n  OBS\n.*?\n  END\n} $text obs] } {
    error "no OBS section in the abstract of $design"
  }
  set obstructions [string range $text {*}$obs]
  foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if { [$layer getType] == "ROUTING" && $level > $routing_top && $level < $kit_top } {
      regsub -all "\n *LAYER [$layer getName] ;\n( *RECT \[^\n\]*;\n)+" $obstructions "\n" obstructions
    }
  }
  set text [string replace $text {*}$obs $obstructions]
  set file [open $views/$design.lef w]
  puts $file "# $note"
  puts -nonewline $file $text
  close $file
  file copy -force $::env(WORK_HOME)/scan_chains.txt $views/$design.scan
}
