# Port budgets of one mode as a plain OpenSTA session reads them from the
# hand-off views, appended to the budget table
set mode $::env(BUDGET_MODE)
set sdc $::env(BUDGET_SDC)
set problems {}

# Views
sta::redirect_string_begin
set status [catch {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::env(BUDGET_LIBERTY_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
  read_verilog $::env(BUDGET_NETLIST)
  link_design $::env(BUDGET_DESIGN)
  read_spef -corner slow $::env(BUDGET_SPEF_MAX)
  read_spef -corner fast $::env(BUDGET_SPEF_MIN)
  read_sdc $sdc
} message]
set messages [sta::redirect_string_end]
if { $status } {
  lappend problems $message
}
foreach line [split [string trim $messages] \n] {
  if { $line != "" } {
    lappend problems $line
  }
}
if { [llength $problems] } {
  puts "FAIL $mode: the views do not read cleanly"
  foreach problem $problems {
    puts "  $problem"
  }
  exit 1
}
if { abs([sta::unit_scale time] - 1e-9) > 1e-15 } {
  error "time unit is not 1 ns"
}

# Port delays
# OpenSTA has no query for a port's delays, so they are taken from the
# written file itself, which holds them one port a line. The other commands
# were read by the timer above.
interp create reader
interp eval reader {
  proc unknown { args } {}
  proc get_ports { names } { return $names }
  proc get_pins { names } { return $names }
  proc get_clocks { names } { return $names }
  proc port_delay { direction args } {
    set clock ""
    set reference ""
    set sides {min max}
    set edges {rise fall}
    set values {}
    while { [llength $args] } {
      set args [lassign $args word]
      switch -- $word {
        -clock { set args [lassign $args clock] }
        -reference_pin { set args [lassign $args reference] }
        -min - -max { set sides [string range $word 1 end] }
        -rise - -fall { set edges [string range $word 1 end] }
        -add_delay {}
        default {
          if { [string match -* $word] } {
            error "unexpected option $word"
          }
          lappend values $word
        }
      }
    }
    lassign $values delay ports
    foreach port $ports {
      foreach side $sides {
        foreach edge $edges {
          dict set ::delays $port [list $clock $reference] $side $edge $delay
        }
      }
    }
  }
  proc set_input_delay { args } { port_delay in {*}$args }
  proc set_output_delay { args } { port_delay out {*}$args }
  set delays {}
}
interp eval reader [list source $sdc]
set delays [interp eval reader { set delays }]
interp delete reader

# Clock sources take no budget
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}

# Groups of ports with the same budget
set groups {}
set missing {}
foreach {direction ports} [list in [all_inputs] out [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    if { $name in $clock_ports } {
      continue
    }
    set key {}
    if { [dict exists $delays $name] } {
      dict for {reference values} [dict get $delays $name] {
        set budget {}
        foreach side {min max} {
          set both {}
          foreach edge {rise fall} {
            if { ![dict exists $values $side $edge] } {
              lappend missing "$name ($side $edge)"
              continue
            }
            lappend both [format %.3f [dict get $values $side $edge]]
          }
          if { [llength $both] } {
            lappend budget [join [lsort -unique $both] " / "]
          } else {
            lappend budget none
          }
        }
        lappend key [list $direction {*}$reference {*}$budget]
      }
    } else {
      lappend missing $name
      lappend key [list $direction "" "" none none]
    }
    dict lappend groups [lsort $key] $name
  }
}

# Buses as NAME[HIGH:LOW] where the bits run without a gap
proc bus_names { names } {
  set bits {}
  set order {}
  foreach name $names {
    if { [regexp {^(.*)\[(\d+)\]$} $name -> bus bit] } {
      if { ![dict exists $bits $bus] } {
        lappend order $bus
      }
      dict lappend bits $bus $bit
    } else {
      lappend order $name
    }
  }
  set result {}
  foreach name $order {
    if { ![dict exists $bits $name] } {
      lappend result "``$name``"
      continue
    }
    set indices [lsort -integer -unique [dict get $bits $name]]
    set low [lindex $indices 0]
    set high [lindex $indices end]
    if { $high - $low + 1 == [llength $indices] } {
      lappend result "``$name\[$high:$low\]``"
    } else {
      lappend result {*}[lmap bit $indices { string cat "``$name\[$bit\]``" }]
    }
  }
  return [join $result ", "]
}

# Clock arrival at each reference pin, early and late, from report_arrival's
# "(clk ^) r EARLY:LATE" line at each corner
set references {}
dict for {key names} $groups {
  foreach entry $key {
    lassign $entry direction clock reference
    dict set references [list $clock $reference] 1
  }
}
set arrivals {}
foreach pair [dict keys $references] {
  lassign $pair clock reference
  if { $reference == "" } {
    continue
  }
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 [get_pins $reference]
    set text [sta::redirect_string_end]
    if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
      error "no rising arrival of $clock at $reference at the $corner corner: $text"
    }
    dict set arrivals $reference $corner [list $early $late]
  }
}

# Table
set table [open $::env(BUDGET_TABLE) a]
if { [tell $table] == 0 } {
  set title "$::env(BUDGET_DESIGN) port budgets"
  puts $table "$title\n[string repeat = [string length $title]]\n"
}
set title "[string totitle $mode] mode"
puts $table "$title\n[string repeat - [string length $title]]\n"
puts $table "The delays are those of ``[file tail $sdc]``, read with the hand-off netlist,"
puts $table "its SPEF files and the kit's Liberty."
set several [expr { [dict size $references] > 1 }]
if { !$several } {
  lassign [lindex [dict keys $references] 0] clock reference
  if { $reference == "" } {
    puts $table "Every group counts from the edge of $clock."
  } else {
    lassign [dict get $arrivals $reference slow] slow_early slow_late
    lassign [dict get $arrivals $reference fast] fast_early fast_late
    puts $table "Every group counts from the arrival of $clock at ``$reference``,"
    puts $table "$slow_early ns early and $slow_late ns late at the slow corner with max RC, and"
    puts $table "$fast_early ns early and $fast_late ns late at the fast corner with min RC."
  }
} else {
  puts $table "A group counts from the arrival of its clock at its reference pin, or from"
  puts $table "the clock edge where it names none.\n"
  puts $table ".. list-table::\n   :header-rows: 1\n"
  puts $table "   * - reference pin\n     - slow, max RC, early / late (ns)\n     - fast, min RC, early / late (ns)"
  dict for {reference corners} $arrivals {
    puts $table "   * - ``$reference``\n     - [join [dict get $corners slow] { / }]\n     - [join [dict get $corners fast] { / }]"
  }
}
puts $table "\n.. list-table::\n   :header-rows: 1\n"
puts -nonewline $table "   * - ports\n     - direction\n     - min (ns)\n     - max (ns)"
puts $table [expr { $several ? "\n     - clock\n     - reference pin" : "" }]
set rows {}
dict for {key names} $groups {
  foreach entry $key {
    lassign $entry direction clock reference min max
    lappend rows [list $direction [lindex [lsort -dictionary $names] 0] $names $clock $reference $min $max]
  }
}
foreach row [lsort -index 0 [lsort -index 1 -dictionary $rows]] {
  lassign $row direction first names clock reference min max
  puts -nonewline $table "   * - [bus_names [lsort -dictionary $names]]\n     - $direction\n     - $min\n     - $max"
  if { $several } {
    if { $clock == "" } {
      puts -nonewline $table "\n     - none\n     - none"
    } else {
      puts -nonewline $table "\n     - $clock\n     - [expr { $reference == "" ? "clock edge" : "``$reference``" }]"
    }
  }
  puts $table ""
}
puts $table ""
close $table

if { [llength $missing] } {
  puts "FAIL $mode: ports without a budget: [join $missing {, }]"
  exit 1
}
puts "PASS $mode: every port has a budget, [dict size $groups] groups"
