# Die height over width of a final database, against the specification's outline
set path $::env(OUTLINE_ODB)
set low $::env(OUTLINE_RATIO_MIN)
set high $::env(OUTLINE_RATIO_MAX)

if { ![file readable $path] } {
  puts "outline: FAIL, no database $path"
  exit 1
}
if { [catch { read_db $path } message] } {
  puts "outline: FAIL, $path can't be read: $message"
  exit 1
}
set block [ord::get_db_block]
if { $block == "NULL" } {
  puts "outline: FAIL, $path holds no block"
  exit 1
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr { double([$die dx]) / $dbu }]
set height [expr { double([$die dy]) / $dbu }]
if { $width <= 0 || $height <= 0 } {
  puts "outline: FAIL, die area of [$block getName] is empty"
  exit 1
}
set ratio [expr { $height / $width }]

puts [format "outline: %s die %.2f um wide, %.2f um tall" [$block getName] $width $height]
puts [format "outline: height / width %.3f, allowed %s to %s" $ratio $low $high]
if { $ratio < $low || $ratio > $high } {
  puts "outline: FAIL"
  exit 1
}
puts "outline: pass"
