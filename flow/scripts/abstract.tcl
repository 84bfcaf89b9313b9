# Views of a routed level, one corner a session: with several corners
# loaded, the fast view would get the slow corner's clock-to-output
set ::env(CORNERS) $::env(ABSTRACT_CORNER)
set ::clock_tree_built 1
set stage_input $::env(WORK_HOME)/results/6_final.odb
source [file dirname [info script]]/load.tcl
set_propagated_clock [all_clocks]
read_spef $::env(WORK_HOME)/results/6_final.spef

set views $::env(WORK_HOME)/abstract
file mkdir $views

# The views come from the routed level and its extraction with the kit's
# nominal rules, so the slow and fast views carry nominal wire parasitics
set design $::env(DESIGN_NAME)
set note "routed $design, extracted with nominal rules"

# The timing model must not carry the input driver into every arc
set_drive 0 [all_inputs]
set liberty $views/${design}_$::env(ABSTRACT_CORNER).lib
write_timing_model -library_name ${design}_$::env(ABSTRACT_CORNER) $liberty
set file [open $liberty]
set text [read $file]
close $file
set file [open $liberty w]
puts $file "/* $note */"
puts -nonewline $file $text
close $file

if { $::env(ABSTRACT_CORNER) == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  set file [open $views/$design.lef]
  set text [read $file]
  close $file
  set file [open $views/$design.lef w]
  puts $file "# $note"
  puts -nonewline $file $text
  close $file
  file copy -force $::env(WORK_HOME)/scan_chains.txt $views/$design.scan
}
