set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set fabric_chain [expr {$chain_count - 1}]

# Follows a net back through buffers and inverters to the instance pin or port that drives it.
proc scan_driver {net} {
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

proc remove_constant_driver {net} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master_name]} {
      utl::error FLW 915 "[$net getName] is driven by $master_name, not by a tie-off."
    }
    set input_net "NULL"
    if {[string match BUF* $master_name]} {
      set input_net [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0} {
      remove_constant_driver $input_net
      odb::dbNet_destroy $input_net
    }
  }
}

# SCAN FLOPS BY DOMAIN
set domain_of [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [scan_driver [[$inst findITerm CLK] getNet]] kind source
  if {$kind ne "port" || $source ni {clk_core clk_fab}} {
    utl::error FLW 911 "[$inst getName] is not clocked from a clock port."
  }
  dict set domain_of $inst $source
  lappend flops $inst
}

# SYNCHRONIZERS
# A first stage samples a flop of the other domain or a reset pin. Its second stage follows it directly in
# the chain, so that the first stage's output feeds that one flop and never a port.
set second_stage [dict create]
set first_stage_of [dict create]
foreach inst $flops {
  lassign [scan_driver [[$inst findITerm D] getNet]] kind source
  set foreign 0
  if {$kind eq "port" && [string match rst_* $source]} {
    set foreign 1
  } elseif {$kind eq "inst" && [dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of $inst]} {
    set foreign 1
  }
  if {$foreign} {
    dict set first_stage_of $inst 1
  }
}
foreach inst $flops {
  lassign [scan_driver [[$inst findITerm D] getNet]] kind source
  if {$kind eq "inst" && [dict exists $first_stage_of $source] && [dict get $domain_of $source] eq [dict get $domain_of $inst]} {
    dict set second_stage $source $inst
  }
}
set followers [dict values $second_stage]

# ORDER BY LOCATION
# Seen from the scan ports, the core is cut into sectors of equal flop count, one per chain. A chain runs
# out along one half of its sector and back along the other, in rings about the ports, so that its first
# and last flops both lie beside its ports on the west edge.
set core [$block getCoreArea]
set ring [expr {([$core yMax] - [$core yMin]) / ($chain_count * 4)}]

proc port_place {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ports_center {chains} {
  set x_total 0
  set y_total 0
  foreach chain $chains {
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      lassign [port_place $name] x y
      incr x_total $x
      incr y_total $y
    }
  }
  set count [expr {2 * [llength $chains]}]
  return [list [expr {$x_total / $count}] [expr {$y_total / $count}]]
}

proc by_angle {insts center} {
  lassign $center center_x center_y
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend keyed [list [expr {atan2($y - $center_y, $x - $center_x)}] $inst]
  }
  return [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
}

# Out along the southern half and back along the northern one. Ring directions alternate counted from
# the outermost ring, so that the turn at the far end stays short.
proc out_and_back {insts center ring} {
  lassign $center center_x center_y
  set keyed {}
  set outer 0
  foreach inst [by_angle $insts $center] {
    lassign [$inst getLocation] x y
    set radius [expr {int(hypot($x - $center_x, $y - $center_y) / $ring)}]
    set outer [expr {max($outer, $radius)}]
    lappend keyed [list $radius [expr {atan2($y - $center_y, $x - $center_x)}] $inst]
  }
  set half [expr {[llength $keyed] / 2}]
  set result {}
  foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] direction {1 -1} {
    set ordered {}
    foreach item $part {
      lassign $item radius angle inst
      lappend ordered [list [expr {$direction * $radius}] [expr {($outer - $radius) % 2 ? -$angle : $angle}] $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $ordered]] {
      lappend result [lindex $item 2]
    }
  }
  return $result
}

proc with_followers {order second_stage followers} {
  set result {}
  foreach inst $order {
    if {$inst in $followers} {
      continue
    }
    lappend result $inst
    if {[dict exists $second_stage $inst]} {
      lappend result [dict get $second_stage $inst]
    }
  }
  return $result
}

# A first stage without a second stage in its own domain (held handshake data) must not end a chain, so
# the nearest flop before it that is no synchronizer stage is moved to the end.
proc clear_end {order first_stage_of followers} {
  set index [expr {[llength $order] - 1}]
  if {![dict exists $first_stage_of [lindex $order $index]]} {
    return $order
  }
  while {$index > 0} {
    incr index -1
    set inst [lindex $order $index]
    if {![dict exists $first_stage_of $inst] && $inst ni $followers} {
      return [concat [lreplace $order $index $index] [list $inst]]
    }
  }
  return $order
}

proc chain_order {chain insts center ring second_stage followers first_stage_of} {
  set order [out_and_back $insts $center $ring]
  lassign [port_place "scan_in\[$chain\]"] in_x in_y
  lassign [port_place "scan_out\[$chain\]"] out_x out_y
  if {$in_y > $out_y} {
    set order [lreverse $order]
  }
  return [clear_end [with_followers $order $second_stage $followers] $first_stage_of $followers]
}

set core_flops {}
set fabric_flops {}
foreach inst $flops {
  if {[dict get $domain_of $inst] eq "clk_core"} {
    lappend core_flops $inst
  } else {
    lappend fabric_flops $inst
  }
}

# SPLIT INTO CHAINS
# Sectors are dealt out from south to north in the order of the chains' ports.
set core_chains [expr {$chain_count - 1}]
set core_list {}
set port_levels {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend core_list $chain
  lappend port_levels [list [lindex [ports_center $chain] 1] $chain]
}
set core_center [ports_center $core_list]
set core_order [with_followers [by_angle $core_flops $core_center] $second_stage $followers]
set sectors {}
set total [llength $core_order]
set start 0
for {set sector 0} {$sector < $core_chains} {incr sector} {
  set end [expr {($sector + 1) * $total / $core_chains}]
  # Never cut between a first stage and its second stage.
  while {$end < $total && [dict exists $second_stage [lindex $core_order [expr {$end - 1}]]]} {
    incr end
  }
  lappend sectors [lrange $core_order $start [expr {$end - 1}]]
  set start $end
}
set chains [lrepeat $chain_count {}]
foreach level [lsort -real -index 0 $port_levels] sector $sectors {
  set chain [lindex $level 1]
  lset chains $chain [chain_order $chain $sector $core_center $ring $second_stage $followers $first_stage_of]
}
lset chains $fabric_chain [chain_order $fabric_chain $fabric_flops [ports_center $fabric_chain] $ring \
  $second_stage $followers $first_stage_of]

# STITCH
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  if {![llength $members]} {
    utl::error FLW 912 "Scan chain $chain has no flops."
  }
  set last [lindex $members end]
  if {[dict exists $first_stage_of $last]} {
    utl::error FLW 913 "Scan chain $chain ends on the synchronizer stage [$last getName]."
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The port's tie-off (a tie cell, perhaps behind a buffer) is replaced by a buffer from the last flop.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  remove_constant_driver $port_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  utl::info FLW 914 "Scan chain $chain: [llength $members] flops on [dict get $domain_of $last], [[lindex $members 0] getName] to [$last getName]."
}

# SUPPLIES
# The port buffers of global placement and the scan-out buffers join the supply nets here, since pdngen
# connected only the cells that it saw.
global_connect
