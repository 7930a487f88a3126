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
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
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

# Double width and spacing on the trunk's wires
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
for {set index 0} {$index < $stage} {incr index} {
  assign_ndr -ndr clock_trunk -net clk_core_trunk_$index
}

# SMALL CLOCK GATES
# Most gates enable 8 to 32 flops. Such a gate is sized up to drive its flops itself, because a tree of
# its own would add two buffer levels behind it. Larger gated nets get a tree from the builder.
set clock_nets [list $::trunk_net clk_fab]
set direct_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set load_count [expr {[llength [$gated_net getITerms]] - 1}]
  if {$load_count <= 16} {
    $inst swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
    incr direct_gates
  } elseif {$load_count <= 32} {
    $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
    incr direct_gates
  } else {
    lappend clock_nets [$gated_net getName]
  }
}
puts "cts: $direct_gates clock gates drive their flops directly"
puts "cts: [llength $clock_nets] nets given to the tree builder"

set ::env(CTS_ARGS) [list \
  -clk_nets $clock_nets \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -distance_between_buffers 60 \
  -balance_levels \
  -repair_clock_nets]
