# Memory-test report of the first MBIST run in a bench log, one row an instance

source [file join [file dirname [info script]] report_tools.tcl]

# With -expect-faults we exit with 0 when the run failed exactly as the case
# file's model expects, with at least one failing instance
set expect_faults 0
if { [lindex $argv 0] == "-expect-faults" } {
  set expect_faults 1
  set argv [lrange $argv 1 end]
}
lassign $argv log_path case_path out_path

# Instances by result register, in the order of the register map
set instances {}
lappend instances [list 0x022 u_snapshot.u_snap0.u_macro {A}]
lappend instances [list 0x023 u_snapshot.u_snap1.u_macro {A}]
for { set sector 0 } { $sector < 4 } { incr sector } {
  set base [expr { 0x200 * ($sector + 1) }]
  for { set bank 0 } { $bank < 3 } { incr bank } {
    lappend instances [list [format 0x%03x [expr { $base + 1 + $bank }]] u_sector$sector.u_bank$bank.u_macro {A B}]
  }
  lappend instances [list [format 0x%03x [expr { $base + 4 }]] u_sector$sector.u_lookup.u_macro {A}]
}

# The model's results after the case's first MBIST
set expected [dict create]
set in_first 0
foreach line [read_lines $case_path] {
  if { [regexp {^TASK mbist } $line] } {
    set in_first 1
  } elseif { $in_first && [regexp {^RD ([0-9a-f]+) ([0-9a-f]+) ffffffff} $line -> address value] } {
    dict set expected [format 0x%03x 0x$address] [expr 0x$value]
  } elseif { $in_first && ![regexp {^(RD|FAULT|#)} $line] } {
    break
  }
}

# Bench log
set period ""
set verdict "no verdict"
set start ""
set done ""
set later 0
set reads [dict create]
set windows {}
foreach line [read_lines $log_path] {
  if { [regexp {clock period ([0-9.]+) ns} $line -> value] } {
    set period $value
  } elseif { [regexp {^BENCH (PASS|FAIL)} $line -> value] } {
    set verdict "BENCH $value"
  } elseif { [regexp {^BIST_START ([0-9.]+)} $line -> time] } {
    if { $start == "" } {
      set start $time
    } elseif { $done != "" } {
      set later 1
    }
  } elseif { [regexp {^BIST_DONE ([0-9.]+)} $line -> time] } {
    if { $start != "" && $done == "" } {
      set done $time
    }
  } elseif { [regexp {^REG_READ ([0-9a-f]+) ([0-9a-f]+) ([0-9.]+)} $line -> address value time] } {
    # The last read before the next start, since a read taken by the core
    # before bist_done rose can be acknowledged after it
    if { $done != "" && !$later } {
      dict set reads [format 0x%03x 0x$address] [expr 0x$value]
    }
  } elseif { [regexp {^BIST_PORT (\S+) macro (\S+) port ([AB]) first ([0-9.]+) last ([0-9.]+) writes ([0-9]+) } \
                $line -> path macro port first last writes] && [regexp { reads ([0-9]+)$} $line -> port_reads] } {
    if { $start != "" && $done == "" && $first >= $start } {
      regsub {^.*?\.dut\.} $path "" path
      regsub {\.u_gls_port_[ab]$} [string map {"\\" "" " " ""} $path] "" path
      lappend windows [list $path $macro $port $last [expr { $writes + $port_reads }]]
    }
  }
}

set failures {}
set instance_failures 0
set mbist_limit 6000
if { $verdict != "BENCH PASS" } {
  lappend failures "the bench reports '$verdict'"
}
if { $period == "" || $start == "" || $done == "" } {
  lappend failures "the log has no complete MBIST run"
  set period 1.0
  set start 0.0
  set done 0.0
}
set total_cycles [expr { round(($done - $start) / $period) }]
if { $total_cycles > $mbist_limit } {
  lappend failures "bist_done rose $total_cycles cycles after the start"
}

proc cycles_after_start { time } {
  global start period
  return [expr { round(($time - $start) / $period) }]
}

# One row an instance. March C- makes 10 accesses a word on each port.
set port_operations 2560
set rows {}
foreach instance $instances {
  lassign $instance register path ports
  set macro "?"
  set tested {}
  set last_time $start
  foreach port $ports {
    set operations 0
    foreach window $windows {
      lassign $window window_path window_macro window_port window_last window_operations
      if { $window_path == $path && $window_port == $port } {
        set macro $window_macro
        incr operations $window_operations
        set last_time [expr { max($last_time, $window_last) }]
      }
    }
    lappend tested "$port $operations"
    if { $operations != $port_operations } {
      lappend failures "$path port $port: $operations BIST accesses, expected $port_operations"
    }
  }

  if { [dict exists $reads $register] } {
    set value [dict get $reads $register]
    set shown [format %08x $value]
    set is_done [expr { $value & 1 }]
    set failed [expr { ($value >> 1) & 1 }]
    set result [expr { !$is_done ? "not done" : ($failed ? "FAIL" : "pass") }]
    set first [expr { $failed ? [format "%s 0x%02x" [expr { ($value >> 2) & 1 ? "B" : "A" }] \
      [expr { ($value >> 8) & 0xff }]] : "-" }]
    if { !$is_done || $failed } {
      lappend failures "$path: $result, register $register reads $shown"
      incr instance_failures
    }
  } else {
    set shown "not read"
    set is_done 0
    set result "not read"
    set first "-"
    lappend failures "$path: register $register was not read after the run"
  }

  set model "-"
  if { [dict exists $expected $register] } {
    set model [format %08x [dict get $expected $register]]
    if { $model != $shown } {
      lappend failures "$path: register $register reads $shown, the model expects $model"
    }
  } else {
    lappend failures "$path: the case file gives no result for register $register"
  }

  lappend rows [list $path $macro [join $tested ", "] $register $shown $model \
    [expr { $is_done ? "yes" : "no" }] $result $first [cycles_after_start $last_time]]
}

# BIST_STATUS after the run
set status "was not read"
if { [dict exists $reads 0x021] } {
  set value [dict get $reads 0x021]
  set status [format "read %08x (busy %d, done %d, fail %d)" $value [expr { $value & 1 }] \
    [expr { ($value >> 1) & 1 }] [expr { ($value >> 2) & 1 }]]
  if { [dict exists $expected 0x021] && $value != [dict get $expected 0x021] } {
    lappend failures [format "BIST_STATUS reads %08x, the model expects %08x" $value [dict get $expected 0x021]]
  }
} else {
  lappend failures "BIST_STATUS was not read after the run"
}

# Report
set headings {instance macro "accesses by port" register value model done result "first failure" cycles}
set title "Memory test of bbv_top"
set out [open $out_path w]
puts $out $title
puts $out [string repeat "=" [string length $title]]
puts $out ""
puts $out "Written by tb/gls/memory_report.tcl from the bench log of [file tail $case_path]."
puts $out "Values are the BIST result registers as the bench read them through the register"
puts $out "port after the first run, next to the values that the case file's model expects."
puts $out "Accesses are counted at each macro's BIST pins, and cycles run from the start"
puts $out "write to the instance's last BIST access."
puts $out ""
puts $out [rst_table $headings $rows]
puts $out ""
puts $out "bist_done rose $total_cycles cycles after the start (limit $mbist_limit), and BIST_STATUS then $status."
puts $out "Bench: $verdict."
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

if { $expect_faults } {
  set as_expected [expr { $instance_failures > 0 && [llength $failures] == $instance_failures }]
  puts [expr { $as_expected ? "The report fails on the injected faults, at the model's addresses." :
    "The report does not fail as the injected faults should make it." }]
  exit [expr { !$as_expected }]
}
exit [expr { [llength $failures] > 0 }]
