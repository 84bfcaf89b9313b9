# Scan shift results against the stitcher's chain report

source [file join [file dirname [info script]] report_tools.tcl]

# Stitched length and contents of each chain, by scan_in index
proc stitched_chains { path } {
  set chains [dict create]
  foreach line [read_lines $path] {
    if { [regexp {^chain ([0-9]+) length ([0-9]+) flops} $line -> index length] } {
      dict set chains $index [list $length "own flops"]
    } elseif { [regexp {^chain ([0-9]+) prefix ([0-9]+) flops .* ahead of (\S+) chain ([0-9]+) of ([0-9]+)} \
                  $line -> index prefix sector sector_chain length] } {
      dict set chains $index [list [expr { $prefix + $length }] \
        "$prefix top flops, then $sector chain $sector_chain ($length)"]
    } elseif { [string trim $line] != "" } {
      puts stderr "unread line in $path: $line"
      exit 1
    }
  }
  if { [dict size $chains] == 0 } {
    puts stderr "no chains in $path"
    exit 1
  }
  return $chains
}

# Longest chain, which sets the length of the shift
if { [lindex $argv 0] == "longest" } {
  set longest 0
  dict for {index chain} [stitched_chains [lindex $argv 1]] {
    set longest [expr { max($longest, [lindex $chain 0]) }]
  }
  puts $longest
  exit 0
}

lassign $argv -> level chain_path log_path out_path
set chains [stitched_chains $chain_path]

# Simulation results
set measured [dict create]
set finished 0
set shifted 0
foreach line [read_lines $log_path] {
  if { [regexp {^SHIFT chains ([0-9]+) cycles ([0-9]+)} $line -> count shifted] } {
    if { $count != [dict size $chains] } {
      puts stderr "the bench has $count chains, the chain report [dict size $chains]"
      exit 1
    }
  } elseif { [regexp {^CHAIN ([0-9]+) measured none} $line -> index] } {
    dict set measured $index -1
  } elseif { [regexp {^CHAIN ([0-9]+) measured ([0-9]+) compared ([0-9]+)} $line -> index delay compared] } {
    dict set measured $index $delay
  } elseif { [string match "SHIFT DONE*" $line] } {
    set finished 1
  }
}

set failures {}
if { !$finished } {
  lappend failures "the simulation did not finish"
}

# One row a chain
set rows {}
set lengths {}
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] expected contents
  set length [expr { [dict exists $measured $index] ? [dict get $measured $index] : -1 }]
  if { $length < 0 } {
    set shown "none"
    lappend failures "chain $index: the pattern did not come out in $shifted cycles"
  } else {
    set shown $length
    lappend lengths $length
    if { $length != $expected } {
      lappend failures "chain $index: $length flops, the stitcher reports $expected"
    }
  }
  lappend rows [list $index "scan_in\[$index\] to scan_out\[$index\]" $contents $shown $expected \
    [expr { $length == $expected ? "pass" : "FAIL" }]]
}

# Spread over the measured chains, against the shortest
set spread_limit 10.0
set spread_text "not measured"
if { [llength $lengths] == [dict size $chains] } {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr { 100.0 * ($longest - $shortest) / $shortest }]
  set spread_text [format "%d to %d flops, %.1f%% (limit %.0f%%)" $shortest $longest $spread $spread_limit]
  if { $spread > $spread_limit } {
    lappend failures [format "chain lengths spread %.1f%%" $spread]
  }
}

# Report
set headings {chain name contents measured stitched result}
set title "Scan shift of $level"
set out [open $out_path w]
puts $out $title
puts $out [string repeat "=" [string length $title]]
puts $out ""
puts $out "Written by tb/gls/scan_report.tcl from the shift simulation and the chain report."
puts $out "Shifted $shifted cycles in shift mode (scan_en high, and test_mode high at the top)."
puts $out "A chain passes when the pattern comes out unchanged after exactly the stitched"
puts $out "number of flops."
puts $out ""
puts $out [rst_table $headings $rows]
puts $out ""
puts $out "Spread: $spread_text"
puts $out ""
if { [llength $failures] == 0 } {
  puts $out "Result: PASS"
} else {
  puts $out "Result: FAIL"
  puts $out ""
  foreach failure $failures {
    puts $out "- $failure"
  }
}
close $out

puts [join [read_lines $out_path] "\n"]
exit [expr { [llength $failures] > 0 }]
