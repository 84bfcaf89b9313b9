# Electrical and timing repair on the routed database, with extracted parasitics
set ::clock_tree_built 1
set stage_input $::env(WORK_HOME)/11_detail_route.odb

# A level may instead run repair rounds (ECO_ROUNDS, each CORNER:MODE:REPAIR
# with setup or hold), each an openroad session of its own with one corner
# loaded: with both, a generated clock takes the slow corner's latency at the
# fast one too, and the repair would chase misses that sign-off doesn't see.
# Each round reads an extraction of the database it starts from, with the
# capacitance scaled as sign-off scales it.
if { [info exists ::env(ECO_ROUNDS)] } {
  set odb $stage_input
  set constraints [file dirname $::env(SDC_FILE)]
  set nominal $::env(WORK_HOME)/12_eco_nominal.spef
  set extracted ""
  foreach round $::env(ECO_ROUNDS) {
    lassign [split $round :] corner mode repair
    # A clock round repeats on its own result until one changes nothing, at
    # most four times, since a moved clock pin or a delayed core tree is
    # measured only on the next extraction
    set passes [expr { $repair == "clock" ? 4 : 1 }]
    for { set pass 1 } { $pass <= $passes } { incr pass } {
      set name 12_eco_${corner}_${mode}_$repair[expr { $pass > 1 ? "_$pass" : "" }]
      if { $extracted != $odb } {
        set ::env(EXTRACT_ODB) $odb
        set ::env(EXTRACT_SPEF) $nominal
        exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) [file dirname [info script]]/extract.tcl \
          >@ stdout 2>@ stderr
        set extracted $odb
      }
      set spef $::env(WORK_HOME)/$name.spef
      set scale [dict get {slow 1.12 fast 0.88 typ 1} $corner]
      set input [open $nominal]
      set output [open $spef w]
      while { [gets $input line] >= 0 } {
        if { [regexp {^\*C_UNIT 1 PF} $line] } {
          set line "*C_UNIT $scale PF"
        }
        puts $output $line
      }
      close $input
      close $output

      set ::env(ECO_CORNER) $corner
      set ::env(ECO_REPAIR) $repair
      set ::env(ECO_SDC) $constraints/$::env(DESIGN_NAME).$mode.sdc
      set ::env(ECO_SPEF) $spef
      set ::env(ECO_INPUT) $odb
      set ::env(ECO_OUTPUT) $::env(WORK_HOME)/$name.odb
      exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) [file dirname [info script]]/eco_round.tcl \
        >@ stdout 2>@ stderr
      file delete $spef
      # A round that changed nothing leaves the extraction valid for the next
      set file [open $::env(ECO_OUTPUT).cells]
      set cells [string trim [read $file]]
      close $file
      if { $cells > 0 } {
        set odb $::env(ECO_OUTPUT)
      }
      puts "ECO round $round, pass $pass: $cells cells"
      if { $cells == 0 } {
        break
      }
    }
  }
  file copy -force $odb $::env(WORK_HOME)/12_eco.odb
  exit
}

# A level may pass its routed database on without the repairs (ECO_REPAIRS = 0)
if { [info exists ::env(ECO_REPAIRS)] && !$::env(ECO_REPAIRS) } {
  read_db $stage_input
  write_db $::env(WORK_HOME)/12_eco.odb
  exit
}
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/routing.tcl
source [file dirname [info script]]/rows.tcl
set_propagated_clock [all_clocks]

set incremental_args [incremental_route_setup]
set_dont_use $::env(DONT_USE_CELLS)

# Sign-off reads the slow corner with 12% more wire capacitance than these
# nominal rules, so the repairs keep the same margins as the earlier stages.
# The routed wires are extracted in a session of their own.
set spef $::env(WORK_HOME)/12_eco_routed.spef
set ::env(EXTRACT_ODB) $stage_input
set ::env(EXTRACT_SPEF) $spef
exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) [file dirname [info script]]/extract.tcl \
  >@ stdout 2>@ stderr
read_spef $spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/12_drv_before.rpt

# New and resized cells need room, so the fill goes while they are placed
remove_fillers
set before [cell_states]

global_route -start_incremental

# Macro inputs with slow edges
# A macro input whose edge is slower than 0.45 ns here gets a buffer in the
# first row beside its pin. The resizer's own repair places its buffers by
# wire-load estimates on a routed database, up to 400 um from the pin.
set rerouted {}
set slow_pins 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    if { $slew < 0.45 } {
      continue
    }
    lassign [$iterm getAvgXY] -> x y
    lassign [nearest_row_point $x $y] row_x row_y
    lappend rerouted $net
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $pin \
      -location [list [expr { $row_x / double($dbu) }] [expr { $row_y / double($dbu) }]] \
      -buffer_name eco_slew_buffer_$slow_pins -net_name eco_slew_$slow_pins
    lappend rerouted [$iterm getNet]
    puts [format "%s: %.3f ns, buffered" [$inst getName]/[[$iterm getMTerm] getName] $slew]
    incr slow_pins
  }
}
puts "Macro inputs buffered: $slow_pins"

repair_timing -setup -setup_margin 0.1 -skip_last_gasp -match_cell_footprint
repair_timing -hold -hold_margin 0.05 -match_cell_footprint
detailed_placement

# Every net with a new, resized or moved cell is routed again
set changed 0
foreach inst [changed_cells $before] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
}
foreach net $rerouted {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "Nets routed again after the repair: $changed"
global_route -end_incremental {*}$incremental_args -congestion_report_file $reports/12_congestion.rpt

filler_placement {sg13g2_fill_1 sg13g2_fill_2}
check_placement
global_connect
set route_args [list -output_drc $reports/12_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Rerouted nets can break antenna rules that the routed database met:
# diodes and another routing pass, a few rounds
set round 0
while { [check_antennas -report_file $reports/12_antennas_$round.rpt] && $round < 3 } {
  remove_fillers
  repair_antennas sg13g2_antennanp
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $reports/12_antennas.rpt
if { ![design_is_routed] } {
  error "nets are left unrouted"
}

report_design_area

write_db $::env(WORK_HOME)/12_eco.odb
