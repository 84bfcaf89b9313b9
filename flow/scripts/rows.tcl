# The nearest point on a row, where a new buffer can be legalized
proc nearest_row_point { x y } {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_x [expr { min(max($x, [$box xMin]), [$box xMax] - 6000) }]
    set distance [expr { abs($row_x - $x) + abs([$box yMin] - $y) }]
    if { $best == "" || $distance < [lindex $best 0] } {
      set best [list $distance $row_x [$box yMin]]
    }
  }
  return [lrange $best 1 2]
}
