# Sector views for the top, one corner a session: with several corners
# loaded, the fast view would get the slow corner's clock-to-output
set ::env(CORNERS) $::env(ABSTRACT_CORNER)
set stage_input $::env(WORK_HOME)/7_detail_place.odb
source [file dirname [info script]]/load.tcl

set views $::env(WORK_HOME)/abstract
file mkdir $views

# The placed sector has no clock tree, and its bare clock net would give the
# views 4 pF on clk and 4.7 ns of latency. A trial tree, not saved, gives
# them a latency and a clock pin load like the finished sector's. The kit's
# fanout limit of 8 binds the tree too.
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100 \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The views come from the placed sector, so the top's figures that rest on
# them are estimates until the sector is routed
set note "estimate: placed bbv_sector, trial clock tree, placement parasitics"

# The timing model must not carry the input driver into every arc
set_drive 0 [all_inputs]
set liberty $views/bbv_sector_$::env(ABSTRACT_CORNER).lib
write_timing_model -library_name bbv_sector_$::env(ABSTRACT_CORNER) $liberty
set file [open $liberty]
set text [read $file]
close $file
set file [open $liberty w]
puts $file "/* $note */"
puts -nonewline $file $text
close $file

if { $::env(ABSTRACT_CORNER) == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/bbv_sector.lef
  set file [open $views/bbv_sector.lef]
  set text [read $file]
  close $file
  set file [open $views/bbv_sector.lef w]
  puts $file "# $note"
  puts -nonewline $file $text
  close $file
  file copy -force $::env(WORK_HOME)/scan_chains.txt $views/bbv_sector.scan
}
