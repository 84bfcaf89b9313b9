# Flat timing of bbv_top with its four sectors, one mode and corner a session
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set report $reports/$mode.$corner.rpt
set summary_file $reports/$mode.$corner.summary
file delete -force $report $summary_file
set summary [list "flat $mode $corner: not timed"]
sta::set_thread_count $::env(FLAT_THREADS)

set failures {}
proc fail { text } {
  lappend ::failures $text
}

# The FAIL lines go after whatever the report already holds
proc finish { } {
  set file [open $::report a]
  foreach failure $::failures {
    puts $file "FAIL $failure"
    puts "FAIL $failure"
  }
  close $file
  set result [expr { [llength $::failures] ? "FAIL, [llength $::failures] failures" : "pass" }]
  lappend ::summary "flat $::mode $::corner: $result"
  set file [open $::summary_file w]
  puts $file [join $::summary "\n"]
  close $file
  puts [join $::summary "\n"]
  exit [expr { [llength $::failures] > 0 }]
}

proc number { value what } {
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    fail "$what can't be read (got '$value')"
    return ""
  }
  return $value
}

proc heading { text } {
  set file [open $::report a]
  puts $file "\n==== $text"
  close $file
}

proc show { value } {
  if { $value == "" } {
    return "?"
  }
  return [format %.3f $value]
}

# Inputs: each level's netlist and parasitics as its sign-off run extracted
# them, with maximum RC at the slow corner and minimum RC at the fast one
proc corner_spef { folder corner } {
  set files [glob -nocomplain $folder/parasitics/${corner}_*.spef]
  return [expr { [llength $files] == 1 ? [lindex $files 0] : "$folder/parasitics/${corner}_*.spef" }]
}
set top_netlist $::env(FLAT_TOP_RESULTS)/layout/final.v
set sector_netlist $::env(FLAT_SECTOR_RESULTS)/layout/final.v
set top_spef [corner_spef $::env(FLAT_TOP_RESULTS) $corner]
set sector_spef [corner_spef $::env(FLAT_SECTOR_RESULTS) $corner]
set sdc $::env(FLAT_CONSTRAINTS)/bbv_top.$mode.sdc
if { [llength $::env(FLAT_LIBS)] == 0 } {
  fail "no Liberty files for the $corner corner"
}
foreach file [list {*}$::env(FLAT_LIBS) $top_netlist $sector_netlist $top_spef $sector_spef $sdc] {
  if { ![file readable $file] } {
    fail "missing $file"
  }
}
if { [llength $failures] > 0 } {
  finish
}

# Kit and SRAM Liberty of this corner, the lists that ORFS reads at each level
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Both levels' netlists, linked flat under bbv_top
read_verilog $sector_netlist
read_verilog $top_netlist
link_design bbv_top
set sectors {u_sector0 u_sector1 u_sector2 u_sector3}
foreach sector $sectors {
  set cell [get_cells -quiet $sector]
  if { [llength $cell] != 1 || [get_property $cell ref_name] != "bbv_sector"
       || ![get_property $cell is_hierarchical] } {
    fail "$sector is not linked to the bbv_sector netlist"
  }
}
if { [llength $failures] > 0 } {
  finish
}

# The top's parasitics, and the sector's under each instance
proc read_parasitics { } {
  read_spef $::top_spef
  foreach sector $::sectors {
    read_spef -path $sector $::sector_spef
  }
}
read_parasitics

# The top's mode constraints with propagated clocks. Loads set by the SDC
# reach a net's reduced model only when the SPEF is read again, so we read
# it twice.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics

# Annotation. A driver without a load is left out, since no path runs
# through it.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set unannotated {}
set unloaded {}
set partial {}
set section ""
foreach line $annotation {
  if { [regexp {^Found ([0-9]+) unannotated drivers} $line -> count] } {
    set section unannotated
    set unannotated_count $count
  } elseif { [regexp {^Found ([0-9]+) partially unannotated drivers} $line -> count] } {
    set section partial
    set partial_count $count
  } elseif { $section == "unannotated" && [regexp {^ (\S+)$} $line -> pin_name] } {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if { $net == "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1 } {
      lappend unloaded $pin_name
    } else {
      lappend unannotated $pin_name
    }
  } elseif { $section == "partial" && [regexp {^ (\S+)$} $line -> pin_name] } {
    lappend partial $pin_name
  }
}
if { ![info exists unannotated_count] || ![info exists partial_count]
     || $unannotated_count != [llength $unannotated] + [llength $unloaded] || $partial_count != [llength $partial] } {
  fail "the annotation report can't be read"
}
foreach pin_name [concat $unannotated $partial] {
  set level [expr { [regexp {^(u_sector[0-3])/} $pin_name -> sector] ? "$sector, from $sector_spef" : "top, from $top_spef" }]
  if { [lsearch -exact $unannotated $pin_name] >= 0 } {
    fail "net of $pin_name has no parasitics ($level)"
  } else {
    fail "net of $pin_name is only partly annotated ($level)"
  }
}

# Worst slack and TNS, recovery and removal included
foreach {check side} {setup max hold min} {
  set worst($check) [number [worst_slack -$side] "worst $check slack"]
  set total($check) [number [total_negative_slack -$side] "$check TNS"]
}

# Paths across the sector boundary
set boundary_inputs [get_pins u_sector*/* -filter "direction == input"]
set boundary_outputs [get_pins u_sector*/* -filter "direction == output"]
foreach {check side} {setup max hold min} {
  set slacks {}
  foreach pins [list $boundary_inputs $boundary_outputs] {
    foreach path [find_timing_paths -path_delay $side -through $pins -group_path_count 1] {
      lappend slacks [get_property $path slack]
    }
  }
  if { [llength $slacks] == 0 } {
    set boundary($check) [number "" "$check slack across the sector boundary"]
  } else {
    set boundary($check) [number [tcl::mathfunc::min {*}$slacks] "$check slack across the sector boundary"]
  }
}

foreach check {setup hold} {
  foreach value [list $worst($check) $boundary($check)] {
    if { $value != "" && $value < 0 } {
      fail "$check slack [show $value] ns in $mode at $corner"
      break
    }
  }
}
set summary [list [format \
  "flat %s %s: setup %s ns (TNS %s), hold %s ns (TNS %s), across sectors setup %s hold %s, %d nets unannotated" \
  $mode $corner [show $worst(setup)] [show $total(setup)] [show $worst(hold)] [show $total(hold)] \
  [show $boundary(setup)] [show $boundary(hold)] [expr { [llength $unannotated] + [llength $partial] }]]]

# Report
set file [open $report w]
puts $file "[lindex $summary 0]\n"
puts $file "Netlists: $top_netlist, $sector_netlist"
puts $file "Parasitics: $top_spef, $sector_spef under [join $sectors {, }]"
puts $file "Constraints: $sdc"
puts $file "Liberty: [join $::env(FLAT_LIBS) {, }]\n"
puts $file [join $annotation "\n"]
if { [llength $unloaded] > 0 } {
  puts $file "Of the unannotated drivers, [llength $unloaded] drive no load and are left out."
}
close $file
set options {-format full_clock_expanded -fields {slew cap fanout} -digits 3}
foreach {check side} {setup max hold min} {
  heading "$check, whole design"
  report_checks -path_delay $side -group_path_count 5 {*}$options >> $report
  heading "$check, from the top or a sector into a sector"
  report_checks -path_delay $side -through $boundary_inputs -group_path_count 5 {*}$options >> $report
  heading "$check, out of a sector"
  report_checks -path_delay $side -through $boundary_outputs -group_path_count 5 {*}$options >> $report
  heading "$check, sector to sector"
  report_checks -path_delay $side -through $boundary_outputs -through $boundary_inputs -group_path_count 5 \
    {*}$options >> $report
}

source [file dirname [info script]]/check_clock_boundary.tcl

finish
