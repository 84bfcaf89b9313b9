# Netlist copy with the first flops of one scan chain bypassed

lassign $argv netlist_path chain skip out_path

set file [open $netlist_path]
set lines [split [read $file] "\n"]
close $file

# Instance statements: cell, name, first and last line, and pin nets. Escaped
# names keep their closing space, as the netlist writes them.
set cells {}
set first -1
set number 0
foreach line $lines {
  if { $first < 0 && [regexp {^\s*(\w+)\s+(\\\S+ |\S+)\s*\(} $line -> cell name] &&
       $cell ni {module input output inout wire assign} } {
    set first $number
    set text ""
  }
  if { $first >= 0 } {
    append text $line "\n"
    if { [regexp {\);\s*$} $line] } {
      set pins [dict create]
      foreach {-> pin net} [regexp -all -inline {\.(\w+)\((\\\S+ |[^(){}]*)\)} $text] {
        dict set pins $pin $net
      }
      lappend cells [list $cell $name $first $number $pins]
      set first -1
    }
  }
  incr number
}

# Loads of each net on the pins that a chain passes: SCD of a scan flop, or A
# of a buffer or delay cell on the way to it
set loads [dict create]
foreach entry $cells {
  lassign $entry cell name first last pins
  if { [string match sg13g2_sdf* $cell] && [dict exists $pins SCD] } {
    dict lappend loads [dict get $pins SCD] [list flop $entry]
  } elseif { [regexp {^sg13g2_(buf|dlygate)} $cell] && [dict exists $pins A] } {
    dict lappend loads [dict get $pins A] [list buffer $entry]
  }
}

# The next scan flop after a net, and the load that the net drives on the way
proc next_flop { net } {
  global loads
  set first_load ""
  while { [dict exists $loads $net] } {
    set found ""
    foreach load [dict get $loads $net] {
      lassign $load kind entry
      if { $kind == "flop" || $found == "" } {
        set found $load
      }
    }
    if { $first_load == "" } {
      set first_load $found
    }
    lassign $found kind entry
    if { $kind == "flop" } {
      return [list $entry $first_load]
    }
    set net [dict get [lindex $entry 4] X]
  }
  return {}
}

set start_net "scan_in\[$chain\]"
set net $start_net
for { set count 0 } { $count < $skip } { incr count } {
  set step [next_flop $net]
  if { $step == {} } {
    puts stderr "chain $chain ends after $count flops"
    exit 1
  }
  set net [dict get [lindex [lindex $step 0] 4] Q]
}

# Hang the rest of the chain on the chain's input
set step [next_flop $net]
if { $step == {} } {
  puts stderr "chain $chain has no flop after the first $skip"
  exit 1
}
lassign [lindex $step 1] kind entry
lassign $entry cell name first last pins
set pin [expr { $kind == "flop" ? "SCD" : "A" }]
set old ".$pin\([dict get $pins $pin]\)"
set new ".$pin\($start_net\)"
for { set index $first } { $index <= $last } { incr index } {
  set line [lindex $lines $index]
  set at [string first $old $line]
  if { $at >= 0 } {
    lset lines $index [string replace $line $at [expr { $at + [string length $old] - 1 }] $new]
    break
  }
}
if { $index > $last } {
  puts stderr "pin $pin of $name not found"
  exit 1
}
puts "chain $chain: $pin of $cell [string trim $name] now on $start_net, $skip flops bypassed"

set file [open $out_path w]
puts -nonewline $file [join $lines "\n"]
close $file
