read_db $::env(RESULTS_DIR)/$::env(PLACED_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

proc um {value} {
  global micron
  return [expr {$value / $micron}]
}

proc macros_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      regexp {(\d+)\D*$} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# UTILIZATION
# The outline holds the cells and macros at 52% before placement, so the placed design with its repair
# buffers and taps stays between that and 68%.
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
puts [format "Core %.2f x %.2f um (%.2f:1), placed utilization %.1f%%" $core_width $core_height [expr {$core_width / $core_height}] $utilization]
if {$utilization < 52.0 || $utilization > 68.0} {
  fail [format "placed utilization %.1f%% lies outside 52%% to 68%%" $utilization]
}
if {abs($core_width / $core_height - 1.6) > 0.1} {
  fail [format "core aspect %.2f:1 is not near 1.6:1" [expr {$core_width / $core_height}]]
}

# MACRO ROW
set ways [macros_of fakeram_256x128]
set reverse_maps [macros_of fakeram7_256x32]
set partition_caches [macros_of fakeram7_128x64]
if {[llength $ways] != 8 || [llength $reverse_maps] != 8 || [llength $partition_caches] != 2} {
  fail "expected 8, 8 and 2 macros, found [llength $ways], [llength $reverse_maps] and [llength $partition_caches]"
}
set row_bottom [um [[[lindex $ways 0] getBBox] yMin]]
set row_top [um [[[lindex $ways 0] getBBox] yMax]]
set south_band [expr {$row_bottom - [um [$core yMin]]}]
set north_band [expr {[um [$core yMax]] - $row_top}]
puts [format "South band %.1f um, macro row %.1f um, north band %.1f um" $south_band [expr {$row_top - $row_bottom}] $north_band]
if {abs($south_band - $::env(SOUTH_BAND)) > 1.0 || $north_band < 28.0} {
  fail [format "the macro row stands %.1f um above the core, and %.1f um below its top" $south_band $north_band]
}

# West to east: reverse-map columns 0/1 and 2/3, way pairs, reverse-map columns 4/5 and 6/7. The west
# member of each pair is R180 and the east one MX.
set columns {}
foreach group {{0 1} {2 3}} {
  lappend columns [lmap index $group {lindex $reverse_maps $index}]
}
foreach way $ways {
  lappend columns [list $way]
}
foreach group {{4 5} {6 7}} {
  lappend columns [lmap index $group {lindex $reverse_maps $index}]
}
set previous_east -1
set position -1
foreach column $columns {
  incr position
  set expected [expr {$position % 2 ? "MX" : "R180"}]
  foreach inst $column {
    set box [$inst getBBox]
    if {[$inst getOrient] ne $expected} {
      fail "[$inst getName] is [$inst getOrient], not $expected"
    }
    if {[$box yMin] < [[[lindex $ways 0] getBBox] yMin] || [$box yMax] > [[[lindex $ways 0] getBBox] yMax] + 200} {
      fail "[$inst getName] leaves the macro row"
    }
    if {[$box xMin] < $previous_east} {
      fail "[$inst getName] is out of the row's west-to-east order"
    }

    # Pin edge toward the pair's channel, read data in the northern half.
    set read_y 0.0
    set read_count 0
    set edge_x 0.0
    foreach term [$inst getITerms] {
      set name [[$term getMTerm] getName]
      if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_box [$term getBBox]
      set edge_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      if {[string match rd_out* $name]} {
        set read_y [expr {$read_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        incr read_count
      }
    }
    set facing_east [expr {abs($edge_x - [$box xMax]) < abs($edge_x - [$box xMin])}]
    if {$facing_east != ($position % 2 == 0)} {
      fail "[$inst getName] does not face its pair's channel"
    }
    if {$read_y / $read_count < ([$box yMin] + [$box yMax]) / 2.0} {
      fail "[$inst getName] has its read data in its southern half"
    }
  }
  if {$position % 2} {
    set channel [um [expr {[$box xMin] - $west_edge}]]
    if {$channel < 15.0} {
      fail [format "the channel west of %s is %.2f um wide" [$inst getName] $channel]
    }
  }
  set west_edge [$box xMax]
  set previous_east [$box xMax]
}

foreach inst $partition_caches {
  if {[um [[$inst getBBox] yMax]] > $row_bottom} {
    fail "[$inst getName] is not in the south band"
  }
}

# KEEP-OUTS
# No row, and after detailed placement no cell, lies within a macro's halo. Global placement leaves the
# cells off the rows, so before detailed placement the rows alone are judged.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $micron)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $micron)}]
set keepouts {}
foreach inst [concat $ways $reverse_maps $partition_caches] {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] [$inst getName]]
}

proc intrusions {objects description} {
  global keepouts
  set count 0
  foreach object $objects {
    set box [$object getBBox]
    foreach keepout $keepouts {
      lassign $keepout left bottom right top name
      if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
        if {[incr count] <= 5} {
          fail "$description [$object getName] lies in the halo of $name"
        }
      }
    }
  }
}

intrusions [$block getRows] row
if {$::env(PLACED_ODB) ne "3_3_place_gp.odb"} {
  set cells {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
  }
  intrusions $cells cell
}

# PINS
proc pin_place {term} {
  global die
  set pin [lindex [$term getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } else {
    set side east
  }
  return [list $side $layer $x $y]
}

set port_span {}
set south_order {}
set west_levels {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$term getBPins]] == 0} {
    fail "$name has no pin"
    continue
  }
  lassign [pin_place $term] side layer x y
  if {[regexp {^acc(\d)_} $name -> port]} {
    set expected {north {M5 M7}}
    dict lappend port_span $port $x
  } elseif {[regexp {^(fab_|inv_|clk_core$|rst_core_n$)} $name]} {
    set expected {south {M5 M7}}
    lappend south_order [list $x $name]
  } else {
    set expected {west {M4 M6}}
    if {[string match ahb_* $name]} {
      dict lappend west_levels ahb $y
    } elseif {$name in {clk_fab rst_fab_n}} {
      dict lappend west_levels fabric $y
    } else {
      dict lappend west_levels test $y
    }
  }
  lassign $expected expected_side expected_layers
  if {$side ne $expected_side || $layer ni $expected_layers} {
    fail "$name is on the $side edge on $layer"
  }
}
for {set port 0} {$port < 3} {incr port} {
  if {[tcl::mathfunc::max {*}[dict get $port_span $port]] >= [tcl::mathfunc::min {*}[dict get $port_span [expr {$port + 1}]]]} {
    fail "accelerator port $port's pins reach into port [expr {$port + 1}]'s"
  }
}
set south_order [lmap item [lsort -integer -index 0 $south_order] {lindex $item 1}]
if {[lrange $south_order 0 1] ne {clk_core rst_core_n}} {
  fail "the westmost south pins are [lrange $south_order 0 1], not clk_core and rst_core_n"
}
if {[tcl::mathfunc::min {*}[dict get $west_levels ahb]] <= [tcl::mathfunc::max {*}[dict get $west_levels fabric]] ||
    [tcl::mathfunc::min {*}[dict get $west_levels fabric]] <= [tcl::mathfunc::max {*}[dict get $west_levels test]]} {
  fail "the west pins are not AHB, then clk_fab and rst_fab_n, then the test ports, from north to south"
}

# ROUTING LAYERS
# Signals stop at M7, and only the supplies use M8 and M9.
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "the flow routes signals up to $::env(MAX_ROUTING_LAYER)"
}
set tech [[ord::get_db] getTech]
set top_signal_level [[$tech findLayer M7] getRoutingLevel]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal_level} {
        fail "[$term getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $layers $layer]} {
      fail "$net_name has no straps on $layer"
    }
  }
}

# SCAN CHAINS
# Follows a net forward through buffers and inverters to the instance pins and ports that it reaches.
proc loads_of {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set found [concat $found [loads_of [[$inst findITerm Y] getNet]]]
    } else {
      lappend found [list pin $term]
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      lappend found [list port [$term getName]]
    }
  }
  return $found
}

proc source_of {net} {
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [list port [$term getName]]
      }
    }
    set source {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set source $term
      }
    }
    if {$source eq ""} {
      return {}
    }
    set inst [$source getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list inst $inst]
    }
  }
  return {}
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    fail "[$inst getName] ($master_name) is not a scan flop"
  }
  if {[string match SDFH* $master_name]} {
    dict set scan_flops $inst [lindex [source_of [[$inst findITerm CLK] getNet]] 1]
  }
  if {[string match SDFH* $master_name] || [string match ICG* $master_name]} {
    if {[source_of [[$inst findITerm SE] getNet]] ne {port scan_en}} {
      fail "[$inst getName]/SE is not driven by scan_en"
    }
  }
}

set visited [dict create]
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set domain [expr {$chain == $::env(SCAN_CHAINS) - 1 ? "clk_fab" : "clk_core"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while 1 {
    set next {}
    set ends_at_port 0
    foreach load [loads_of $net] {
      lassign $load kind item
      if {$kind eq "pin" && [[$item getMTerm] getName] eq "SI"} {
        lappend next [$item getInst]
      } elseif {$kind eq "port" && $item eq "scan_out\[$chain\]"} {
        set ends_at_port 1
      }
    }
    if {[llength $next] > 1} {
      fail "scan chain $chain forks after [expr {$last eq {} ? {its input} : [$last getName]}]"
    }
    if {[llength $next] == 0} {
      break
    }
    set last [lindex $next 0]
    if {[dict exists $visited $last]} {
      fail "[$last getName] is in two scan chains"
      break
    }
    dict set visited $last $chain
    if {[dict get $scan_flops $last] ne $domain} {
      fail "[$last getName] in scan chain $chain is clocked by [dict get $scan_flops $last], not $domain"
    }
    incr length
    set net [[$last findITerm QN] getNet]
  }
  if {!$ends_at_port} {
    fail "scan chain $chain does not reach scan_out\[$chain\]"
  }
  if {$last ne ""} {
    lassign [source_of [[$last findITerm D] getNet]] kind item
    if {($kind eq "port" && [string match rst_* $item]) || ($kind eq "inst" && [dict exists $scan_flops $item] && [dict get $scan_flops $item] ne $domain)} {
      fail "scan chain $chain ends on the synchronizer stage [$last getName]"
    }
  }
  lappend lengths $length
}
puts "Scan chain lengths: $lengths"
if {[dict size $visited] != [dict size $scan_flops]} {
  fail "[expr {[dict size $scan_flops] - [dict size $visited]}] scan flops are in no chain"
}
set core_lengths [lrange $lengths 0 end-1]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 0.02 * [tcl::mathfunc::max {*}$core_lengths] + 2} {
  fail "the clk_core chains differ in length: $core_lengths"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "CHECK FAIL $failure"
  }
  utl::error FLW 941 "[llength $failures] floorplan or scan targets missed."
}
puts "CHECK PASS floorplan and scan targets"
