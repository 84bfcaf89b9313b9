# Supply feed points for sign-off's IR drop: the ends of the TopMetal2 straps
# at the die's east and west edges, written as the [power] sources table of the configuration
set stage_input $::env(WORK_HOME)/results/6_final.odb
read_db $stage_input
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

set lines {}
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "TopMetal2" } {
        continue
      }
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
      set half [expr { ([$box yMax] - [$box yMin]) / 2.0 / $dbu }]
      if { [$box xMax] - [$box xMin] < ([$die xMax] - [$die xMin]) / 2 } {
        continue
      }
      if { [$box xMin] - [$die xMin] < 20 * $dbu } {
        lappend points [format {["TopMetal2", %.2f, %.2f]} [expr { [$box xMin] / double($dbu) + $half }] $y]
      }
      if { [$die xMax] - [$box xMax] < 20 * $dbu } {
        lappend points [format {["TopMetal2", %.2f, %.2f]} [expr { [$box xMax] / double($dbu) - $half }] $y]
      }
    }
  }
  if { [llength $points] == 0 } {
    error "no TopMetal2 strap of $net_name crosses the die"
  }
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
}
set file [open $::env(POWER_SOURCES_OUT) w]
puts $file "# Written by flow/scripts/power_sources.tcl from the routed top"
puts $file "# Supply feed points at the die's east and west edges, one at each end of every TopMetal2 strap"
puts $file {[power]}
puts $file [join $lines "\n"]
close $file
puts "Feed points written to $::env(POWER_SOURCES_OUT)"
