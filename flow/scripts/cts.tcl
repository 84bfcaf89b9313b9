# Clock tree, with the SRAM clock pins hung on its leaves
set stage_input $::env(WORK_HOME)/7_detail_place.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/routing.tcl
source [file dirname [info script]]/rows.tcl
set_dont_use $::env(DONT_USE_CELLS)

# SRAM clock pins
# The tree builder gives macros a tree of their own and clocks them ahead of
# the registers, which takes hold margin from every SRAM input. We take the
# SRAM clock pins off the net for the build and hang them on the register tree
# afterwards, beside the leaf that clocks their DOUT capture registers.
set sram_clock_pins [dict create]
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [string match *_CLK [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL" } {
      dict lappend sram_clock_pins $inst [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# Hardened blocks' clock pins also leave the net for the build. A block
# reaches its registers through its own tree, so its pin is hung on the
# register tree afterwards, where the tree's arrival leads the registers'
# mean by the block's insertion delay.
set hardened [expr { [info exists ::env(HARDENED_BLOCKS)] ? $::env(HARDENED_BLOCKS) : {} }]
set clock_net [[$block findBTerm clk] getNet]
set block_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $hardened } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] == $clock_net } {
      lappend block_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# The kit's fanout limit of 8 binds the tree too: leaves of at most eight
# sinks, and repeaters every 100 um on the trunk. Routed around the macros,
# the top's tree reached a sixth of its registers 0.5 to 0.9 ns late, so the
# tree ignores them and the legalizer moves its buffers off them.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100 \
  -repair_clock_nets -no_obstruction_aware

# A new leaf buffer for each SRAM, fed from the net that feeds the leaf
# nearest its clock pins, with the same cell, placed at the pins
proc leaf_buffers { } {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![string match sg13g2_buf* [$master getName]] || [$inst getSourceType] != "TIMING" } {
      continue
    }
    set output [$inst findITerm X]
    if { [$output getNet] == "NULL" } {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if { [[$load getMTerm] getName] == "CLK" && ![[[$load getInst] getMaster] isBlock] } {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}

set leaves [leaf_buffers]
puts "Clock leaf buffers: [llength $leaves]"
dict for {sram pins} $sram_clock_pins {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[lindex $pin 0] getAvgXY] -> x y
    lappend xs $x
    lappend ys $y
  }
  set pin_x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
  set pin_y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]

  set best ""
  foreach leaf $leaves {
    set feed [[$leaf findITerm A] getNet]
    if { [llength [$feed getITerms]] > 8 } {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best == "" } {
    error "no clock leaf with a free fanout slot for [$sram getName]"
  }

  set name clk_sram_[regsub -all {[^A-Za-z0-9]} [$sram getName] _]
  set buffer [odb::dbInst_create $block [$best getMaster] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    [lindex $pin 0] connect $net
  }
  lassign [nearest_row_point $pin_x $pin_y] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "[$sram getName]: [llength $pins] clock pins on $name, fed beside [$best getName]"
}
detailed_placement

# Test input of a clock mux
# The tree builder gives the core clock's input of a clock mux a string of
# delay buffers. They count only in shift, where the register port's flops
# take the core clock through the mux, and there they left those flops 1.9 ns
# behind the core registers, so every chain hop from a core flop into the
# port missed hold. We take delay buffers off the string, the ones nearest
# the mux first, until the flops behind the mux meet the core registers' mean
# at the slow corner.
proc driving_buffers { iterm } {
  set chain {}
  while { [$iterm getNet] != "NULL" } {
    set driver [[$iterm getNet] getFirstDriverInst]
    if { $driver == "NULL" || ![string match sg13g2_buf* [[$driver getMaster] getName]] } {
      break
    }
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
  return [list $chain [$iterm getNet]]
}

proc bypass_buffer { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach load [$output getITerms] {
    if { [$load getInst] != $inst } {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc pin_name { iterm } {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Arrival at the flops behind a mux output when the test input is selected
proc through_test_input { clock test_input func_input } {
  set test_arrival [get_property [get_pins [pin_name $test_input]] arrival_max_rise]
  set func_arrival [get_property [get_pins [pin_name $func_input]] arrival_max_rise]
  return [expr { [mean_clock_arrival [get_name $clock] slow] - $func_arrival + $test_arrival }]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_mean [mean_clock_arrival clk slow]
foreach clock [all_clocks] {
  if { ![$clock is_generated] } {
    continue
  }
  foreach source [get_property $clock sources] {
    set mux [sta::sta_to_db_inst [$source instance]]
    set test_input ""
    set func_input ""
    foreach iterm [$mux getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" || [[$iterm getMTerm] getName] == "S" } {
        continue
      }
      lassign [driving_buffers $iterm] chain root
      if { $root == $clock_net } {
        set test_input $iterm
        set delays {}
        foreach buffer $chain {
          if { [string match delaybuf_* [$buffer getName]] } {
            lappend delays $buffer
          }
        }
      } else {
        set func_input $iterm
      }
    }
    if { $test_input == "" || $func_input == "" || [llength $delays] == 0 } {
      continue
    }

    set before [through_test_input $clock $test_input $func_input]
    set first [lindex $delays end]
    set last [lindex $delays 0]
    set per_buffer [expr { ([get_property [get_pins [$last getName]/X] arrival_max_rise] \
      - [get_property [get_pins [$first getName]/A] arrival_max_rise]) / [llength $delays] }]
    set excess [expr { int(round(($before - $core_mean) / $per_buffer)) }]
    set removed 0
    foreach buffer $delays {
      if { $removed >= $excess } {
        break
      }
      bypass_buffer $buffer
      incr removed
    }
    estimate_parasitics -placement
    puts [format "%s: %d of %d delay buffers taken off its core clock input; flops behind it %.3f ns, now %.3f ns, core registers %.3f ns, at the slow corner" \
      [$mux getName] $removed [llength $delays] $before [through_test_input $clock $test_input $func_input] $core_mean]
  }
}

# Hardened blocks
# The target arrival at a block's clock pin is the registers' mean arrival
# less the mean arrival at the block's own registers, from its views. Both
# are means of early and late arrival at the slow corner, as the budgets
# count them, and so are the pin and tap arrivals below. The pin gets its own
# buffer beside it, fed from a net of the core clock's tree (block_clock.tcl).
# Several pins may share a net, as long as it keeps to the kit's fanout of 8.
# The first choice takes 0.15 ns for the buffer and 0.2 ns a millimetre of
# wire, and up to three more passes move a pin that is 50 ps or more off its
# target, each with the pin's own measured figure a millimetre. Placement
# estimates read these long wires slower than the extraction does, and the
# ECO's clock round aims each pin again on the routed wires, where it can add
# delay to an early pin or move a late one to an earlier tap.
if { [llength $block_clock_pins] > 0 } {
  source [file dirname [info script]]/block_clock.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set total 0.0
  dict for {pin corners} $latencies {
    set total [expr { $total + [dict get $corners slow] }]
  }
  set register_mean [expr { $total / [dict size $latencies] * 1e9 }]
  puts [format "Registers' mean clock arrival at the slow corner: %.3f ns" $register_mean]

  set taps [block_clock_taps $clock_net slow]
  set hookups {}
  foreach pin $block_clock_pins {
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    set insertion [block_clock_mean $master]
    lassign [$pin getAvgXY] -> pin_x pin_y
    set target [expr { $register_mean - $insertion }]
    set tap [pick_tap $taps $pin_x $pin_y $target 0.15 0.2]
    set taps [take_tap_slot $taps $tap]

    set name clk_block_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$tap findITerm X] getNet]
    [$buffer findITerm X] connect $net
    $pin connect $net
    lassign [nearest_row_point $pin_x $pin_y] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend hookups [list $pin $buffer $tap $target]
  }
  detailed_placement
  estimate_parasitics -placement

  for { set pass 0 } { $pass < 3 } { incr pass } {
    # Tap arrivals move as pins join them
    set taps [block_clock_taps $clock_net slow]
    set moved {}
    foreach hookup $hookups {
      lassign $hookup pin buffer tap target
      lassign [$pin getAvgXY] -> pin_x pin_y
      set tap_arrival [clock_arrival_at [$tap getName]/X slow]
      if { abs([pin_arrival $pin] - $target) < 0.05 } {
        lappend moved $hookup
        continue
      }
      set per_mm [expr { max(0.0, [pin_arrival $pin] - $tap_arrival - 0.15) \
        / max(0.1, [tap_distance_mm $tap $pin_x $pin_y]) }]
      set next [pick_tap [give_tap_slot $taps $tap] $pin_x $pin_y $target 0.15 $per_mm]
      if { $next != $tap } {
        move_to_tap $buffer $next
        set taps [take_tap_slot [give_tap_slot $taps $tap] $next]
      }
      lappend moved [list $pin $buffer $next $target]
    }
    set hookups $moved
    estimate_parasitics -placement
  }
  foreach hookup $hookups {
    lassign $hookup pin buffer tap target
    puts [format "%s/%s: clock pin arrival %.3f ns, target %.3f ns, at the slow corner, fed from %s" \
      [[$pin getInst] getName] [[$pin getMTerm] getName] [pin_arrival $pin] $target \
      [[[[$buffer findITerm A] getNet] getFirstDriverInst] getName]]
  }
}

report_clock_skew -setup
check_placement -verbose

# Supplies of the cells added in this stage
global_connect

write_db $::env(WORK_HOME)/8_cts.odb
