# Constraints of one mode as the timer holds them on the final database. The
# committed files count the port budgets from the mean clock arrival through
# a procedure of the sign-off installation, which resolves here, with the tree
# built and both RC corners annotated, to a register's clock pin that
# write_sdc names as -reference_pin.
set ::clock_tree_built 1
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_ODB)

# Parasitics before the constraints, so the mean arrival is measured on them
read_spef -corner slow $::env(HANDOFF_SPEF_MAX)
read_spef -corner fast $::env(HANDOFF_SPEF_MIN)

set mode $::env(HANDOFF_MODE)
read_sdc [file dirname $::env(SDC_FILE)]/$::env(DESIGN_NAME).$mode.sdc
set_propagated_clock [all_clocks]

set written $::env(HANDOFF_SDC).written
write_sdc -no_timestamp $written

# Supply ports
# The database has VDD and VSS as ports, which [get_ports *] in the committed
# loads takes in, but the netlist has no supply ports. Their commands are left
# out, so that every name in the file is one of the netlist's.
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    lappend supplies [$bterm getName]
  }
}

# Clocks by name
# write_sdc names a clock bare in its clock commands, where the port of the
# same name (clk) would match too, so we name it by get_clocks.
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}

set input [open $written]
set output [open $::env(HANDOFF_SDC) w]
puts $output "# $::env(DESIGN_NAME), $mode mode: written by the timer from the constraints read on the routed"
puts $output "# database. The reasons for its exceptions and case analysis are given in the committed constraints."
set dropped 0
set command ""
while { [gets $input line] >= 0 } {
  append command $line
  if { [string index $line end] == "\\" } {
    append command \n
    continue
  }
  set ports {}
  foreach {match names} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $command] {
    lappend ports {*}$names
  }
  set named {}
  foreach port $ports {
    if { $port in $supplies } {
      lappend named $port
    }
  }
  if { [llength $named] && [llength $named] == [llength $ports] } {
    incr dropped
  } elseif { [llength $named] } {
    error "supply ports [join $named] share a constraint with signal ports: $command"
  } else {
    if { [regexp {^(set_clock_(?:uncertainty|latency|transition) .*) ([^\s\[\]]+)$} $command -> head name]
         && $name in $clocks } {
      set command "$head \[get_clocks {$name}\]"
    }
    puts $output $command
  }
  set command ""
}
close $input
close $output
file delete $written
puts "Supply port commands left out: $dropped"
