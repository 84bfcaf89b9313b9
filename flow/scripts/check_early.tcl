# Placement check for CI: constraints, endpoints, macros and supplies after global placement
set stage_input $::env(CHECK_ODB)
source [file dirname [info script]]/load.tcl

set failures {}

# Constraints that match nothing, or that STA refuses
foreach line [split $sdc_messages "\n"] {
  if { [regexp {(WARNING|ERROR) STA-[0-9]+} $line] } {
    lappend failures "constraint: $line"
  }
}

# Unconstrained endpoints, unclocked registers, loops
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [utl::teeStringEnd]
foreach line [split $setup_messages "\n"] {
  if { [string trim $line] != "" } {
    lappend failures "check_setup: $line"
  }
}

# Macros: legal only if the cells around them legalize and nothing overlaps.
# The cells are legalized here in memory; the database is not written.
# check_placement leaves macros that overlap each other or the core edge to
# the macro placer, so those are checked here.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if { ![$inst isFixed] && [$inst getPlacementStatus] != "FIRM" } {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not FIRM or FIXED"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
       || [$box yMax] > [$core yMax] } {
    lappend failures "macro [$inst getName] reaches outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [string compare [$inst getName] [$other getName]] < 0
         && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
}
if { [catch { detailed_placement } message] } {
  lappend failures "detailed_placement: $message"
}
if { [catch { check_placement -verbose } message] } {
  lappend failures "check_placement: $message"
}

# Supply pins and grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    lappend failures "check_power_grid $net: $message"
  }
}

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "check_early: [llength $failures] failures on $stage_input"
  exit 1
}
puts "check_early: pass on $stage_input"
