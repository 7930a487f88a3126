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

proc restitch_by_leaf {insts arrival_of second_stage} {
  set step 5.0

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
  set here_x 0
  set here_y 0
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

set core [$block getCoreArea]
set band [expr {([$core yMax] - [$core yMin]) / ($chain_count * 4)}]
proc restitch_serpentine {insts band second_stage} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set result {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $item 2]
    lappend result $inst
    if {[dict exists $second_stage $inst]} {
      lappend result [dict get $second_stage $inst]
    }
  }
  return $result
}

set chains {}
set core_chains [expr {$chain_count - 1}]
set total [llength $by_arrival]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set start [expr {$chain * $total / $core_chains}]
  set end [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [restitch_by_leaf [lrange $by_arrival $start $end] $arrival_of $second_stage]
}
set fabric_flops {}
foreach inst $flops {
  if {[dict get $domain_of $inst] eq "clk_fab" && $inst ni $followers} {
    lappend fabric_flops $inst
  }
}
lappend chains [restitch_serpentine $fabric_flops $band $second_stage]

# STITCH
foreach inst $flops {
  [$inst findITerm SI] disconnect
}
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
  set first_arrival [get_property [get_pins "[[lindex $members 0] getName]/CLK"] arrival_max_rise]
  set last_arrival [get_property [get_pins "[$last getName]/CLK"] arrival_max_rise]
  utl::info FLW 922 [format "Scan chain %d: %d flops, clock arrival %.1f to %.1f ps." $chain [llength $members] \
    $first_arrival $last_arrival]
}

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
utl::info FLW 923 "Scan chains restitched by clock arrival, $removed unloaded buffers removed."
