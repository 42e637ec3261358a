# every third M7 track across the block is kept free for the top level
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set grid [$block findTrackGrid $layer]
set half_width [expr { [$layer getWidth] / 2 }]
set die [$block getDieArea]
set reserved 0
set index 0
foreach x [$grid getGridX] {
  if { $index % 3 == 0 } {
    odb::dbObstruction_create $block $layer [expr { $x - $half_width }] [$die yMin] \
      [expr { $x + $half_width }] [$die yMax]
    incr reserved
  }
  incr index
}
utl::info FLW 930 "Reserved $reserved of $index M7 tracks for the top level."
