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
# Flops are ordered along a serpentine over bands of the core, so that each chain covers one region.
set core [$block getCoreArea]
set band [expr {([$core yMax] - [$core yMin]) / ($chain_count * 4)}]
proc serpentine_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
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

set core_flops {}
set fabric_flops {}
foreach inst $flops {
  if {[dict get $domain_of $inst] eq "clk_core"} {
    lappend core_flops $inst
  } else {
    lappend fabric_flops $inst
  }
}
set core_order [with_followers [serpentine_order $core_flops $band] $second_stage $followers]
set fabric_order [with_followers [serpentine_order $fabric_flops $band] $second_stage $followers]

# SPLIT INTO CHAINS
set chains {}
set core_chains [expr {$chain_count - 1}]
set total [llength $core_order]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $core_chains}]
  # Never cut between a first stage and its second stage.
  while {$end < $total && [dict exists $second_stage [lindex $core_order [expr {$end - 1}]]]} {
    incr end
  }
  lappend chains [lrange $core_order $start [expr {$end - 1}]]
  set start $end
}
lappend chains $fabric_order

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
