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

# Clock tree paths
# The views state the earliest and the latest arrival of each clock edge at
# any register of the level, the registers inside its blocks included, as
# min_ and max_clock_tree_path of its clk pin. write_timing_model chooses the
# latest register by its latency with a block's own tree, read from the
# block's clock tree paths, but then writes the arrival at the block's clock
# pin alone, which can lie below the earliest register. The figures are
# measured here instead: a register's arrival, early for the minimum and
# late for the maximum, plus a block's own clock tree path of the same kind,
# read from its view of this corner. Where a level has no such block, they
# equal the timer's.
set ::clock_tree_path_values {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([0-9.]+)"\);}
set ::clock_tree_path_groups {(timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")([0-9.]+)("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")([0-9.]+)("\);)}
proc view_clock_tree_paths { master corner } {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if { [file tail $lib] != "${master}_$corner.lib" } {
      continue
    }
    set file [open $lib]
    set text [read $file]
    close $file
    set paths [dict create]
    foreach side {min max} {
      set found [regexp -all -inline [string map [list SIDE $side] $::clock_tree_path_values] $text]
      if { [llength $found] != 3 } {
        error "$lib: expected one ${side}_clock_tree_path with a rise and a fall value"
      }
      dict set paths $side rise [lindex $found 1]
      dict set paths $side fall [lindex $found 2]
    }
    return $paths
  }
  return {}
}

if { $routed } {
  set corner $::env(ABSTRACT_CORNER)
  set tree [dict create]
  set block_paths [dict create]
  # write_timing_model reads the delays without the constraints' derating,
  # and so do these figures
  unset_timing_derate
  sta::worst_slack_cmd max
  foreach pin [sta::all_registers -clock_pins] {
    set master [[[$pin instance] cell] name]
    if { ![dict exists $block_paths $master] } {
      dict set block_paths $master [view_clock_tree_paths $master $corner]
    }
    set internal [dict get $block_paths $master]
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      foreach edge {rise fall} {
        dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
          lassign $key clock -> source_edge
          if { $clock != "clk" || $source_edge != $edge } {
            continue
          }
          set time [expr { $time * 1e9 }]
          if { [dict size $internal] > 0 } {
            set time [expr { $time + [dict get $internal $side $edge] }]
          }
          if { ![dict exists $tree $side $edge] || [tcl::mathfunc::$side $time [dict get $tree $side $edge]] == $time } {
            dict set tree $side $edge $time
          }
        }
      }
    }
  }
  foreach side {min max} {
    foreach edge {rise fall} {
      if { ![dict exists $tree $side $edge] } {
        error "no register of $design is reached by a $edge edge of clk"
      }
    }
  }
  foreach edge {rise fall} {
    if { [dict get $tree min $edge] > [dict get $tree max $edge] } {
      error "clk $edge: earliest register arrival above the latest"
    }
  }
  foreach side {min max} {
    set pattern [string map [list SIDE $side] $::clock_tree_path_groups]
    if { [llength [regexp -all -inline $pattern $text]] != 6 } {
      error "$liberty: expected one ${side}_clock_tree_path with a rise and a fall value"
    }
    regexp $pattern $text -> head rise middle fall tail
    puts [format "clk %s_clock_tree_path: written %.5f rise, %.5f fall; measured %.5f rise, %.5f fall" \
      $side $rise $fall [dict get $tree $side rise] [dict get $tree $side fall]]
    regsub $pattern $text [format {\1%.5f\3%.5f\5} [dict get $tree $side rise] [dict get $tree $side fall]] text
  }
}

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
