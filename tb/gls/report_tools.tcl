# Procedures shared by the report scripts

proc read_lines { path } {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}

# Simple reStructuredText table, columns as wide as their longest entry
proc rst_table { headings rows } {
  set widths {}
  for { set column 0 } { $column < [llength $headings] } { incr column } {
    set width [string length [lindex $headings $column]]
    foreach row $rows {
      set width [expr { max($width, [string length [lindex $row $column]]) }]
    }
    lappend widths $width
  }
  set rule [join [lmap width $widths { string repeat "=" $width }] "  "]
  set lines [list $rule]
  foreach values [linsert $rows 0 $headings] {
    set cells {}
    foreach width $widths value $values {
      lappend cells [format "%-${width}s" $value]
    }
    lappend lines [string trimright [join $cells "  "]]
    if { [llength $lines] == 2 } {
      lappend lines $rule
    }
  }
  lappend lines $rule
  return [join $lines "\n"]
}
