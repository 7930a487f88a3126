set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Follows a net back through buffers, inverters and clock gates to the instance or port that drives it.
proc restitch_driver {net} {
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [list port [$term getName]]
      }
    }
    set source ""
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
      continue
    }
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    return [list inst $inst]
  }
  return {}
}

# FLOPS, DOMAINS AND SYNCHRONIZERS
set domain_of [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set domain_of $inst [lindex [restitch_driver [[$inst findITerm CLK] getNet]] 1]
    lappend flops $inst
  }
}
set first_stage_of [dict create]
foreach inst $flops {
  lassign [restitch_driver [[$inst findITerm D] getNet]] kind source
  if {$kind eq "port" && [string match rst_* $source]} {
    dict set first_stage_of $inst 1
  } elseif {$kind eq "inst" && [dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of $inst]} {
    dict set first_stage_of $inst 1
  }
}
set second_stage [dict create]
foreach inst $flops {
  lassign [restitch_driver [[$inst findITerm D] getNet]] kind source
  if {$kind eq "inst" && [dict exists $first_stage_of $source] && [dict get $domain_of $source] eq [dict get $domain_of $inst]} {
    dict set second_stage $source $inst
  }
}
set followers [dict values $second_stage]

# ORDER BY CLOCK ARRIVAL
# The core flops are sorted by clock arrival and cut into chains, so that each chain joins flops whose
# clocks arrive within a narrow window. Within a chain the flops are taken leaf net by leaf net, latest
# leaf first, so that a shift path never goes to a flop clocked more than a few ps after its source.
# Leaves whose arrivals lie within one step are visited nearest first, to keep the chain short. A second
# stage takes its first stage's place.
set arrival_of [dict create]
set keyed {}
foreach inst $flops {
  if {[dict get $domain_of $inst] ne "clk_core" || $inst in $followers} {
    continue
  }
  set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  dict set arrival_of $inst $arrival
  lappend keyed [list $arrival $inst]
}
set by_arrival [lmap item [lsort -real -decreasing -index 0 $keyed] {lindex $item 1}]

set step 5.0
proc restitch_by_leaf {insts arrival_of second_stage step here_x here_y} {
  # Leaves, latest first
  set members [dict create]
  foreach inst $insts {
    dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set leaves {}
  dict for {net leaf_insts} $members {
    set total 0.0
    set x_total 0
    set y_total 0
    foreach inst $leaf_insts {
      set total [expr {$total + [dict get $arrival_of $inst]}]
      lassign [$inst getLocation] x y
      incr x_total $x
      incr y_total $y
    }
    set count [llength $leaf_insts]
    lappend leaves [list [expr {$total / $count}] [expr {$x_total / $count}] [expr {$y_total / $count}] $leaf_insts]
  }
  set leaves [lsort -real -decreasing -index 0 $leaves]

  # Windows of one step, each walked nearest leaf first
  set result {}
  set index 0
  while {$index < [llength $leaves]} {
    set window_start [lindex $leaves $index 0]
    set window {}
    while {$index < [llength $leaves] && [lindex $leaves $index 0] > $window_start - $step} {
      lappend window [lindex $leaves $index]
      incr index
    }
    while {[llength $window] > 0} {
      set best 0
      set best_distance -1
      for {set i 0} {$i < [llength $window]} {incr i} {
        lassign [lindex $window $i] arrival x y
        set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      set leaf_insts [lindex $window $best 3]
      set window [lreplace $window $best $best]

      # Within the leaf, nearest flop first
      set left {}
      foreach inst $leaf_insts {
        lassign [$inst getLocation] x y
        lappend left [list $x $y $inst]
      }
      while {[llength $left] > 0} {
        set best 0
        set best_distance -1
        for {set i 0} {$i < [llength $left]} {incr i} {
          lassign [lindex $left $i] x y
          set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
        }
        lassign [lindex $left $best] here_x here_y inst
        set left [lreplace $left $best $best]
        lappend result $inst
        if {[dict exists $second_stage $inst]} {
          lappend result [dict get $second_stage $inst]
        }
      }
    }
  }
  return $result
}

# CHAIN ENDS
# Each core chain starts at the flop nearest its scan_in port and ends at the flop nearest its scan_out
# port, so that neither port path crosses the die. The head may be any flop clocked at most one step
# before the chain's latest arrival and the tail any flop clocked at most one step after its earliest,
# taken from another chain when nearer, so that neither end link shifts into a clock more than a step
# later. Tails are chosen from the last chain back and heads from the first chain on, because those
# chains have the fewest candidates.
proc port_place {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_free {candidates port reserved} {
  lassign [port_place $port] port_x port_y
  set best ""
  set best_distance -1
  foreach inst $candidates {
    if {[dict exists $reserved $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set core_chains [expr {$chain_count - 1}]
set total [llength $by_arrival]
set slices {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend slices [lrange $by_arrival [expr {$chain * $total / $core_chains}] [expr {($chain + 1) * $total / $core_chains - 1}]]
}
set reserved [dict create]
set tails [dict create]
for {set chain [expr {$core_chains - 1}]} {$chain >= 0} {incr chain -1} {
  set earliest [dict get $arrival_of [lindex $slices $chain end]]
  set candidates {}
  for {set index [expr {$total - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $by_arrival $index]
    if {[dict get $arrival_of $inst] > $earliest + $step} {
      break
    }
    if {![dict exists $first_stage_of $inst] || [dict exists $second_stage $inst]} {
      lappend candidates $inst
    }
  }
  set tail [nearest_free $candidates "scan_out\[$chain\]" $reserved]
  dict set tails $chain $tail
  dict set reserved $tail 1
}
set heads [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set latest [dict get $arrival_of [lindex $slices $chain 0]]
  set candidates {}
  foreach inst $by_arrival {
    if {[dict get $arrival_of $inst] < $latest - $step} {
      break
    }
    lappend candidates $inst
  }
  set head [nearest_free $candidates "scan_in\[$chain\]" $reserved]
  dict set heads $chain $head
  dict set reserved $head 1
}

proc with_follower {inst second_stage} {
  if {[dict exists $second_stage $inst]} {
    return [list $inst [dict get $second_stage $inst]]
  }
  return [list $inst]
}

set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set head [dict get $heads $chain]
  set body {}
  foreach inst [lindex $slices $chain] {
    if {![dict exists $reserved $inst]} {
      lappend body $inst
    }
  }
  lappend chains [concat [with_follower $head $second_stage] \
    [restitch_by_leaf $body $arrival_of $second_stage $step {*}[$head getLocation]] \
    [with_follower [dict get $tails $chain] $second_stage]]
}

# FABRIC CHAIN
# As at global placement, the fabric chain runs out along one half of its flops and back along the other,
# in rings about its ports. A first stage without a second stage in its own domain (held handshake data)
# must not end it, so the nearest flop before such a stage is moved to the end.
set fabric_chain [expr {$chain_count - 1}]
set core [$block getCoreArea]
set ring [expr {([$core yMax] - [$core yMin]) / ($chain_count * 4)}]
lassign [port_place "scan_in\[$fabric_chain\]"] in_x in_y
lassign [port_place "scan_out\[$fabric_chain\]"] out_x out_y
set center_x [expr {($in_x + $out_x) / 2}]
set center_y [expr {($in_y + $out_y) / 2}]
set keyed {}
set outer 0
foreach inst $flops {
  if {[dict get $domain_of $inst] eq "clk_fab" && $inst ni $followers} {
    lassign [$inst getLocation] x y
    set radius [expr {int(hypot($x - $center_x, $y - $center_y) / $ring)}]
    set outer [expr {max($outer, $radius)}]
    lappend keyed [list $radius [expr {atan2($y - $center_y, $x - $center_x)}] $inst]
  }
}
set keyed [lsort -real -index 1 $keyed]
set half [expr {[llength $keyed] / 2}]
set fabric_order {}
foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] direction {1 -1} {
  set ordered {}
  foreach item $part {
    lassign $item radius angle inst
    lappend ordered [list [expr {$direction * $radius}] [expr {($outer - $radius) % 2 ? -$angle : $angle}] $inst]
  }
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $ordered]] {
    lappend fabric_order [lindex $item 2]
  }
}
if {$in_y > $out_y} {
  set fabric_order [lreverse $fabric_order]
}
set fabric_order [concat {*}[lmap inst $fabric_order {with_follower $inst $second_stage}]]
set index [expr {[llength $fabric_order] - 1}]
if {[dict exists $first_stage_of [lindex $fabric_order $index]]} {
  while {[incr index -1] >= 0} {
    set inst [lindex $fabric_order $index]
    if {![dict exists $first_stage_of $inst] && $inst ni $followers} {
      set fabric_order [concat [lreplace $fabric_order $index $index] [list $inst]]
      break
    }
  }
}
lappend chains $fabric_order

# STITCH
foreach inst $flops {
  [$inst findITerm SI] disconnect
}
set stale_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set last [lindex $members end]
  if {[dict exists $first_stage_of $last]} {
    utl::error FLW 921 "Scan chain $chain ends on the synchronizer stage [$last getName]."
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out_buffer [$block findInst scan_out_buffer_$chain]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous
  $out_buffer setLocation {*}[$last getLocation]
  $out_buffer setPlacementStatus PLACED

  # Buffers that repair put between the scan-out buffer and its port lie along the old chain's end, so
  # they are cut off here and removed below, and the scan-out buffer drives the port itself.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_driver [$port_net getFirstOutput]
  if {[$port_driver getInst] ne $out_buffer} {
    $port_driver disconnect
    lappend stale_nets [[$out_buffer findITerm Y] getNet]
    [$out_buffer findITerm Y] disconnect
    [$out_buffer findITerm Y] connect $port_net
  }
  set first_arrival [get_property [get_pins "[[lindex $members 0] getName]/CLK"] arrival_max_rise]
  set last_arrival [get_property [get_pins "[$last getName]/CLK"] arrival_max_rise]
  utl::info FLW 922 [format "Scan chain %d: %d flops, clock arrival %.1f to %.1f ps." $chain [llength $members] \
    $first_arrival $last_arrival]
}

# CLOCK GATE TEST ENABLES
# The tree's gate copies take the SE net of their original, so one scan_en branch of placement came to
# feed gates all over the die (210 pins over 423 um on the build of commit 9b624b1), and no repair runs on
# it before the global route. Each gate's SE moves to the scan_en net that feeds most of its own flops,
# which ends beside the gate.
proc gated_flops {net} {
  set flops {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      lappend flops $inst
    } elseif {[string match BUF* $master_name]} {
      lappend flops {*}[gated_flops [[$inst findITerm Y] getNet]]
    }
  }
  return $flops
}

set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set counts [dict create]
  foreach flop [gated_flops [[$inst findITerm GCLK] getNet]] {
    set flop_enable [[$flop findITerm SE] getNet]
    if {$flop_enable ne "NULL"} {
      dict incr counts [$flop_enable getName]
    }
  }
  if {[dict size $counts] == 0} {
    continue
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  if {$best ne [[$enable getNet] getName]} {
    $enable disconnect
    $enable connect [$block findNet $best]
    incr gates_moved
  }
}
utl::info FLW 924 "$gates_moved clock gate test enables moved to the scan_en net of their flops."

# UNLOADED BUFFERS
# Buffers that repair put on the old shift paths now drive nothing, and are removed.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    if {$input_net eq "NULL" || [$input_net getSigType] eq "CLOCK"} {
      continue
    }
    if {$output_net ne "NULL" && ([llength [$output_net getITerms]] > 1 || [llength [$output_net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL"} {
      odb::dbNet_destroy $output_net
    }
    incr removed
    set found 1
  }
}
foreach net $stale_nets {
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 923 "Scan chains restitched by clock arrival, $removed unloaded buffers removed."
