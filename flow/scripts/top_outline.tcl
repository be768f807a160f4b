# Top outline from the partition abstracts

# Prints die width and height, then the core's upper corner, in um. The height
# stacks a port-buffer strip, a slice, a channel and the scoreboard; the width is
# 1.6 times that, and the west column takes what the row of slices leaves.
set channel 12.0
set south_strip 10.8
set edge 1.08
set sizes {dts_slice {75.0 188.0} dts_scoreboard {130.0 65.0}}
foreach lef $argv {
  set channel_id [open $lef]
  set text [read $channel_id]
  close $channel_id
  if {[regexp {MACRO\s+(\w+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $text -> name width height]} {
    dict set sizes $name [list $width $height]
  }
}
lassign [dict get $sizes dts_slice] slice_width slice_height
lassign [dict get $sizes dts_scoreboard] board_width board_height
set height [expr {$south_strip + $slice_height + $channel + $board_height + $edge}]
set height [expr {ceil($height / 2.16) * 2.16}]
set width [expr {ceil(1.6 * $height / 0.432) * 0.432}]
puts [format "%.3f %.3f %.3f %.3f" $width $height [expr {$width - $edge}] [expr {$height - $edge}]]
