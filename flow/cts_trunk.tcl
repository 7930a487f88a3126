# CLOCK DISTRIBUTION
# clk_core is distributed here and not by the tree builder, so that every sink lies behind the same stages
# (leaf driver, tap buffer, four H-tree levels, root and trunk). The builder builds only clk_fab's tree.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set core [$block getCoreArea]

set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set node_master [$db findMaster BUFx24_ASAP7_75t_SL]
set tap_master [$db findMaster BUFx24_ASAP7_75t_SL]
# A leaf buffer is sized by its flop count, so that leaves of 12 flops and of 24 take about the same time.
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_SL]
set large_leaf_master [$db findMaster BUFx12f_ASAP7_75t_SL]
# Clock gates drive at most 12 flops each, all on ICGx5. An ICGx8DC with 24 flops left 185 clock pins over
# the 60 ps limit at TT once routed, and the router's V1 on an end finger of its CLK pin lands 18 nm from
# the cell's own cut there (V1.S.2).
set gate_master [$db findMaster ICGx5_ASAP7_75t_SL]
set large_leaf_flops 12
set flops_per_gate 12
set columns 8
set rows 8
set flops_per_leaf 24
set leaves_per_tap 16
# A tap's leaf pins may load it with 48 fF, which its wire brings to about 60 fF.
set tap_pin_load 48.0
set taps_per_node 6
set leaf_span 40.0
set tap_span 30.0
set trunk_stage_length 120.0

# Splits pins into compact groups of at most size pins, at most load fF of pin capacitance and at most span
# um across: the set is cut across its longer side, in the ratio of the groups that each part will hold,
# until every part is small enough.
proc compact_groups {terms size span {load 0.0}} {
  if {[llength $terms] <= 1} {
    return [list $terms]
  }
  set points {}
  set total_load 0.0
  foreach term $terms {
    lassign [$term getAvgXY] found x y
    set pin_load [expr {$load > 0.0 ? [pin_capacitance $term] : 0.0}]
    set total_load [expr {$total_load + $pin_load}]
    lappend points [list $term $x $y $pin_load]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set count [llength $points]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$count <= $size && max($width, $height) <= $span * $dbu && ($load <= 0.0 || $total_load <= $load)} {
    return [list $terms]
  }
  set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set groups [expr {max(2, int(ceil(double($count) / $size)))}]
  if {$load > 0.0} {
    set groups [expr {max($groups, int(ceil($total_load / $load)))}]
  }
  set first [expr {round(double($count) * ($groups / 2) / $groups)}]
  if {$load > 0.0} {
    # Cut where the first part holds its share of the load.
    set share [expr {$total_load * ($groups / 2) / $groups}]
    set sum 0.0
    set first 0
    foreach point $points {
      if {$first > 0 && $sum + [lindex $point 3] / 2.0 > $share} {
        break
      }
      set sum [expr {$sum + [lindex $point 3]}]
      incr first
    }
    set first [expr {min(max($first, 1), $count - 1)}]
  }
  return [concat \
    [compact_groups [lmap point [lrange $points 0 [expr {$first - 1}]] {lindex $point 0}] $size $span $load] \
    [compact_groups [lmap point [lrange $points $first end] {lindex $point 0}] $size $span $load]]
}

# The largest capacitance of an instance pin over the loaded libraries, in fF.
proc pin_capacitance {term} {
  set name "[[[$term getInst] getMaster] getName]/[[$term getMTerm] getName]"
  if {![info exists ::pin_capacitances($name)]} {
    set values [lmap lib_pin [get_lib_pins */$name] {get_property $lib_pin capacitance}]
    if {$values eq {}} {
      utl::error FLW 931 "no library gives the capacitance of $name"
    }
    set ::pin_capacitances($name) [tcl::mathfunc::max {*}$values]
  }
  return $::pin_capacitances($name)
}

proc centroid {terms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach term $terms {
    lassign [$term getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $terms])}] [expr {round($sum_y / [llength $terms])}]]
}

proc place_at {inst point} {
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

# ROOM FOR THE LEAF DRIVERS
# The way-state valid bits are gated per set, and each set's flops lie in two clusters 40 um apart, so their
# gates and gate copies at the flops' centres packed two 20 um windows of the north band from 0.47 to 0.70,
# where the detailed route then did not converge (runs/route_tree4_2e2994b.rst). A leaf driver therefore
# goes to the nearest 5 um bin whose cells, the drivers already placed included, fill at most 55% of its
# free area: the placement target of 0.50 and about 0.05 for the hold and repair buffers that follow.
set ::bin_size [expr {round(5.0 * $dbu)}]
set ::bin_fill 0.55
set ::bin_rings 4
set ::bin_columns [expr {int(ceil(double([$core dx]) / $::bin_size))}]
set ::bin_rows [expr {int(ceil(double([$core dy]) / $::bin_size))}]

proc bin_box {column row} {
  set core [[ord::get_db_block] getCoreArea]
  set x0 [expr {[$core xMin] + $column * $::bin_size}]
  set y0 [expr {[$core yMin] + $row * $::bin_size}]
  return [list $x0 $y0 [expr {min($x0 + $::bin_size, [$core xMax])}] [expr {min($y0 + $::bin_size, [$core yMax])}]]
}

proc bin_of {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set column [expr {min(max(int(($x - [$core xMin]) / $::bin_size), 0), $::bin_columns - 1)}]
  set row [expr {min(max(int(($y - [$core yMin]) / $::bin_size), 0), $::bin_rows - 1)}]
  return [list $column $row]
}

proc overlap {box left bottom right top} {
  lassign $box x0 y0 x1 y1
  set dx [expr {min($x1, $right) - max($x0, $left)}]
  set dy [expr {min($y1, $top) - max($y0, $bottom)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# Free area of each bin, without macros and their halos, and the area of the cells placed in it. Clock
# gates are left out, since each of them is placed again below.
array unset ::bin_free
array unset ::bin_used
for {set column 0} {$column < $::bin_columns} {incr column} {
  for {set row 0} {$row < $::bin_rows} {incr row} {
    lassign [bin_box $column $row] x0 y0 x1 y1
    set ::bin_free($column,$row) [expr {double($x1 - $x0) * ($y1 - $y0)}]
    set ::bin_used($column,$row) 0.0
  }
}
set halo [expr {round(1.0 * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set left [expr {[$box xMin] - $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set top [expr {[$box yMax] + $halo}]
    lassign [bin_of $left $bottom] first_column first_row
    lassign [bin_of $right $top] last_column last_row
    for {set column $first_column} {$column <= $last_column} {incr column} {
      for {set row $first_row} {$row <= $last_row} {incr row} {
        set ::bin_free($column,$row) [expr {$::bin_free($column,$row) - [overlap [bin_box $column $row] $left $bottom $right $top]}]
      }
    }
  } elseif {[$inst isPlaced] && ![string match ICG* [$master getName]]} {
    set bin [join [bin_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] ,]
    set ::bin_used($bin) [expr {$::bin_used($bin) + double([$box getDX]) * [$box getDY]}]
  }
}

# The point nearest to the given one, in a bin with room for the instance. Bins are searched ring by ring
# around the point's own bin, up to four rings away, and the point stays where it is if none has room.
proc room_near {inst point} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set area [expr {double($width) * $height}]
  lassign $point x y
  lassign [bin_of $x $y] home_column home_row
  set best {}
  set best_distance 0
  for {set ring 0} {$ring <= $::bin_rings} {incr ring} {
    if {$best ne {} && $best_distance < ($ring - 1) * $::bin_size} {
      break
    }
    for {set column [expr {$home_column - $ring}]} {$column <= $home_column + $ring} {incr column} {
      for {set row [expr {$home_row - $ring}]} {$row <= $home_row + $ring} {incr row} {
        if {max(abs($column - $home_column), abs($row - $home_row)) != $ring} {
          continue
        }
        if {$column < 0 || $row < 0 || $column >= $::bin_columns || $row >= $::bin_rows} {
          continue
        }
        if {$::bin_used($column,$row) + $area > $::bin_fill * $::bin_free($column,$row)} {
          continue
        }
        lassign [bin_box $column $row] x0 y0 x1 y1
        set near_x [expr {min(max($x, $x0), max($x0, $x1 - $width))}]
        set near_y [expr {min(max($y, $y0), max($y0, $y1 - $height))}]
        set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
        if {$best eq {} || $distance < $best_distance} {
          set best [list $near_x $near_y $column $row]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq {}} {
    incr ::drivers_without_room
    set bin [join [bin_of $x $y] ,]
    set ::bin_used($bin) [expr {$::bin_used($bin) + $area}]
    return $point
  }
  lassign $best near_x near_y column row
  set ::bin_used($column,$row) [expr {$::bin_used($column,$row) + $area}]
  if {$best_distance > 0} {
    incr ::drivers_moved
    set ::driver_distance [expr {$::driver_distance + $best_distance}]
    set ::driver_distance_max [expr {max($::driver_distance_max, $best_distance)}]
  }
  return [list $near_x $near_y]
}
set ::drivers_moved 0
set ::drivers_without_room 0
set ::driver_distance 0
set ::driver_distance_max 0

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# The tap region (column and row of the grid) of a point in database units.
proc tap_region {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set column [expr {int(($x - [$core xMin]) * $::tree_columns / double([$core dx]))}]
  set row [expr {int(($y - [$core yMin]) * $::tree_rows / double([$core dy]))}]
  return [list [expr {min(max($column, 0), $::tree_columns - 1)}] [expr {min(max($row, 0), $::tree_rows - 1)}]]
}
set ::tree_columns $columns
set ::tree_rows $rows

# MACRO CLOCK PINS
# The tree builder gave SRAMs a tree of their own, so their clock pins leave the port net here and get a
# leaf buffer of their own at their tap below.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend sram_pins $pin
  }
}

# SINKS ON THE PORT NET
set port_net [$block findNet clk_core]
set free_pins {}
set gates {}
set other {}
foreach term [$port_net getITerms] {
  set master_name [[[$term getInst] getMaster] getName]
  if {[string match ICG* $master_name] && [[$term getMTerm] getName] eq "CLK"} {
    lappend gates [$term getInst]
  } elseif {[string match SDFH* $master_name]} {
    lappend free_pins $term
  } else {
    lappend other $term
  }
}
# clk_fab's clock gates are sized and copied like clk_core's below, and the tree builder builds their tree.
set fabric_gates {}
foreach term [[$block findNet clk_fab] getITerms] {
  if {[string match ICG* [[[$term getInst] getMaster] getName]] && [[$term getMTerm] getName] eq "CLK"} {
    lappend fabric_gates [$term getInst]
  }
}
if {[llength $other]} {
  utl::error FLW 930 "clk_core drives [llength $other] pins that are neither flops nor clock gates, e.g. [[[lindex $other 0] getInst] getName]"
}
puts "cts: clk_core drives [llength $free_pins] free flops, [llength $gates] clock gates and [llength $sram_pins] SRAM clock pins"

# LEAF DRIVERS
# A gate's flops are split into groups of up to 12 by location. The gate keeps its first group, and a copy,
# which shares its enables, takes each other group. Free flops are split into groups of up to 24, and each
# group gets a leaf buffer. Each leaf driver stands at the centre of its flops and belongs to the tap region
# there.
set leaves [dict create]
set copies 0
foreach inst [concat $gates $fabric_gates] {
  set gclk [$inst findITerm GCLK]
  set loads [lsearch -all -inline -not -exact [[$gclk getNet] getITerms] $gclk]
  set first 1
  foreach group [compact_groups $loads $flops_per_gate $leaf_span] {
    if {$first} {
      set driver $inst
      $driver swapMaster $gate_master
      set first 0
    } else {
      incr copies
      set driver [odb::dbInst_create $block $gate_master "[$inst getName]_copy_$copies"]
      foreach pin {CLK ENA SE} {
        [$driver findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set copy_net [clock_net "[$inst getName]_copy_${copies}_clock"]
      [$driver findITerm GCLK] connect $copy_net
      foreach term $group {
        $term disconnect
        $term connect $copy_net
      }
    }
    set point [room_near $driver [centroid $group]]
    place_at $driver $point
    if {$inst in $gates} {
      dict lappend leaves [tap_region {*}$point] [$driver findITerm CLK]
    }
  }
}

set leaf_buffers 0
foreach group [compact_groups $free_pins $flops_per_leaf $leaf_span] {
  set master [expr {[llength $group] > $large_leaf_flops ? $large_leaf_master : $leaf_master}]
  set buffer [odb::dbInst_create $block $master clk_core_leaf_$leaf_buffers]
  set net [clock_net clk_core_leaf_$leaf_buffers]
  [$buffer findITerm Y] connect $net
  foreach term $group {
    $term disconnect
    $term connect $net
  }
  set point [room_near $buffer [centroid $group]]
  place_at $buffer $point
  dict lappend leaves [tap_region {*}$point] [$buffer findITerm A]
  incr leaf_buffers
}
foreach pin $sram_pins {
  set buffer [odb::dbInst_create $block $large_leaf_master clk_core_leaf_$leaf_buffers]
  set net [clock_net clk_core_leaf_$leaf_buffers]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  place_at $buffer [centroid [list $pin]]
  dict lappend leaves [tap_region {*}[lrange [$pin getAvgXY] 1 2]] [$buffer findITerm A]
  incr leaf_buffers
}
puts "cts: [llength $gates] clk_core and [llength $fabric_gates] clk_fab clock gates with $copies copies, $leaf_buffers leaf buffers for free flops and SRAMs"
puts [format "cts: %d leaf drivers moved off full bins, by %.1f um on average and %.1f um at most, %d without room" \
  $::drivers_moved [expr {$::drivers_moved ? $::driver_distance / double($::drivers_moved) / $dbu : 0.0}] \
  [expr {$::driver_distance_max / double($dbu)}] $::drivers_without_room]

# TAPS
# A region's leaf drivers are split by location into groups of up to 16 and up to 48 fF of pin load, and
# each group gets a tap buffer at its centre. The tap buffers of a region share the H-tree's input of that
# region.
set tap_inputs [dict create]
set tap_count 0
dict for {region terms} $leaves {
  lassign $region column row
  foreach group [compact_groups $terms $leaves_per_tap $tap_span $tap_pin_load] {
    set buffer [odb::dbInst_create $block $tap_master clk_core_tap_${column}_${row}_$tap_count]
    set net [clock_net clk_core_tap_${column}_${row}_$tap_count]
    [$buffer findITerm Y] connect $net
    foreach term $group {
      $term disconnect
      $term connect $net
    }
    place_at $buffer [centroid $group]
    dict lappend tap_inputs $region [$buffer findITerm A]
    incr tap_count
  }
}
puts "cts: $tap_count tap buffers in [dict size $tap_inputs] of [expr {$columns * $rows}] tap regions"

# H-TREE
# A node drives the centres of its child blocks of tap regions: the whole grid splits into its west and
# east halves, each half into its south and north quarters, and each quarter into four blocks of 2 x 2
# regions, each of which drives its four regions' tap buffers. Blocks without sinks are left out. Wires
# from a node to its child nodes are equal, so each level adds the same delay on every path.
proc block_centre {block} {
  lassign $block column row width height
  set core [[ord::get_db_block] getCoreArea]
  return [list [expr {round([$core xMin] + ($column + $width / 2.0) * [$core dx] / $::tree_columns)}] \
    [expr {round([$core yMin] + ($row + $height / 2.0) * [$core dy] / $::tree_rows)}]]
}
# Splits of a block of columns x rows regions, from the root down: {columns rows} of the children.
set splits {{2 1} {1 2} {2 2} {2 2}}
set tree_nets {}
set node_count 0
# Each level is a list of {block input} where the input is the node buffer's input pin that feeds it.
set root [odb::dbInst_create $block $node_master clk_core_root]
set level [list [list [list 0 0 $columns $rows] [$root findITerm A]]]
set root_block [lindex $level 0 0]
foreach split $splits {
  lassign $split across up
  set next {}
  foreach item $level {
    lassign $item parent input
    lassign $parent column row width height
    set child_width [expr {$width / $across}]
    set child_height [expr {$height / $up}]
    set children {}
    for {set i 0} {$i < $across} {incr i} {
      for {set j 0} {$j < $up} {incr j} {
        set child [list [expr {$column + $i * $child_width}] [expr {$row + $j * $child_height}] $child_width $child_height]
        # A child takes part only if a tap region inside it has a tap buffer.
        set used 0
        foreach region [dict keys $tap_inputs] {
          lassign $region c r
          if {$c >= [lindex $child 0] && $c < [lindex $child 0] + $child_width &&
              $r >= [lindex $child 1] && $r < [lindex $child 1] + $child_height} {
            set used 1
          }
        }
        if {$used} {
          lappend children $child
        }
      }
    }
    set driver [$input getInst]
    set net [clock_net "[$driver getName]_out"]
    [$driver findITerm Y] connect $net
    lappend tree_nets $net
    if {$child_width == 1 && $child_height == 1} {
      # The last level: a node drives at most six tap buffers, and a block with more gets parallel nodes at
      # the same place, each driving a compact group of them.
      set taps {}
      foreach child $children {
        lappend taps {*}[dict get $tap_inputs [lrange $child 0 1]]
      }
      set first 1
      foreach group [compact_groups $taps $taps_per_node 1000.0] {
        if {!$first} {
          set node [odb::dbInst_create $block $node_master clk_core_node_$node_count]
          incr node_count
          place_at $node [$driver getLocation]
          [$node findITerm A] connect [$input getNet]
          set net [clock_net "[$node getName]_out"]
          [$node findITerm Y] connect $net
          lappend tree_nets $net
        }
        set first 0
        foreach term $group {
          $term connect $net
        }
      }
      continue
    }
    foreach child $children {
      set node [odb::dbInst_create $block $node_master clk_core_node_$node_count]
      incr node_count
      place_at $node [block_centre $child]
      [$node findITerm A] connect $net
      lappend next [list $child [$node findITerm A]]
    }
  }
  set level $next
}

# ROOT AND TRUNK
# The root stands under the macro row's south edge below the grid's centre, where the row has no cells. Its
# wires to the two halves' nodes are equal. The trunk runs from the corner port east along the south
# band and north to the root, with a stage every 120 um or less.
set row_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] > [$core yMin] + [$core dy] / 4} {
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
  }
}
lassign [block_centre $root_block] root_x root_y
set root_y [expr {$row_bottom - round(4.0 * $dbu)}]
place_at $root [list $root_x $root_y]

set port [$block findBTerm clk_core]
set port_box [[lindex [$port getBPins] 0] getBBox]
set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set start_y [expr {max([$port_box yMax], [$core yMin])}]
set east [expr {$root_x - $start_x}]
set north [expr {$root_y - $start_y}]
set length [expr {(abs($east) + abs($north)) / double($dbu)}]
set stages [expr {int(ceil($length / $trunk_stage_length))}]
set driven $port_net
set path_length [expr {abs($east) + abs($north)}]
for {set stage 0} {$stage < $stages} {incr stage} {
  # Stage k stands k / stages of the way along the path, east first and then north.
  set along [expr {$path_length * $stage / $stages}]
  if {$along <= abs($east)} {
    set point [list [expr {$start_x + ($east < 0 ? -$along : $along)}] $start_y]
  } else {
    set point [list $root_x [expr {$start_y + ($north < 0 ? -1 : 1) * ($along - abs($east))}]]
  }
  set buffer [odb::dbInst_create $block $trunk_master clk_core_trunk_buffer_$stage]
  place_at $buffer $point
  [$buffer findITerm A] connect $driven
  set driven [clock_net clk_core_trunk_$stage]
  [$buffer findITerm Y] connect $driven
  lappend tree_nets $driven
}
[$root findITerm A] connect $driven
puts "cts: trunk of $stages stages over [format %.1f $length] um to the root at ([format %.1f [expr {$root_x / double($dbu)}]], [format %.1f [expr {$root_y / double($dbu)}]]), $node_count H-tree nodes"

# Double spacing on the trunk's and the H-tree's wires
# The width stays at the minimum, because the deck forbids an even multiple of the minimum width on M5 to
# M7 (M5.W.3, M7.W.3), and the router left the wider wires with bends on M5, which M5.AUX.3 forbids.
create_ndr -name clock_trunk -spacing {M5:M7 *2}
foreach net $tree_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# The tree builder builds only clk_fab's tree.
set ::trunk_net clk_core
set ::env(CTS_ARGS) [list \
  -clk_nets clk_fab \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -distance_between_buffers 60 \
  -balance_levels \
  -repair_clock_nets]
