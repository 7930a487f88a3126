set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collects the nets of one clock below a net, through the tree's buffers and the clock gates. Each entry
# is {net gated}, where gated tells whether a clock gate lies above the net.
proc clock_tree_nets {net gated} {
  if {$net eq "NULL"} {
    return {}
  }
  set found [list [list $net $gated]]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name]} {
      lappend found {*}[clock_tree_nets [[$inst findITerm Y] getNet] $gated]
    } elseif {[string match ICG* $master_name] && [[$term getMTerm] getName] eq "CLK"} {
      lappend found {*}[clock_tree_nets [[$inst findITerm GCLK] getNet] 1]
    }
  }
  return $found
}

proc flop_clock_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    if {[string match SDFH* [[[$term getInst] getMaster] getName]]} {
      lappend pins "[[$term getInst] getName]/CLK"
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc report_sink_arrivals {label} {
  set groups [dict create]
  foreach entry [clock_tree_nets [[ord::get_db_block] findNet $::trunk_net] 0] {
    lassign $entry net gated
    foreach pin [flop_clock_pins $net] {
      dict lappend groups [expr {$gated ? "gated flops" : "free flops"}] [get_property [get_pins $pin] arrival_max_rise]
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[[$inst getMaster] isBlock]} {
        dict lappend groups "macros" [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]
      }
    }
  }
  dict for {group values} $groups {
    set values [lsort -real $values]
    puts [format "cts %s: %-11s %6d sinks, arrival %6.1f to %6.1f ps" $label $group [llength $values] \
      [lindex $values 0] [lindex $values end]]
  }
}

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
source constraints/fussen_atu_func.sdc
source flow/flow_constraints.tcl
# scan_en switches only in shift mode, whose 10 ns period gives it 5 ns. The flow times it against the
# functional clock from the mean arrival, which bounds its tree far more tightly than shift does.
set_input_delay {*}[at_mean_arrival clk_core] -max 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# EARLY LEAVES
# A leaf net whose latest flop arrives 20 ps or more before nine tenths of all flops gets a buffer ahead of
# its loads. The early-derated arrival of such a leaf would otherwise set the skew with OCV. Every leaf is
# judged from one timing update, before any buffer goes in.
set arrivals {}
set leaves {}
foreach entry [clock_tree_nets [$block findNet $::trunk_net] 0] {
  set net [lindex $entry 0]
  set pins [flop_clock_pins $net]
  if {$pins eq {}} {
    continue
  }
  set latest 0.0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    lappend arrivals $arrival
    set latest [expr {max($latest, $arrival)}]
  }
  lappend leaves [list [$net getName] $latest]
}
set arrivals [lsort -real $arrivals]
set target [lindex $arrivals [expr {int(0.9 * [llength $arrivals])}]]
set delayed 0
foreach leaf $leaves {
  lassign $leaf net_name latest
  if {$latest > $target - 20.0} {
    continue
  }
  set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -net $net_name -load_pins $loads \
    -buffer_name clk_balance_$delayed -net_name clk_balance_$delayed
  incr delayed
}
puts "cts: nine tenths of the flops arrive by [format %.1f $target] ps, $delayed of [llength $leaves] leaf nets delayed"
detailed_placement
estimate_parasitics -placement
report_sink_arrivals "after balancing"

# MACRO CLOCK PINS
# Each SRAM clock pin has its own leaf buffer at its tap (flow/cts_trunk.tcl), so the balancing above leaves
# it alone: a balancing buffer ahead of an SRAM clock pin had clocked it 100 ps after the flops that write it.
report_sink_arrivals "with the SRAM clocks"
source flow/cts_report.tcl
report_tree_stages

# SCAN CHAINS
source flow/scan_restitch.tcl
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_sink_arrivals "after repair"
