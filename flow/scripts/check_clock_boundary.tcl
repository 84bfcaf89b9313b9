# Clock arrival at each sector's registers against the top's own, in the flat session

# Mean of early and late arrival at each register clock pin, as the SDC's
# budgets measure it, with the SRAM clock pins left out. The measure comes
# from the procedures that the SDC sources.
if { [info commands ::clock_arrival::latencies] == "" } {
  fail "the SDC loaded no clock arrival procedures"
  return
}
set memories [lmap cell [get_lib_cells -quiet */RM_IHPSG13_*] { get_name $cell }]
set arrivals [::clock_arrival::latencies $memories]
set regions [concat top $sectors]
set times [dict create]
if { [dict exists $arrivals clk] } {
  dict for {pin corners} [dict get $arrivals clk] {
    set name [get_full_name $pin]
    set region [expr { [regexp {^(u_sector[0-3])/} $name -> sector] ? $sector : "top" }]
    dict lappend times $region [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
}

# Each sector's mean against the top's
set offset_limit $::env(FLAT_CLOCK_OFFSET_NS)
set lines [list [format "%-10s %9s %9s %9s %9s %9s %9s" level registers mean min max spread offset]]
set all {}
foreach region $regions {
  if { ![dict exists $times $region] } {
    fail "no clk arrival can be read at the registers of $region"
    set mean($region) ""
    continue
  }
  set values [dict get $times $region]
  set all [concat $all $values]
  set mean($region) [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set offset [expr { $mean(top) == "" ? "" : $mean($region) - $mean(top) }]
  lappend lines [format "%-10s %9d %9.3f %9.3f %9.3f %9.3f %9s" $region [llength $values] $mean($region) $low $high \
    [expr { $high - $low }] [show $offset]]
  if { $offset != "" && abs($offset) > $offset_limit } {
    fail [format "%s clk arrival %.3f ns from the top's (%.3f against %.3f), beyond %s ns in %s at %s" $region $offset \
      $mean($region) $mean(top) $offset_limit $mode $corner]
  }
}
set flat_spread [expr { [llength $all] ? [tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all] : "" }]

# Summary and report
set line "clock $mode $corner: clk at the top's registers [show $mean(top)] ns"
foreach sector $sectors {
  if { $mean($sector) != "" && $mean(top) != "" } {
    append line [format ", %s %+.3f" $sector [expr { $mean($sector) - $mean(top) }]]
  }
}
append line ", flat spread [show $flat_spread] ns"
lappend summary $line

set file [open $report a]
puts $file "\n==== clk arrival at the registers (ns, mean of early and late; offset from the top's mean)"
puts $file [join $lines "\n"]
puts $file "flat spread [show $flat_spread] ns, offset limit $offset_limit ns"
close $file
