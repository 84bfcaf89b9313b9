# Hand-off constraints read as an integrator reads them, in a plain OpenSTA
# session with the hand-off netlist. The timer only warns of a name that the
# netlist lacks, so every message it gives counts as a failure.
set sdc $::env(CHECK_SDC)
set problems {}

# Liberty and netlist
sta::redirect_string_begin
set status [catch {
  foreach lib $::env(CHECK_LIBERTY) {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_DESIGN)
} message]
set messages [sta::redirect_string_end]
if { $status } {
  lappend problems "netlist: $message"
}
foreach line [split [string trim $messages] \n] {
  if { $line != "" } {
    lappend problems "netlist: $line"
  }
}

# Constraints
if { ![llength $problems] } {
  sta::redirect_string_begin
  set status [catch { read_sdc $sdc } message]
  set messages [sta::redirect_string_end]
  if { $status } {
    lappend problems $message
  }
  foreach line [split [string trim $messages] \n] {
    if { $line != "" } {
      lappend problems $line
    }
  }
}

if { [llength $problems] } {
  puts "FAIL $sdc"
  foreach problem $problems {
    puts "  $problem"
  }
  exit 1
}
puts "PASS $sdc"
