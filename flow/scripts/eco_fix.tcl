# Last fixes on the ECO's database: what sign-off's electrical and clock
# checks still find, then one more setup round on fresh parasitics
set ::clock_tree_built 1
set stage_input $::env(WORK_HOME)/12_eco.odb
set stage_output $::env(WORK_HOME)/12_eco_fix.odb

# A level without ECO rounds takes the ECO's database as it is
if { ![info exists ::env(ECO_ROUNDS)] } {
  read_db $stage_input
  write_db $stage_output
  exit
}

# Driver: the edits in a session of their own, then a setup round, each on
# its input's extraction scaled to the slow corner as sign-off scales it
if { ![info exists ::env(ECO_FIX_EDITS)] } {
  set scripts [file dirname [info script]]
  set edited $::env(WORK_HOME)/12_eco_fix_edits.odb
  proc extract_slow { odb spef } {
    set nominal [file rootname $spef]_nominal.spef
    set ::env(EXTRACT_ODB) $odb
    set ::env(EXTRACT_SPEF) $nominal
    exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) \
      [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
    set input [open $nominal]
    set output [open $spef w]
    while { [gets $input line] >= 0 } {
      if { [regexp {^\*C_UNIT 1 PF} $line] } {
        set line "*C_UNIT 1.12 PF"
      }
      puts $output $line
    }
    close $input
    close $output
    file delete $nominal
  }

  # One session of this script's edits, or one setup round, on a fresh
  # extraction of its input
  proc run_session { script input output } {
    extract_slow $input $::env(ECO_SPEF)
    set ::env(ECO_INPUT) $input
    set ::env(ECO_OUTPUT) $output
    exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
  }

  set ::env(ECO_CORNER) slow
  set ::env(ECO_SDC) [file dirname $::env(SDC_FILE)]/$::env(DESIGN_NAME).func.sdc
  set ::env(ECO_SPEF) $::env(WORK_HOME)/12_eco_fix_slow.spef
  set ::env(ECO_REPAIR) setup

  set ::env(ECO_FIX_EDITS) 1
  run_session [info script] $stage_input $edited
  unset ::env(ECO_FIX_EDITS)

  # Setup rounds until one finds nothing to change, at most three, since a
  # round's own new wires are only seen by the next one's extraction
  set input $edited
  for { set round 1 } { $round <= 3 } { incr round } {
    run_session $scripts/eco_round.tcl $input $::env(WORK_HOME)/12_eco_fix_setup_$round.odb
    set input $::env(ECO_OUTPUT)
    set file [open $input.cells]
    set cells [string trim [read $file]]
    close $file
    puts "ECO fix setup round $round: $cells cells"
    if { $cells == 0 } {
      break
    }
  }
  # The setup rounds size cells and can leave a net over its slew limit: a
  # sg13g2_nand2_1 drove 269 fF at 2.52 ns against 2.51. The edits run once
  # more on their result, then one last setup round.
  set ::env(ECO_FIX_EDITS) 1
  run_session [info script] $input $::env(WORK_HOME)/12_eco_fix_edits_2.odb
  unset ::env(ECO_FIX_EDITS)
  run_session $scripts/eco_round.tcl $::env(ECO_OUTPUT) $::env(WORK_HOME)/12_eco_fix_setup_last.odb
  set input $::env(ECO_OUTPUT)

  file copy -force $input $stage_output
  file delete $::env(ECO_SPEF)
  exit
}

# Edits session
set corner $::env(ECO_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(ECO_INPUT)
# The extraction comes before the constraints, as in an ECO round
read_spef $::env(ECO_SPEF)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/routing.tcl
source [file dirname [info script]]/rows.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(WORK_HOME)/reports
set_dont_use $::env(DONT_USE_CELLS)
read_spef $::env(ECO_SPEF)
set_propagated_clock [all_clocks]

# The clock rounds of the ECO stage leave each block's clock pin near its
# target. On this fresh extraction, a pin further off than the flat check
# allows stops the stage.
if { [info exists ::env(HARDENED_BLOCKS)] && [llength $::env(HARDENED_BLOCKS)] > 0 } {
  source [file dirname [info script]]/block_clock.tcl
  check_block_clock_pins $corner
}

set before [cell_states]
set incremental_args [incremental_route_setup]
remove_fillers
global_route -start_incremental

# Buffers of a block's outputs
# The ECO rounds buffer a slow driver at the driving cell's origin, which
# for a hardened block is its south-west corner: u_sector3/cfg_ack's buffer
# stood 1.5 mm from the pin, and the pin drove 247 fF to reach it. Such a
# buffer moves beside its pin.
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] -> pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      set buffer [$load getInst]
      if { ![string match eco_drive_* [$buffer getName]] } {
        continue
      }
      lassign [$buffer getLocation] x y
      if { abs($x - $pin_x) + abs($y - $pin_y) > 100 * $dbu } {
        lassign [nearest_row_point $pin_x $pin_y] x y
        $buffer setLocation $x $y
        puts "[$buffer getName] moved beside [$inst getName]/[[$iterm getMTerm] getName]"

        # Diodes that guarded the long wire to the old place go with it,
        # or the pin keeps driving that wire
        foreach other [[$iterm getNet] getITerms] {
          set diode [$other getInst]
          if { [[$diode getMaster] getName] != "sg13g2_antennanp" } {
            continue
          }
          lassign [$diode getLocation] diode_x diode_y
          if { abs($diode_x - $pin_x) + abs($diode_y - $pin_y) > 100 * $dbu } {
            puts "[$diode getName] taken off [[$iterm getNet] getName]"
            odb::dbInst_destroy $diode
          }
        }
      }
    }
  }
}

# Nets over a slew or capacitance limit on the extracted wires
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violations [sta::redirect_string_end]
set long_nets {}
foreach line [split $violations \n] {
  if { [regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name] } {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
    if { $net ni $long_nets && [$net getSigType] != "CLOCK" } {
      lappend long_nets $net
    }
  }
}

# Such a net whose loads all lie within 350 um of its driver is driven
# through a sg13g2_buf_4 beside the driver: a hold delay cell drove
# u_snap1's A_DIN[2] 250 um away at 0.606 ns against 0.595, and a single-size
# gate a cluster input register at 2.52 ns against 2.51, both under the
# estimates' margins.
set wire_reach [expr { 350 * $dbu }]
set wire_buffers 0
foreach net $long_nets {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  lassign [$driver getAvgXY] -> driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] -> x y
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { abs($x - $driver_x) + abs($y - $driver_y) > $wire_reach } {
      set loads {}
      break
    }
    lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  if { [llength $loads] > 0 } {
    lassign [nearest_row_point $driver_x $driver_y] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name eco_wire_buffer_$wire_buffers -net_name eco_wire_$wire_buffers
    puts "[$net getName]: [llength $loads] loads driven through a buffer beside the driver"
    incr wire_buffers
  }
}

# Slew, capacitance and fanout of the data nets
# repair_design works on placement estimates here: with the extraction alone
# it saw none of the nets that it made itself, and left a buffer of the
# smallest size beside a driver with the whole long wire behind it. The
# margins cover the estimates, which read the top's long wires lighter than
# its extraction, and the setup rounds, which size loads up.
estimate_parasitics -placement
repair_design -match_cell_footprint -slew_margin 20 -cap_margin 20

# Long wires
# A far load still hangs on most of a long wire after repair_design, which
# buffers at the driver: u_snap1's BIST address pins stood 850 to 1,150 um
# from their buffers, one of them 0.77 ns slow against 0.595 and another over
# the antenna ratio without diode credit. Loads more than 350 um from the
# driver of a net found above, or of a net into an SRAM input, get a string
# of buffers towards them, one every 350 um at most and the last beside
# them. The short last wire also keeps an SRAM pin clear of antenna repair,
# whose diode placement at a macro pin crashed the ECO rounds (a
# segmentation fault in dbInst::getBBox). Far loads go in groups, each with
# a string of its own: an SRAM's pins, or other loads by 350 um square. One
# string ending between the two snapshot SRAMs left each BIST enable pin
# 400 um of wire and a 1.084 ns edge against 1.0.
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && $net != "NULL" && $net ni $long_nets && [$net getSigType] != "CLOCK" } {
      lappend long_nets $net
    }
  }
}

foreach net $long_nets {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  lassign [$driver getAvgXY] -> driver_x driver_y
  set groups [dict create]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] -> x y
    if { ![$iterm isInputSignal] || abs($x - $driver_x) + abs($y - $driver_y) <= $wire_reach } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
      set group [$inst getName]
    } else {
      set group [list [expr { $x / $wire_reach }] [expr { $y / $wire_reach }]]
    }
    dict lappend groups $group [list [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] $x $y]
  }
  dict for {group loads} $groups {
    set far {}
    set xs 0
    set ys 0
    foreach load $loads {
      lassign $load pin x y
      lappend far $pin
      set xs [expr { $xs + $x }]
      set ys [expr { $ys + $y }]
    }
    set far_x [expr { $xs / [llength $far] }]
    set far_y [expr { $ys / [llength $far] }]
    set distance [expr { abs($far_x - $driver_x) + abs($far_y - $driver_y) }]
    set segments [expr { max(2, int(ceil($distance / double($wire_reach)))) }]
    for { set segment 1 } { $segment <= $segments } { incr segment } {
      set fraction [expr { $segment / double($segments) }]
      lassign [nearest_row_point [expr { $driver_x + ($far_x - $driver_x) * $fraction }] \
                 [expr { $driver_y + ($far_y - $driver_y) * $fraction }]] x y
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $far \
        -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name eco_wire_buffer_$wire_buffers -net_name eco_wire_$wire_buffers
      incr wire_buffers
    }
    puts [format "%s: %d loads %.0f um away, %d buffers" [$net getName] [llength $far] \
      [expr { $distance / double($dbu) }] $segments]
  }
}
puts "Long-wire buffers: $wire_buffers"

# Clock buffers over the fanout limit
# The kit's limit of 8 binds clock nets too, which repair_design leaves
# alone. A clock buffer with more loads gets them split west to east into
# groups of eight at most, each behind a new buffer of its own cell at the
# group's centre, so every load keeps the same number of levels.
proc clock_nets { } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] == "CLOCK" && [$net getFirstDriverInst] != "NULL" } {
      lappend nets $net
    }
  }
  return $nets
}

proc add_clock_buffer { driver_net master loads name } {
  set block [ord::get_db_block]
  set xs 0
  set ys 0
  foreach load $loads {
    lassign [$load getAvgXY] -> x y
    set xs [expr { $xs + $x }]
    set ys [expr { $ys + $y }]
  }
  # The edits run twice, so a name may be taken
  set base $name
  set index 0
  while { [$block findInst ${name}_buffer] != "NULL" || [$block findNet $name] != "NULL" } {
    set name ${base}_[incr index]
  }
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $net
  lassign [nearest_row_point [expr { $xs / [llength $loads] }] [expr { $ys / [llength $loads] }]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set split 0
foreach net [clock_nets] {
  set driver [$net getFirstDriverInst]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] -> x
      lappend loads [list $x $iterm]
    }
  }
  if { [llength $loads] <= 8 || ![string match sg13g2_buf* [[$driver getMaster] getName]] } {
    continue
  }
  set groups [expr { ([llength $loads] + 7) / 8 }]
  set size [expr { ([llength $loads] + $groups - 1) / $groups }]
  set sorted {}
  foreach load [lsort -real -index 0 $loads] {
    lappend sorted [lindex $load 1]
  }
  for { set group 0 } { $group < $groups } { incr group } {
    add_clock_buffer $net [$driver getMaster] [lrange $sorted [expr { $group * $size }] \
      [expr { ($group + 1) * $size - 1 }]] eco_clock_split_$split
    incr split
  }
  puts "[$driver getName]: [llength $loads] clock loads split over $groups buffers"
}

# Clock leaves that reach far
# A leaf of the tree may clock a register far from the rest of its sinks,
# as the two registers in the strip 1.2 mm above their leaf buffer, whose
# clock edge then missed the slew limit. Register clock pins more than
# 400 um from their leaf's driver get a buffer of the driver's cell beside
# them. Buffer inputs are left alone: the sectors' clock pins hang on long
# nets by design.
set far_leaves 0
foreach net [clock_nets] {
  set driver [$net getFirstDriverInst]
  if { ![string match sg13g2_buf* [[$driver getMaster] getName]] } {
    continue
  }
  lassign [[$driver findITerm X] getAvgXY] -> driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] != "CLK" } {
      continue
    }
    lassign [$iterm getAvgXY] -> x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > 400 * $dbu } {
      lappend far $iterm
    }
  }
  if { [llength $far] > 0 } {
    add_clock_buffer $net [$driver getMaster] $far eco_clock_far_$far_leaves
    puts "[$net getName]: [llength $far] register clock pins over 400 um from [$driver getName], buffered"
    incr far_leaves
  }
}

legalize_changed $before

# Every net of a new, resized or moved cell loses its wires here and is
# routed in the setup round that follows
set cells 0
foreach inst [changed_cells $before] {
  puts "ECO cell [$inst getName] ([[$inst getMaster] getName])"
  incr cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO edits: $cells cells"
global_route -end_incremental {*}$incremental_args -congestion_report_file $reports/12_fix_congestion.rpt

# The edits are routed here, so that the setup round's extraction sees their
# wires: left to that round, a new fanout buffer of the smallest size drove
# 297 fF unseen and cost the pair tests 0.5 ns. Antennas are left to the
# first setup round's repair, since repair_antennas crashed in this session
# (a segmentation fault in dbInst::getBBox, placing a diode), where diodes
# have been destroyed after the incremental route began.
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
check_placement
global_connect
detailed_route -output_drc $reports/12_fix_route_drc.rpt -verbose 1
check_antennas -report_file $reports/12_fix_antennas.rpt
if { ![design_is_routed] } {
  error "nets are left unrouted"
}
write_db $::env(ECO_OUTPUT)
