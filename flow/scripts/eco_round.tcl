# One ECO round on a routed database: a setup, hold or block clock pin repair
# at one corner under one mode's constraints, then the nets it touched routed again
set ::clock_tree_built 1
set corner $::env(ECO_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(ECO_INPUT)

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints find as they are read. Sign-off reads them on the
# extraction, so we do too: read first, the constraints chose another
# register and timed u_sector2/scan_out[0] to scan_out[8] at +0.114 ns,
# which sign-off timed at -0.049 ns. The extraction is read again, so that
# the SDC's port loads reach each net's reduced model. The mode's case
# analysis stays: these are the constraints that sign-off reads.
read_spef $::env(ECO_SPEF)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/routing.tcl
source [file dirname [info script]]/rows.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(WORK_HOME)/reports
set_dont_use $::env(DONT_USE_CELLS)
read_spef $::env(ECO_SPEF)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

set before [cell_states]

set incremental_args [incremental_route_setup]
remove_fillers
global_route -start_incremental

# Only moves that leave every old cell on its own nets: a removed buffer, a
# swapped pin or a clone would leave routed wire on a net that lost a pin.
# Nor does the repair buffer: on the top its rebuffering stopped on a net
# whose global route it could not follow to every pin (RSZ-0074), with or
# without a fresh global route, so slow drivers are buffered below instead.
if { $::env(ECO_REPAIR) == "setup" } {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -match_cell_footprint \
    -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -skip_buffering
} elseif { $::env(ECO_REPAIR) == "hold" } {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint
}

# Clock pins of hardened blocks
# The tree stage aims each block's clock pin on placement estimates, which
# read the long wires to the pins slower than the extraction does, and the
# registers' mean moves once the tree is routed. On the extraction, a pin
# that is late by more than 0.2 ns moves to the tap that brings it closest to
# its target without passing it (block_clock.tcl), with the wire's delay a
# millimetre measured on its present feed; the tap's net and the pin buffer's
# old net are routed again, and the next clock round measures the result. A
# pin that is early by more than 50 ps gets buffers between its own clock
# buffer and the pin, one at a time, while each takes it closer. That buffer
# stands at the pin, so only short nets change, and the long wire from the
# tree keeps its extracted parasitics. The flat check allows a block's
# registers 0.5 ns from the core registers' mean, which is the pin's
# distance from its target, so a pin that ends further off stops the round.
set retapped_nets {}
set clock_edits 0
if { $::env(ECO_REPAIR) == "clock" } {
  source [file dirname [info script]]/block_clock.tcl
  set clock_net [[$block findBTerm clk] getNet]
  set register_mean [mean_clock_arrival clk]
  set taps {}
  foreach tap [block_clock_taps $clock_net $corner] {
    if { ![string match eco_tree_delay_* [[lindex $tap 0] getName]] } {
      lappend taps $tap
    }
  }
  set delay_buffers 0
  while { [$block findInst eco_clock_delay_${delay_buffers}_buffer] != "NULL" } {
    incr delay_buffers
  }

  # Core tree delay
  # A pin can be brought no earlier than its tap, so when every block's pin
  # hangs on the first buffer of the clock's tree and the pins are late on
  # the whole, the rest of the tree is delayed instead. The buffer's other
  # loads move behind a string of buffers: sg13g2_buf_4 each, then one of the
  # first buffer's own cell, which takes over the tree's wire. The string's
  # delay is set to the midpoint of the pins' offsets, so that the earliest
  # and the latest pin end equally far from their targets. Its nets have no
  # extraction yet, so the shift is an estimate and the next clock round
  # measures it and adds or takes out buffers. The first buffer's net has
  # changed under its extraction, so the pins wait for that round too.
  set pin_taps {}
  set offsets {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ni $::env(HARDENED_BLOCKS) } {
      continue
    }
    set feed [[[$inst findITerm clk] getNet] getFirstDriverInst]
    while { [string match eco_clock_delay_* [$feed getName]] } {
      set feed [[[$feed findITerm A] getNet] getFirstDriverInst]
    }
    lappend pin_taps [[[$feed findITerm A] getNet] getFirstDriverInst]
    lappend offsets [expr { [clock_arrival_at [$inst getName]/clk $corner] \
      - ($register_mean - [block_clock_mean [[$inst getMaster] getName]]) }]
  }
  set first_tap [lindex $pin_taps 0]
  set shared [expr { [llength [lsort -unique $pin_taps]] == 1 && [[$first_tap findITerm A] getNet] == $clock_net }]
  set midpoint [expr { ([tcl::mathfunc::max {*}$offsets] + [tcl::mathfunc::min {*}$offsets]) / 2 }]

  # The string as it stands, from the first buffer's net to its last buffer
  set root_net [[$first_tap findITerm X] getNet]
  set string_buffers {}
  set buffer ""
  foreach iterm [$root_net getITerms] {
    if { [string match eco_tree_delay_* [[$iterm getInst] getName]] } {
      set buffer [$iterm getInst]
    }
  }
  while { $buffer != "" } {
    lappend string_buffers $buffer
    set loads {}
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
      if { [$iterm getInst] != $buffer } {
        lappend loads [$iterm getInst]
      }
    }
    set buffer ""
    if { [llength $loads] == 1 && [string match eco_tree_delay_* [[lindex $loads 0] getName]] } {
      set buffer [lindex $loads 0]
    }
  }
  puts [format "Block clock pins: offsets %s ns, midpoint %+.3f ns, %s, core tree string of %d buffers" \
    [join [lmap offset $offsets { format %+.3f $offset }] " "] $midpoint \
    [expr { $shared ? "all on [$first_tap getName]" : "not all on [$first_tap getName]" }] [llength $string_buffers]]

  proc tree_delay_name { } {
    set index 0
    while { [[ord::get_db_block] findInst eco_tree_delay_${index}_buffer] != "NULL" } {
      incr index
    }
    return eco_tree_delay_$index
  }

  # A sg13g2_buf_4 ahead of the string's last buffer
  proc add_tree_delay { last corner } {
    set block [ord::get_db_block]
    set name [tree_delay_name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set input [[$last findITerm A] getNet]
    [$last findITerm A] disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    [$last findITerm A] connect $net
    lassign [$last getLocation] x y
    lassign [nearest_row_point $x $y] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [expr { [clock_arrival_at ${name}_buffer/X $corner] - [clock_arrival_at ${name}_buffer/A $corner] }]
  }

  set tree_shift 0.0
  set tree_edited 0
  if { $shared && $midpoint > 0.1 && [llength $string_buffers] == 0 } {
    set name [tree_delay_name]
    set last [odb::dbInst_create $block [$first_tap getMaster] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach iterm [$root_net getITerms] {
      set load [$iterm getInst]
      if { $load == $first_tap || [string match clk_block_* [$load getName]] } {
        continue
      }
      $iterm disconnect
      $iterm connect $net
    }
    [$last findITerm A] connect $root_net
    [$last findITerm X] connect $net
    lassign [$first_tap getLocation] x y
    lassign [nearest_row_point $x $y] x y
    $last setLocation $x $y
    $last setPlacementStatus PLACED
    set tree_shift [expr { [clock_arrival_at ${name}_buffer/X $corner] - [clock_arrival_at ${name}_buffer/A $corner] }]
    set added 0
    while { $midpoint - $tree_shift > 0.04 && $added < 12 } {
      set tree_shift [expr { $tree_shift + [add_tree_delay $last $corner] }]
      incr added
    }
    lappend retapped_nets $root_net $net
    set tree_edited 1
    puts [format "Core tree: %s and %d sg13g2_buf_4 put behind %s, estimated %+.3f ns" \
      ${name}_buffer $added [$first_tap getName] $tree_shift]
  } elseif { $shared && abs($midpoint) > 0.1 && [llength $string_buffers] > 0 } {
    # On the extraction each sg13g2_buf_4 of the string is timed as it
    # stands. Buffers are added or taken out, nearest the last buffer first,
    # while each brings the estimate closer to the midpoint.
    set last [lindex $string_buffers end]
    set delays {}
    foreach buffer [lrange $string_buffers 0 end-1] {
      lappend delays [list $buffer [expr { [clock_arrival_at [$buffer getName]/X $corner] \
        - [clock_arrival_at [$buffer getName]/A $corner] }]]
    }
    set count 0
    while { $midpoint > 0 && $midpoint - $tree_shift > 0.04 && $count < 12 } {
      set tree_shift [expr { $tree_shift + [add_tree_delay $last $corner] }]
      incr count
    }
    while { $midpoint < 0 && [llength $delays] > 0 } {
      lassign [lindex $delays end] buffer delay
      if { abs($tree_shift - $delay - $midpoint) >= abs($tree_shift - $midpoint) } {
        break
      }
      set delays [lrange $delays 0 end-1]
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm X] getNet]
      foreach load [$output getITerms] {
        if { [$load getInst] != $buffer } {
          $load disconnect
          $load connect $input
        }
      }
      lappend retapped_nets $input
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      set tree_shift [expr { $tree_shift - $delay }]
      incr count -1
    }
    set tree_edited [expr { $count != 0 }]
    puts [format "Core tree: %+d sg13g2_buf_4 in the string, estimated %+.3f ns" $count $tree_shift]
  }
  if { $tree_edited } {
    incr clock_edits
  }
  set register_mean [expr { $register_mean + $tree_shift }]

  set missed {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { $master ni $::env(HARDENED_BLOCKS) } {
      continue
    }
    set insertion [block_clock_mean $master]
    set target [expr { $register_mean - $insertion }]
    set pin [$inst getName]/clk
    set iterm [$inst findITerm clk]
    set start [clock_arrival_at $pin $corner]
    set arrival $start
    set added 0
    set retapped $tree_edited

    # The pin's own buffer, behind any delay buffers, and the tap feeding it
    set feed [[$iterm getNet] getFirstDriverInst]
    while { [string match eco_clock_delay_* [$feed getName]] } {
      set feed [[[$feed findITerm A] getNet] getFirstDriverInst]
    }
    if { ![string match clk_block_* [$feed getName]] } {
      error "[$inst getName]/clk is not fed by a block clock buffer of the tree stage"
    }
    set tap [[[$feed findITerm A] getNet] getFirstDriverInst]

    # A late pin first loses the delay buffers of earlier rounds, whose nets
    # are routed again; the next round measures it
    set delays {}
    set driver [[$iterm getNet] getFirstDriverInst]
    while { $driver != $feed } {
      lappend delays $driver
      set driver [[[$driver findITerm A] getNet] getFirstDriverInst]
    }
    if { !$tree_edited && $arrival - $target > 0.2 && [llength $delays] > 0 } {
      set feed_net [[$feed findITerm X] getNet]
      foreach buffer $delays {
        set output [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
      }
      $iterm connect $feed_net
      lappend retapped_nets $feed_net
      incr clock_edits
      set arrival [clock_arrival_at [$feed getName]/X $corner]
      puts [format "%s/clk: late, %d delay buffers taken out, estimated %.3f ns" \
        [$inst getName] [llength $delays] $arrival]
      set retapped 1
    } elseif { !$tree_edited && $arrival - $target > 0.2 } {
      lassign [$feed getLocation] feed_x feed_y
      set tap_arrival [clock_arrival_at [$tap getName]/X $corner]
      set feed_arrival [clock_arrival_at [$feed getName]/A $corner]
      set per_mm [expr { max(0.0, $feed_arrival - $tap_arrival) / max(0.1, [tap_distance_mm $tap $feed_x $feed_y]) }]
      set after_feed [expr { $arrival - $feed_arrival }]
      set next [pick_tap [give_tap_slot $taps $tap] $feed_x $feed_y [expr { $target - $after_feed }] 0.0 $per_mm]
      if { $next != $tap } {
        set old_net [[$feed findITerm A] getNet]
        move_to_tap $feed $next
        set taps [take_tap_slot [give_tap_slot $taps $tap] $next]
        lappend retapped_nets $old_net [[$feed findITerm A] getNet]
        incr clock_edits
        set arrival [expr { [clock_arrival_at [$next getName]/X $corner] \
          + $per_mm * [tap_distance_mm $next $feed_x $feed_y] + $after_feed }]
        puts [format "%s/clk: late, moved from %s to %s, estimated %.3f ns" \
          [$inst getName] [$tap getName] [$next getName] $arrival]
        set tap $next
        set retapped 1
      }
    }

    # Delay after a move waits for the next round's extraction. A buffer
    # that takes the pin no closer to its target is taken out again, so that
    # no pin ends further off than it started and rounds can't swing a pin
    # between early and late.
    while { !$retapped && $target - $arrival > 0.05 && $added < 10 } {
      set name eco_clock_delay_$delay_buffers
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_buffer]
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      set feed_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      [$buffer findITerm A] connect $feed_net
      [$buffer findITerm X] connect $net
      lassign [[$feed_net getFirstDriverInst] getLocation] x y
      lassign [nearest_row_point $x $y] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set later [clock_arrival_at $pin $corner]
      if { abs($later - $target) >= abs($arrival - $target) } {
        $iterm disconnect
        $iterm connect $feed_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        break
      }
      set arrival $later
      incr added
      incr delay_buffers
    }
    puts [format "%s/clk: arrival %.3f ns, now %.3f ns with %d buffers, fed from %s, target %.3f ns (registers %.3f, block %.3f), %+.3f ns off" \
      [$inst getName] $start $arrival $added [$tap getName] $target $register_mean $insertion [expr { $arrival - $target }]]
    if { abs($arrival - $target) > 0.5 } {
      lappend missed [$inst getName]
    }
  }
  if { [llength $missed] > 0 } {
    error "block clock pins more than 0.5 ns from their targets: $missed"
  }
}

# Drivers that the resizer can't mend
# Some kit cells come in one size only (nand4, o21ai, a221oi), and the
# resizer's rebuffering fails on routed nets. Where such a cell on a path
# that still misses drives its net with an edge slower than 0.8 ns, a buffer
# beside it takes over the whole net.
if { $::env(ECO_REPAIR) == "setup" } {
  set buffered 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) \
                      -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] || [get_property $pin direction] != "output" } {
        continue
      }
      set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
      set inst [sta::sta_to_db_inst [$pin instance]]
      if { $slew < 0.8 || [string match eco_drive_* [$inst getName]] } {
        continue
      }
      set net [get_nets -of_objects $pin]
      lassign [$inst getLocation] x y
      lassign [nearest_row_point $x $y] row_x row_y
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
        -location [list [expr { $row_x / double($dbu) }] [expr { $row_y / double($dbu) }]] \
        -buffer_name eco_drive_buffer_$buffered -net_name eco_drive_$buffered
      puts [format "%s: %.3f ns, buffered" [get_full_name $pin] $slew]
      incr buffered
    }
  }
  puts "Slow drivers buffered: $buffered"
  report_worst_slack -max
}

legalize_changed $before

# Every net of a new, resized or moved cell is routed again
set cells 0
set nets 0
foreach inst [changed_cells $before] {
  puts "ECO cell [$inst getName] ([[$inst getMaster] getName])"
  incr cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      incr nets
    }
  }
}
# A clock net that gained or lost a block's clock buffer or delay buffers is
# routed again, and each such edit counts as a change, so that the round's
# database is passed on
foreach net [lsort -unique $retapped_nets] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr nets
}
incr cells $clock_edits
puts "ECO cells: $cells, nets routed again: $nets"

# A round that changed nothing passes its input on as it was read. On the
# top, such a round still left nets unrouted after the incremental route and
# the fill, with no detailed route to mend them.
if { $cells == 0 } {
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  set file [open $::env(ECO_OUTPUT).cells w]
  puts $file 0
  close $file
  exit
}
global_route -end_incremental {*}$incremental_args -congestion_report_file $reports/12_congestion_$corner.rpt

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
check_placement
global_connect
if { $cells > 0 } {
  detailed_route -output_drc $reports/12_route_drc_$corner.rpt -verbose 1
}

# Antennas of the rerouted nets
# repair_antennas crashed in these rounds on the top's last ECO stage, with a
# segmentation fault in dbInst::getBBox while it placed a diode, at SRAM pins
# and at cell pins alike. A pin over the ratio gets a diode beside it
# instead, which the legalizer places, and its net is routed again.
proc antenna_pins { report } {
  set file [open $report]
  set text [read $file]
  close $file
  set pins {}
  set pin ""
  foreach line [split $text \n] {
    if { [regexp {^\s*Pin:\s+(\S+)} $line -> pin] } {
      continue
    }
    if { [string match *VIOLATED* $line] } {
      if { $pin == "" } {
        error "a violation in $report names no pin"
      }
      if { $pin ni $pins } {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set round 0
while { [check_antennas -report_file $reports/12_antennas_${corner}_$round.rpt] && $round < 3 } {
  set pins [antenna_pins $reports/12_antennas_${corner}_$round.rpt]
  if { [llength $pins] == 0 } {
    error "check_antennas found violations that its report does not list"
  }
  global_route -start_incremental
  remove_fillers
  set placed [cell_states]
  set diode_nets {}
  foreach pin $pins {
    set name [string map {\\ {}} $pin]
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr { $slash - 1 }]]]
    if { $inst == "NULL" } {
      error "no instance for the antenna violation at $pin"
    }
    set iterm [$inst findITerm [string range $name [expr { $slash + 1 }] end]]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      error "no net for the antenna violation at $pin"
    }
    set net [$iterm getNet]
    set index 0
    while { [$block findInst eco_antenna_diode_$index] != "NULL" } {
      incr index
    }
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] eco_antenna_diode_$index]
    [$diode findITerm A] connect $net
    lassign [$iterm getAvgXY] -> x y
    lassign [nearest_row_point $x $y] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend diode_nets $net
    puts "$pin: diode [$diode getName] on [$net getName]"
  }
  legalize_changed $placed
  foreach net $diode_nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental {*}$incremental_args
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  detailed_route -output_drc $reports/12_route_drc_$corner.rpt -verbose 1
  incr round
}
if { ![design_is_routed] } {
  error "nets are left unrouted"
}
write_db $::env(ECO_OUTPUT)
set file [open $::env(ECO_OUTPUT).cells w]
puts $file $cells
close $file
