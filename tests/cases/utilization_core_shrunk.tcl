# CORE BOX
# The core shrinks to 80% of its width and height about its center, which
# takes a 53% design well over 60%.
set shrink 0.8

set block [ord::get_db_block]
set box [$block getCoreArea]
set half_width [expr {round($shrink * [$box dx] / 2)}]
set half_height [expr {round($shrink * [$box dy] / 2)}]
set x [$box xCenter]
set y [$box yCenter]
$block setCoreArea [odb::new_Rect [expr {$x - $half_width}] [expr {$y - $half_height}] \
    [expr {$x + $half_width}] [expr {$y + $half_height}]]
set dbu [$block getDbUnitsPerMicron]
puts [format "case: core shrunk to %.2f x %.2f um" [expr {2.0 * $half_width / $dbu}] [expr {2.0 * $half_height / $dbu}]]
