# Clock pins of hardened blocks: the taps of the core clock's tree that can
# feed them, and the choice among them. The tree stage (cts.tcl) hangs each
# block's clock pin on a tap through a buffer of its own, and the ECO's clock
# round (eco_round.tcl) aims it again on the extraction.

# Buffers that the flow adds for the blocks' pins, which are no taps
set ::block_clock_own {clk_block_* eco_clock_delay_*}

# The taps: each buffer of the core clock's tree, found from its port through
# buffers only, so that none lies behind the register port's clock mux or a
# clock gate. Each is {instance arrival free}, with its output's arrival at the
# corner and the loads that its net can still take under the kit's fanout of 8.
proc block_clock_taps { clock_net corner } {
  set taps {}
  set nets [list $clock_net]
  while { [llength $nets] > 0 } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isInputSignal] || ![string match sg13g2_buf* [[$inst getMaster] getName]] } {
          continue
        }
        set own 0
        foreach pattern $::block_clock_own {
          if { [string match $pattern [$inst getName]] } {
            set own 1
          }
        }
        set output [[$inst findITerm X] getNet]
        if { $own || $output == "NULL" } {
          continue
        }
        lappend next $output
        set loads [expr { [llength [$output getITerms]] - 1 }]
        lappend taps [list $inst [clock_arrival_at [$inst getName]/X $corner] [expr { 8 - $loads }]]
      }
    }
    set nets $next
  }
  if { [llength $taps] == 0 } {
    error "no buffer on the tree of [$clock_net getName] to feed a block's clock pin"
  }
  return $taps
}

proc tap_distance_mm { driver x y } {
  lassign [$driver getLocation] tap_x tap_y
  return [expr { (abs($tap_x - $x) + abs($tap_y - $y)) / double([[ord::get_db_tech] getDbUnitsPerMicron]) / 1000.0 }]
}

# The tap for a pin at (x, y): its arrival, plus a buffer's delay and the
# wire's at per_mm, estimates the pin's. An early pin can be delayed later and
# a late one can't, so the choice is the tap that comes closest to the target
# without passing it by more than 50 ps, or else the earliest. A tap with no
# free load is passed over.
proc pick_tap { taps x y target buffer_delay per_mm } {
  set best ""
  set earliest ""
  foreach tap $taps {
    lassign $tap driver arrival free
    if { $free <= 0 } {
      continue
    }
    set estimate [expr { $arrival + $buffer_delay + $per_mm * [tap_distance_mm $driver $x $y] }]
    if { $estimate <= $target + 0.05 && ($best == "" || $estimate > $best_estimate) } {
      set best $driver
      set best_estimate $estimate
    }
    if { $earliest == "" || $estimate < $earliest_estimate } {
      set earliest $driver
      set earliest_estimate $estimate
    }
  }
  if { $best != "" } {
    return $best
  }
  if { $earliest == "" } {
    error "no tap of the clock tree has a free load for a block's clock pin"
  }
  return $earliest
}

# A tap's count of free loads, after a pin joins it or leaves it
proc take_tap_slot { taps driver } {
  return [tap_slots $taps $driver -1]
}

proc give_tap_slot { taps driver } {
  return [tap_slots $taps $driver 1]
}

proc tap_slots { taps driver change } {
  set updated {}
  set found 0
  foreach tap $taps {
    lassign $tap inst arrival free
    if { $inst == $driver } {
      set free [expr { $free + $change }]
      set found 1
    }
    lappend updated [list $inst $arrival $free]
  }
  if { !$found } {
    error "[$driver getName] is no tap of the clock tree"
  }
  return $updated
}

# The buffer at a block's clock pin takes its input from another tap
proc move_to_tap { buffer driver } {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [[$driver findITerm X] getNet]
}

proc pin_arrival { iterm {corner slow} } {
  return [clock_arrival_at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $corner]
}

# Each block's clock pin against its target at the corner, on the session's
# parasitics. The flat check allows a block's registers 0.5 ns from the core
# registers' mean, which is the pin's distance from its target, so a pin
# further off stops the stage.
proc check_block_clock_pins { corner } {
  set register_mean [mean_clock_arrival clk]
  set missed {}
  set checked 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { $master ni $::env(HARDENED_BLOCKS) } {
      continue
    }
    set target [expr { $register_mean - [block_clock_mean $master] }]
    set arrival [clock_arrival_at [$inst getName]/clk $corner]
    puts [format "Block clock pin %s/clk: arrival %.3f ns, target %.3f ns, %+.3f ns off, at the %s corner" \
      [$inst getName] $arrival $target [expr { $arrival - $target }] $corner]
    if { abs($arrival - $target) > 0.5 } {
      lappend missed [$inst getName]
    }
    incr checked
  }
  if { $checked == 0 } {
    error "no clock pin of a hardened block found"
  }
  if { [llength $missed] > 0 } {
    error "block clock pins more than 0.5 ns from their targets: $missed"
  }
}
