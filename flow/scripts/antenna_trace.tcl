# Strict antenna markers traced to their nets, and judged
set markers_path $::env(ANTENNA_MARKERS)
set summary_path $::env(ANTENNA_SUMMARY)
set ratio_fail $::env(ANTENNA_RATIO_FAIL)
set diode_cells $::env(ANTENNA_DIODE_CELLS)

set failures {}
proc fail { text } {
  lappend ::failures $text
}
proc count { number word } {
  return [expr { $number == 1 ? "$number $word" : "$number ${word}s" }]
}

# Databases: the level's own, and those of the blocks in its GDS
set path $::env(ANTENNA_DB)
if { ![file readable $path] } {
  puts "antenna-strict: FAIL, no database $path"
  exit 1
}
if { [file extension $path] == ".def" } {
  foreach lef $::env(ANTENNA_LEFS) {
    read_lef $lef
  }
  read_def $path
} else {
  read_db $path
}
set top_block [ord::get_db_block]

set block_paths {}
foreach entry $::env(ANTENNA_BLOCKS) {
  lassign [split $entry =] name block_path
  dict set block_paths $name $block_path
}
set blocks {}
proc block_of { name } {
  if { [dict exists $::blocks $name] } {
    return [dict get $::blocks $name]
  }
  set block NULL
  if { [dict exists $::block_paths $name] && [file readable [dict get $::block_paths $name]] } {
    set db [odb::dbDatabase_create]
    odb::read_db $db [dict get $::block_paths $name]
    set block [[$db getChip] getBlock]
  }
  dict set ::blocks $name $block
  return $block
}

# Instances of a block in bins of 20 um, for lookups by point
set grids {}
proc instances_at { block x y } {
  set bin [expr { 20 * [$block getDbUnitsPerMicron] }]
  if { ![dict exists $::grids $block] } {
    set grid {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      for { set i [expr { [$box xMin] / $bin }] } { $i <= [$box xMax] / $bin } { incr i } {
        for { set j [expr { [$box yMin] / $bin }] } { $j <= [$box yMax] / $bin } { incr j } {
          dict lappend grid $i,$j $inst
        }
      }
    }
    dict set ::grids $block $grid
  }
  set grid [dict get $::grids $block]
  set units [$block getDbUnitsPerMicron]
  set px [expr { round($x * $units) }]
  set py [expr { round($y * $units) }]
  set key [expr { $px / $bin }],[expr { $py / $bin }]
  set found {}
  if { [dict exists $grid $key] } {
    foreach inst [dict get $grid $key] {
      set box [$inst getBBox]
      if { $px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax] } {
        lappend found $inst
      }
    }
  }
  return $found
}

proc find_instance { block x y master } {
  foreach inst [instances_at $block $x $y] {
    if { [[$inst getMaster] getName] == $master } {
      return $inst
    }
  }
  return NULL
}

# Net of a marker: name, the gates it drives, whether a diode is on it, its
# drivers and ports
proc trace { block x y master pin prefix } {
  if { $pin == "-" } {
    return "gate in $master is not driven by a pin"
  }
  set inst [find_instance $block $x $y $master]
  if { $inst == "NULL" } {
    return "no $master at ($x, $y) in [$block getName]"
  }
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    return "$prefix[$inst getName]/$pin is not connected"
  }
  set net [$iterm getNet]
  set gates {}
  set drivers {}
  set diode no
  foreach iterm [$net getITerms] {
    set name $prefix[[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if { [[[$iterm getInst] getMaster] getName] in $::diode_cells } {
      set diode yes
    } elseif { [$iterm isInputSignal] } {
      lappend gates $name
    } elseif { [$iterm isOutputSignal] } {
      lappend drivers $name
    }
  }
  set ports [lmap bterm [$net getBTerms] { $bterm getName }]
  set note [expr { [llength $drivers] ? ", driven by [join $drivers {, }]" : ", no driver" }]
  if { [llength $ports] } {
    append note ", port [join $ports {, }]"
  }
  return [list $prefix[$net getName] $gates $diode $note $ports]
}

# Down the blocks on the path to the cell whose pin drives the gate
proc trace_path { path pin } {
  set block $::top_block
  set prefix ""
  set holder NULL
  set steps [split $path ";"]
  foreach step [lrange $steps 0 end-1] {
    lassign [split $step @,] master x y
    set holder [find_instance $block $x $y $master]
    if { $holder == "NULL" } {
      return "no $master at ($x, $y) in [$block getName]"
    }
    if { [block_of $master] == "NULL" } {
      return "inside $prefix[$holder getName], and no database of $master"
    }
    set prefix $prefix[$holder getName]/
    set block [block_of $master]
  }
  lassign [split [lindex $steps end] @,] master x y
  set traced [trace $block $x $y $master $pin $prefix]
  if { $holder != "NULL" && [llength $traced] == 5 && [llength [lindex $traced 4]] } {
    set outside [lmap port [lindex $traced 4] {
      set iterm [$holder findITerm $port]
      expr { $iterm != "NULL" && [$iterm getNet] != "NULL" ? [[$iterm getNet] getName] : "-" }
    }]
    lset traced 3 "[lindex $traced 3], on [join $outside {, }] outside [$holder getName]"
  }
  return $traced
}

# Markers
if { ![file readable $markers_path] } {
  puts "antenna-strict: FAIL, no marker table $markers_path"
  exit 1
}
set file [open $markers_path]
set lines [split [string trim [read $file]] \n]
close $file
if { [lindex $lines 0] != "# category layer limit ratio x1 y1 x2 y2 path pin" } {
  puts "antenna-strict: FAIL, $markers_path is not a marker table"
  exit 1
}

set nets {}
set markers 0
foreach line [lrange $lines 1 end] {
  set fields [split $line \t]
  if { [llength $fields] != 10 } {
    fail "marker line can't be read: $line"
    continue
  }
  lassign $fields category layer limit ratio x1 y1 x2 y2 path pin
  incr markers
  set where [format "(%.2f, %.2f)" [expr { ($x1 + $x2) / 2 }] [expr { ($y1 + $y2) / 2 }]]
  if { $path == "-" } {
    set traced "no gate under the marker"
  } else {
    set traced [trace_path $path $pin]
  }
  if { [llength $traced] != 5 } {
    fail "$category marker at $where, ratio $ratio, not traced: $traced"
    continue
  }
  lassign $traced name gates diode note
  # The allowance up to the fail ratio holds for the cumulative metal ratios only
  if { ![string match {Ant.[be]_*} $category] || ![string is double -strict $ratio] } {
    fail "$category marker at $where on $name, ratio $ratio against $limit, a rule without an allowance"
    continue
  }
  if { $ratio < $limit } {
    fail "$category marker at $where on $name reads $ratio, under its own limit $limit"
    continue
  }
  if { ![dict exists $nets $name] } {
    dict set nets $name [dict create layers {} worst 0 worst_layer - limit $limit gates $gates diode $diode \
      note $note]
  }
  dict with nets $name {
    if { $layer ni $layers } {
      lappend layers $layer
    }
    if { $ratio > $worst } {
      set worst $ratio
      set worst_layer $layer
    }
  }
}

# Judgement: above the fail ratio fails, between the limit and it is listed
set report {}
set listed 0
set above 0
foreach name [lsort [dict keys $nets]] {
  dict with nets $name {
    set state listed
    if { $worst > $ratio_fail } {
      set state FAIL
      incr above
      fail "$name: ratio $worst at $worst_layer, above $ratio_fail"
    } else {
      incr listed
    }
    lappend report [format "%s %s: %s, worst %.2f at %s (limit %g), drives %s, %s%s" $state $name \
      [join $layers ,] $worst $worst_layer $limit [expr { [llength $gates] ? [join $gates {, }] : "no gate" }] \
      [expr { $diode ? "diode" : "no diode" }] $note]
  }
}
foreach text $failures {
  lappend report "FAIL $text"
}
set verdict [expr { [llength $failures] ? "FAIL" : "pass" }]
lappend report "antenna-strict: $verdict, [count $markers {marker shape}], [count $above net] above $ratio_fail,\
  [count $listed net] listed up to $ratio_fail"

set file [open $summary_path w]
puts $file [join $report \n]
close $file
puts [join $report \n]
exit [expr { [llength $failures] ? 1 : 0 }]
