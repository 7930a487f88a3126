# CLOCK WIRE ESTIMATE
# The tree's wires run on M5, whose resistance is well below the platform's clock default.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS
# The tree builder gives SRAMs a tree of their own and clocks it early, so their clock pins leave the
# net here and are hung on the register tree once it is built (flow/cts_balance.tcl).
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins taken off the clock net"

# TRUNK
# Three BUFx24 stages about 90 um apart carry clk_core from the corner port east along the south band and
# north to the macro row's south edge under its centre, near the centroid of the sinks. A stage costs
# about 40 ps at SS, so the trunk has no more stages than its wire length needs.
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set trunk_points {{4.0 3.0} {90.0 3.0} {160.0 40.0}}
set port_net [$block findNet clk_core]
set sinks [$port_net getITerms]
set driven_net $port_net
set stage 0
foreach point $trunk_points {
  lassign $point x y
  set buffer [odb::dbInst_create $block $trunk_master clk_core_trunk_buffer_$stage]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driven_net
  set driven_net [odb::dbNet_create $block clk_core_trunk_$stage]
  $driven_net setSigType CLOCK
  [$buffer findITerm Y] connect $driven_net
  incr stage
}
set ::trunk_net [$driven_net getName]

foreach sink $sinks {
  $sink disconnect
  $sink connect $driven_net
}
puts "cts: trunk of $stage buffers drives [llength $sinks] sinks from $::trunk_net"

# Double spacing on the trunk's wires
# The width stays at the minimum, because the deck forbids an even multiple of the minimum width on M5 to
# M7 (M5.W.3, M7.W.3), and the router left the wider wires with bends on M5, which M5.AUX.3 forbids.
create_ndr -name clock_trunk -spacing {M5:M7 *2}
for {set index 0} {$index < $stage} {incr index} {
  assign_ndr -ndr clock_trunk -net clk_core_trunk_$index
}

# CLOCK GATES
# Every gate drives its flops directly. A gate of more than 32 flops is copied, one copy for each group of
# up to 24 of its flops by location, because a gated tree of its own put two or three buffer levels behind
# the gate on the latest clock paths. The copies share the gate's enable and test enable.
proc location_groups {terms size} {
  set points {}
  foreach term $terms {
    lassign [$term getAvgXY] found x y
    lappend points [list $term $x $y]
  }
  set group_count [expr {int(ceil(double([llength $points]) / $size))}]
  set column_count [expr {int(ceil(sqrt($group_count)))}]
  set column_size [expr {int(ceil(double([llength $points]) / $column_count))}]
  set groups {}
  set points [lsort -real -index 1 $points]
  for {set first 0} {$first < [llength $points]} {incr first $column_size} {
    set column [lsort -real -index 2 [lrange $points $first [expr {$first + $column_size - 1}]]]
    set count [expr {int(ceil(double([llength $column]) / $size))}]
    set step [expr {int(ceil(double([llength $column]) / $count))}]
    for {set start 0} {$start < [llength $column]} {incr start $step} {
      lappend groups [lmap point [lrange $column $start [expr {$start + $step - 1}]] { lindex $point 0 }]
    }
  }
  return $groups
}

proc move_to_centroid {inst terms} {
  set sum_x 0
  set sum_y 0
  foreach term $terms {
    lassign [$term getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $inst setLocation [expr {round($sum_x / [llength $terms])}] [expr {round($sum_y / [llength $terms])}]
  $inst setPlacementStatus PLACED
}

set gate_small [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
set gate_large [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach inst $gates {
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads [lsearch -all -inline -not -exact [$gated_net getITerms] [$inst findITerm GCLK]]
  if {[llength $loads] <= 32} {
    $inst swapMaster [expr {[llength $loads] <= 16 ? $gate_small : $gate_large}]
    continue
  }
  set groups [location_groups $loads 24]
  $inst swapMaster [expr {[llength [lindex $groups 0]] <= 16 ? $gate_small : $gate_large}]
  move_to_centroid $inst [lindex $groups 0]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$inst getName]_copy_$index"
    set copy [odb::dbInst_create $block [expr {[llength $group] <= 16 ? $gate_small : $gate_large}] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block ${name}_clock]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach term $group {
      $term disconnect
      $term connect $copy_net
    }
    move_to_centroid $copy $group
    incr copies
  }
}
puts "cts: [llength $gates] clock gates drive their flops directly, with $copies copies of the large ones"
set clock_nets [list $::trunk_net clk_fab]

set ::env(CTS_ARGS) [list \
  -clk_nets $clock_nets \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -distance_between_buffers 60 \
  -balance_levels \
  -repair_clock_nets]
