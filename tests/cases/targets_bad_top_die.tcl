# The top's die 20 um taller, as release 1.0.1's band nearly was
set block [ord::get_db_block]
set die [$block getDieArea]
set taller [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $taller}]]
