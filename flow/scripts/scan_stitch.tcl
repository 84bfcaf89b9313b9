# Scan stitching by location, after global placement
set stage_input $::env(WORK_HOME)/5_global_place.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/rows.tcl

# Scan flops are the cells that scan_replace gave test pins
set flops {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] != "NULL" } {
    lappend flops $inst
  }
}
puts "Scan flops: [llength $flops]"

# Flops that must not end a chain. The first stage of a two-flop synchronizer
# (register meta of sync_2ff) would have scan_out sample a metastable node.
# A flop on another clock than the clk port's, the register port's behind its
# clock mux, would hand that clock's data to a scan_out that the functional
# constraints time against clk, a crossing with no synchronizer.
proc is_sync_first_stage { inst } {
  return [regexp {\.meta(\\?\[[0-9]+\\?\])?\$} [$inst getName]]
}

proc ends_no_chain { inst } {
  set core_clock [[[ord::get_db_block] findBTerm clk] getNet]
  return [expr { [is_sync_first_stage $inst] || [[$inst findITerm CLK] getNet] != $core_clock }]
}

proc inst_x { inst } {
  return [lindex [$inst getLocation] 0]
}
proc inst_y { inst } {
  return [lindex [$inst getLocation] 1]
}

# Order flops as a serpentine: rows about 40 um high, each crossing the other
# way, with an even number of rows so that the chain ends on the side where
# it started
proc serpentine { insts start_east } {
  set by_y [lsort -command {apply {{a b} { expr { [inst_y $a] - [inst_y $b] } }}} $insts]
  set height [expr { ([inst_y [lindex $by_y end]] - [inst_y [lindex $by_y 0]]) \
    / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
  set rows [expr { max(2, 2 * round($height / 80.0)) }]
  set count [llength $by_y]
  set order {}
  for { set row 0 } { $row < $rows } { incr row } {
    set first [expr { $row * $count / $rows }]
    set last [expr { ($row + 1) * $count / $rows - 1 }]
    set members [lsort -command {apply {{a b} { expr { [inst_x $a] - [inst_x $b] } }}} \
      [lrange $by_y $first $last]]
    if { ($row % 2 == 0) == $start_east } {
      set members [lreverse $members]
    }
    lappend order {*}$members
  }
  return $order
}

# Split flops into equal bands by height, one band a chain
proc bands { insts count } {
  set by_y [lsort -command {apply {{a b} { expr { [inst_y $a] - [inst_y $b] } }}} $insts]
  set total [llength $by_y]
  set result {}
  for { set band 0 } { $band < $count } { incr band } {
    lappend result [lrange $by_y [expr { $band * $total / $count }] \
      [expr { ($band + 1) * $total / $count - 1 }]]
  }
  return $result
}

proc net_of_output { inst } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_q"]
    $iterm connect $net
  }
  return $net
}

# Chain the flops from source_net; returns the net at the chain's end
proc stitch { source_net order } {
  if { [ends_no_chain [lindex $order end]] } {
    set index [expr { [llength $order] - 1 }]
    while { $index > 0 && [ends_no_chain [lindex $order $index]] } {
      incr index -1
    }
    set keep [lindex $order $index]
    set order [linsert [lreplace $order $index $index] end $keep]
  }
  set net $source_net
  foreach flop $order {
    set scan_input [$flop findITerm SCD]
    $scan_input disconnect
    $scan_input connect $net
    set net [net_of_output $flop]
  }
  return [list $net $order]
}

# Scan enable to every flop
set scan_enable [[$block findBTerm scan_en] getNet]
foreach flop $flops {
  set pin [$flop findITerm SCE]
  $pin disconnect
  $pin connect $scan_enable
}

# Split pins into groups of at most size by halving along the longer side
proc pin_groups { pins size } {
  if { [llength $pins] <= $size } {
    return [list $pins]
  }
  set xs [lmap pin $pins { lindex [$pin getAvgXY] 1 }]
  set ys [lmap pin $pins { lindex [$pin getAvgXY] 2 }]
  set index [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sorted [lsort -integer -command [list apply {{index a b} {
    expr { [lindex [$a getAvgXY] $index] - [lindex [$b getAvgXY] $index] }
  }} $index] $pins]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [pin_groups [lrange $sorted 0 [expr { $half - 1 }]] $size] \
    [pin_groups [lrange $sorted $half end] $size]]
}

# A balanced buffer tree on scan_en, eight loads a buffer, each buffer at the
# middle of its loads. The resizer's fanout repair strings small buffers five
# deep on this net, which costs 2 ns of the functional budget that the free
# scan_en is timed against.
set pins {}
foreach iterm [$scan_enable getITerms] {
  if { [$iterm isInputSignal] } {
    lappend pins $iterm
  }
}
set level 0
while { [llength $pins] > 8 } {
  set drivers {}
  set index 0
  set master [[ord::get_db] findMaster [expr { $level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8" }]]
  foreach group [pin_groups $pins 8] {
    set name scan_en_tree_${level}_$index
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    set xs [lmap pin $group { lindex [$pin getAvgXY] 1 }]
    set ys [lmap pin $group { lindex [$pin getAvgXY] 2 }]
    lassign [nearest_row_point [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }] \
      [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach pin $group {
      $pin disconnect
      $pin connect $net
    }
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $scan_enable
    lappend drivers [$buffer findITerm A]
    incr index
  }
  puts "scan_en tree level $level: $index buffers"
  set pins $drivers
  incr level
}

# Drive a scan output port from a chain's end, dropping the tie that held it
proc drive_port { port_name net } {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set old_net [$bterm getNet]
  if { $old_net != "NULL" } {
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if { [string match sg13g2_tie* [[$inst getMaster] getName]] } {
        odb::dbInst_destroy $inst
      }
    }
    $bterm disconnect
    if { [llength [$old_net getITerms]] == 0 } {
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $net
}

proc port_net { port_name } {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $port_name]
    $bterm connect $net
  }
  return $net
}

proc chain_length_um { order } {
  set length 0
  for { set i 1 } { $i < [llength $order] } { incr i } {
    set a [lindex $order [expr { $i - 1 }]]
    set b [lindex $order $i]
    incr length [expr { abs([inst_x $a] - [inst_x $b]) + abs([inst_y $a] - [inst_y $b]) }]
  }
  return [expr { $length / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

set chain_report [open $::env(WORK_HOME)/scan_chains.txt w]
source $::env(DESIGN_DIR)/scan_stitch.tcl
close $chain_report

# Supplies of the cells added in this stage
global_connect

write_db $::env(WORK_HOME)/6_scan_stitch.odb
