# Worst static IR drop of a sector and of the top, added, against the limit for the whole path
package require json

lassign $argv sector_report top_report limit
set failures {}
proc fail { text } {
  lappend ::failures $text
}

# The figures of one level's sign-off report
proc drop_figures { level path } {
  if { ![file readable $path] } {
    fail "$level: no sign-off report $path"
    return {}
  }
  set file [open $path]
  set text [read $file]
  close $file
  if { [catch { json::json2dict $text } report] } {
    fail "$level: $path can't be read as JSON"
    return {}
  }
  set figures {}
  foreach name {ir_drop_pct ir_drop_mv} {
    if { ![dict exists $report figures $name] } {
      fail "$level: no $name figure in $path"
      continue
    }
    set value [dict get $report figures $name]
    if { ![string is double -strict $value] || $value < 0 || $value > 100000 } {
      fail "$level: $name in $path is '$value', not a drop"
      continue
    }
    dict set figures $name $value
  }
  return $figures
}

if { ![string is double -strict $limit] || $limit <= 0 } {
  fail "limit '$limit' is not a percentage"
}
set sector [drop_figures bbv_sector $sector_report]
set top [drop_figures bbv_top $top_report]

# A sector's drop counts from its own supply pins, where the top's ends, so
# the two add
if { [dict exists $sector ir_drop_pct] && [dict exists $top ir_drop_pct] && [llength $failures] == 0 } {
  set total [expr { [dict get $sector ir_drop_pct] + [dict get $top ir_drop_pct] }]
  puts [format "IR drop: bbv_sector %.3f%% (%.1f mV) + bbv_top %.3f%% (%.1f mV) = %.3f%%, limit %s%%" \
    [dict get $sector ir_drop_pct] [dict get $sector ir_drop_mv] [dict get $top ir_drop_pct] \
    [dict get $top ir_drop_mv] $total $limit]
  if { $total > $limit } {
    fail [format "sector and top together drop %.3f%%, above %s%%" $total $limit]
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] > 0 } {
  puts "check_ir_split: [llength $failures] failures"
  exit 1
}
puts "check_ir_split: pass"
