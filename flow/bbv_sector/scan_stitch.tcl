# Sector chains: four horizontal bands, each entering and leaving on the east edge

set chain_count $::env(SCAN_CHAINS)
set index 0
foreach band [bands $flops $chain_count] {
  lassign [stitch [port_net scan_in\[$index\]] [serpentine $band 1]] end_net order
  drive_port scan_out\[$index\] $end_net
  puts $chain_report [format "chain %d length %d flops wire %.0f um first %s last %s" \
    $index [llength $order] [chain_length_um $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}
