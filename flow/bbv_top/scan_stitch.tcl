# Top chains: four of the top's own, and where the top has more flops than a
# sector chain, short segments of top flops ahead of the sector chains, so
# that all twenty chains shift about the same length

set sector_lengths [dict create]
set file [open $::env(SECTOR_SCAN_REPORT)]
foreach line [split [read $file] "\n"] {
  if { [regexp {^chain ([0-9]+) length ([0-9]+)} $line -> index length] } {
    dict set sector_lengths $index $length
  }
}
close $file
set sector_total 0
dict for {index length} $sector_lengths {
  incr sector_total $length
}
set chain_count $::env(SCAN_CHAINS)
set target [expr { (4 * $sector_total + [llength $flops]) / double(4 * [dict size $sector_lengths] + $chain_count) }]
puts [format "Scan target %.1f flops a chain" $target]

# Prefix segments, each from the flops nearest to its sector's scan input
set free $flops
if { [llength $flops] > $chain_count * $target } {
  for { set sector 0 } { $sector < 4 } { incr sector } {
    set inst [$block findInst u_sector$sector]
    dict for {index length} $sector_lengths {
      set count [expr { int(floor($target)) - $length }]
      set port_index [expr { 4 * $sector + $index }]
      set sector_pin [$inst findITerm scan_in\[$index\]]
      if { $count <= 0 } {
        continue
      }
      lassign [$sector_pin getAvgXY] -> pin_x pin_y
      set by_distance [lsort -real -index 0 [lmap flop $free {
        list [expr { abs([inst_x $flop] - $pin_x) + abs([inst_y $flop] - $pin_y) }] $flop
      }]]
      set segment {}
      foreach pair [lrange $by_distance 0 [expr { $count - 1 }]] {
        lappend segment [lindex $pair 1]
      }
      set free [lmap pair [lrange $by_distance $count end] { lindex $pair 1 }]

      # Walk from the pin to the nearest flop left each time, then shift the
      # other way, so that the chain ends beside the pin. Taken in order of
      # distance alone, consecutive flops lie on opposite sides of a ring
      # round the pin, and the segments then took 448 mm of wire.
      set walk {}
      set x $pin_x
      set y $pin_y
      while { [llength $segment] > 0 } {
        set best 0
        set best_distance inf
        for { set i 0 } { $i < [llength $segment] } { incr i } {
          set flop [lindex $segment $i]
          set distance [expr { abs([inst_x $flop] - $x) + abs([inst_y $flop] - $y) }]
          if { $distance < $best_distance } {
            set best $i
            set best_distance $distance
          }
        }
        set flop [lindex $segment $best]
        lappend walk $flop
        set segment [lreplace $segment $best $best]
        set x [inst_x $flop]
        set y [inst_y $flop]
      }
      set segment [lreverse $walk]
      $sector_pin disconnect
      lassign [stitch [port_net scan_in\[$port_index\]] $segment] end_net order
      $sector_pin connect $end_net
      puts $chain_report [format "chain %d prefix %d flops wire %.0f um ahead of u_sector%d chain %d of %d" \
        $port_index [llength $order] [chain_length_um $order] $sector $index $length]
    }
  }
}

# The top's own chains, in bands across the die
set index 0
foreach band [bands $free $chain_count] {
  set port_index [expr { 4 * [dict size $sector_lengths] + $index }]
  lassign [stitch [port_net scan_in\[$port_index\]] [serpentine $band 0]] end_net order
  drive_port scan_out\[$port_index\] $end_net
  puts $chain_report [format "chain %d length %d flops wire %.0f um first %s last %s" \
    $port_index [llength $order] [chain_length_um $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}
