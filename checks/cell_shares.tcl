proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb_file [setting CELL_SHARES_ODB build/orfs/results/asap7/fussen_atu/base/6_final.odb]
set outline_file [setting CELL_SHARES_OUTLINE flow/outline.mk]
set hold_limit [setting CELL_SHARES_HOLD_LIMIT 10]
set slvt_limit [setting CELL_SHARES_SLVT_LIMIT 28]
set failures {}

proc fail {message} {
  puts "SHARES FAIL $message"
  exit 1
}

foreach limit [list $hold_limit $slvt_limit] {
  if {![string is double -strict $limit]} {
    fail "limit $limit is no number"
  }
}

# OUTLINE
foreach path [list $odb_file $outline_file] {
  if {![file readable $path]} {
    fail "$path cannot be read"
  }
}
set stream [open $outline_file]
set outline_text [read $stream]
close $stream
foreach key {DIE_AREA CORE_AREA} {
  if {![regexp -line "^export $key = (\\S+) (\\S+) (\\S+) (\\S+)\\s*$" $outline_text -> x0 y0 x1 y1]} {
    fail "$outline_file gives no $key"
  }
  set outline($key) [list $x0 $y0 $x1 $y1]
}
set planned_utilization ""
regexp {at ([0-9.]+)% utilization} $outline_text -> planned_utilization

read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb_file holds no block"
}
set dbu [$block getDbUnitsPerMicron]

foreach {key box} [list DIE_AREA [$block getDieArea] CORE_AREA [$block getCoreArea]] {
  set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set expected [lmap value $outline($key) {expr {round($value * $dbu)}}]
  if {$found ne $expected} {
    set found_um [lmap value $found {format %.3f [expr {double($value) / $dbu}]}]
    lappend failures "$key of the database is {$found_um}, $outline_file gives {$outline($key)}"
  }
}
lassign $outline(CORE_AREA) x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]

# CELLS
# Taps, fillers and decaps (LEF classes CORE WELLTAP and CORE SPACER) are physical only and counted
# apart from the standard cells. Repair names every hold buffer it inserts hold<N>.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT \
  ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
array set count {cells 0 hold 0 physical 0 macros 0}
array set area {cells 0.0 hold 0.0 physical 0.0 macros 0.0}
set vt_counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$type eq "BLOCK"} {
    set kind macros
  } elseif {$type in $physical_types || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    set kind physical
  } elseif {[string match CORE* $type]} {
    set kind cells
  } else {
    lappend failures "[$inst getName] has master $master_name of class $type, which is neither cell nor macro"
    continue
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + $cell_area}]
  if {$kind ne "cells"} {
    continue
  }

  if {![regexp {_(L|R|SL)$} $master_name -> vt]} {
    lappend failures "[$inst getName] has master $master_name with no threshold voltage suffix"
    continue
  }
  dict incr vt_counts $vt

  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    if {![regexp {^(BUF|HB)} $master_name]} {
      lappend failures "[$inst getName] is named as a hold buffer, its master is $master_name"
    }
    incr count(hold)
    set area(hold) [expr {$area(hold) + $cell_area}]
  }
}
if {$count(cells) == 0} {
  fail "$odb_file holds no standard cell"
}

# SHARES
set hold_share [expr {100.0 * $area(hold) / $area(cells)}]
set slvt_share [expr {100.0 * [dict get $vt_counts SL] / $count(cells)}]
set utilization [expr {100.0 * ($area(cells) + $area(macros)) / $core_area}]
if {$hold_share > $hold_limit} {
  lappend failures [format "hold buffers are %.2f%% of the cell area, above %s%%" $hold_share $hold_limit]
}
if {$slvt_share > $slvt_limit} {
  lappend failures [format "SLVT cells are %.2f%% of the cells, above %s%%" $slvt_share $slvt_limit]
}

puts ""
puts "Cell shares of $odb_file"
puts [format "%-34s %10s %12s %9s %9s" item count "area um2" share limit]
puts [format "%-34s %10d %12.1f" "standard cells" $count(cells) $area(cells)]
puts [format "%-34s %10d %12.1f %8.2f%% %8s%%" "hold buffers, share of cell area" $count(hold) $area(hold) $hold_share $hold_limit]
foreach {vt label} {L LVT R RVT} {
  puts [format "%-34s %10d %12s %8.2f%%" "$label cells, share of cells" [dict get $vt_counts $vt] "" \
    [expr {100.0 * [dict get $vt_counts $vt] / $count(cells)}]]
}
puts [format "%-34s %10d %12s %8.2f%% %8s%%" "SLVT cells, share of cells" [dict get $vt_counts SL] "" $slvt_share $slvt_limit]
puts [format "%-34s %10d %12.1f" "macros" $count(macros) $area(macros)]
puts [format "%-34s %10d %12.1f" "taps, fillers and decaps (apart)" $count(physical) $area(physical)]
puts [format "%-34s %10s %12.1f" "core area of $outline_file" "" $core_area]
puts [format "%-34s %10s %12.1f %8.2f%%" "utilization, cells and macros" "" [expr {$area(cells) + $area(macros)}] $utilization]
if {$planned_utilization ne ""} {
  puts "The outline was derived for $planned_utilization% utilization."
}
puts ""

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "SHARES FAIL $failure"
  }
  exit 1
}
puts "SHARES PASS"
