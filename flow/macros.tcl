set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      regexp {(\d+)\D*$} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# Places a macro with its lower left corner at x, y (um), then moves it up and east by less than a track,
# so that its pins lie on the M4 tracks and its pin edge on an M5 track. Neighbours are kept 0.1 um apart
# for this.
proc place_on_tracks {inst x y orientation} {
  global micron tech block
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  set box [[$inst findITerm {addr_in[0]}] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set shift {}
  foreach {layer_name along} {M5 x M4 y} {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    if {$along eq "x"} {
      set origin [lindex [$grid getGridPatternX 0] 0]
      set step [lindex [$grid getGridPatternX 0] 2]
      set value $pin_x
    } else {
      set origin [lindex [$grid getGridPatternY 0] 0]
      set step [lindex [$grid getGridPatternY 0] 2]
      set value $pin_y
    }
    lappend shift [expr {($step - ($value - $origin) % $step) % $step}]
  }
  lassign [$inst getLocation] location_x location_y
  $inst setLocation [expr {$location_x + [lindex $shift 0]}] [expr {$location_y + [lindex $shift 1]}]
  $inst setPlacementStatus FIRM
}

set ways [macros_of $block fakeram_256x128]
set reverse_maps [macros_of $block fakeram7_256x32]
set partition_caches [macros_of $block fakeram7_128x64]
if {[llength $ways] != 8 || [llength $reverse_maps] != 8 || [llength $partition_caches] != 2} {
  utl::error FLW 921 "Expected 8, 8 and 2 macros, found [llength $ways], [llength $reverse_maps] and [llength $partition_caches]."
}

set core_left [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set way_width [expr {double([[[lindex $ways 0] getMaster] getWidth]) / $micron}]
set map_width [expr {double([[[lindex $reverse_maps 0] getMaster] getWidth]) / $micron}]
set map_height [expr {double([[[lindex $reverse_maps 0] getMaster] getHeight]) / $micron}]
set cache_width [expr {double([[[lindex $partition_caches 0] getMaster] getWidth]) / $micron}]
set cache_height [expr {double([[[lindex $partition_caches 0] getMaster] getHeight]) / $micron}]

# MACRO ROW
# Six pairs from west to east: reverse-map columns 0/1 and 2/3, way pairs (0,1) to (6,7), reverse-map
# columns 4/5 and 6/7. Pairs stand back to back. In a pair the west member is turned R180 and the east
# one MX, so both pin edges face the channel between them and the read-data pins face north.
set row_bottom [expr {$core_bottom + $::env(SOUTH_BAND)}]
set gap 0.1
set channel [expr {($core_right - $core_left - 4 * $map_width - 8 * $way_width - 6 * $gap) / 6}]
if {$channel < 15} {
  utl::error FLW 922 "The macro channels would be [format %.2f $channel] um wide, less than 15 um."
}
set pairs {}
lappend pairs [list [lrange $reverse_maps 0 1] [lrange $reverse_maps 2 3] $map_width]
foreach pair {0 1 2 3} {
  lappend pairs [list [list [lindex $ways [expr {2 * $pair}]]] [list [lindex $ways [expr {2 * $pair + 1}]]] $way_width]
}
lappend pairs [list [lrange $reverse_maps 4 5] [lrange $reverse_maps 6 7] $map_width]

set x $core_left
foreach pair $pairs {
  lassign $pair west_column east_column width
  set y $row_bottom
  foreach inst $west_column {
    place_on_tracks $inst $x $y R180
    set y [expr {$y + double([[$inst getMaster] getHeight]) / $micron + $gap}]
  }
  set x [expr {$x + $width + $channel}]
  set y $row_bottom
  foreach inst $east_column {
    place_on_tracks $inst $x $y MX
    set y [expr {$y + double([[$inst getMaster] getHeight]) / $micron + $gap}]
  }
  set x [expr {$x + $width + $gap}]
}

# PARTITION CACHE
# Both macros stand in the southeast corner of the south band, beside the fabric pins, pins facing west.
set x [expr {$core_right - $cache_width - $gap}]
set y $core_bottom
foreach inst $partition_caches {
  place_on_tracks $inst $x $y R0
  set y [expr {$y + $cache_height + $gap}]
}
