set corner $::env(CLOCK_REPORT_CORNER)
set odb_file $::env(CLOCK_REPORT_ODB)
set spef_file $::env(CLOCK_REPORT_SPEF)
set output $::env(CLOCK_REPORT_OUTPUT)
set insertion_limit $::env(CLOCK_REPORT_INSERTION)
set skew_limit $::env(CLOCK_REPORT_SKEW)
set failures {}

proc fail {message} {
  puts "CLOCK FAIL $message"
  exit 1
}

# INPUTS
foreach limit [list $insertion_limit $skew_limit] {
  if {![string is double -strict $limit]} {
    fail "limit $limit is no number"
  }
}
set lib_key [string toupper $corner]_LIB_FILES
if {![info exists ::env($lib_key)] || $::env($lib_key) eq ""} {
  fail "no Liberty files for corner $corner ($lib_key)"
}
foreach path [list $odb_file {*}$spef_file {*}$::env($lib_key)] {
  if {![file readable $path]} {
    fail "$path cannot be read"
  }
}

# DESIGN
# Each corner has a session of its own and reads only its own Liberty, because corners loaded together
# in one session mix their clock latencies.
if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
foreach lib_file $::env($lib_key) {
  read_liberty $lib_file
}
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb_file holds no block"
}

# PARASITICS
# Set before the constraints, because the port budgets measure the clock arrival as they are read.
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "SPEF [file tail $spef_file]"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/fussen_atu_func.sdc
set_propagated_clock [all_clocks]

# CLOCK TREES
# Each clock is followed from its port through buffers, inverters and clock gates. Every flop and macro
# clock pin reached is a sink, and a sink behind a clock gate is a gated one.
proc flop_group {name} {
  if {![regexp {^([^.]+)\.} $name -> lead]} {
    return top
  }
  return [regsub -all {\\?\[[0-9]+\\?\]} $lead {[*]}]
}

proc follow_tree {clock net gated inverted} {
  global sinks visited other_loads failures
  if {$net eq "NULL" || [info exists visited([$net getName])]} {
    return
  }
  set visited([$net getName]) 1
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin_name [[$term getMTerm] getName]
    set sink "[$inst getName]/$pin_name"
    if {[info exists sinks($sink)]} {
      lappend failures "$sink is reached by [lindex $sinks($sink) 0] and by $clock"
    } elseif {[$master isBlock] && $pin_name eq "clk"} {
      set sinks($sink) [list $clock $master_name macro $inverted]
    } elseif {[string match ICG* $master_name] && $pin_name eq "CLK"} {
      follow_tree $clock [[$inst findITerm GCLK] getNet] 1 $inverted
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      follow_tree $clock [[$inst findITerm Y] getNet] $gated $inverted
    } elseif {[regexp {^(INV|CKINV)} $master_name]} {
      follow_tree $clock [[$inst findITerm Y] getNet] $gated [expr {!$inverted}]
    } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)(L?)} $master_name -> family falling] && $pin_name eq "CLK"} {
      set sinks($sink) [list $clock [flop_group [$inst getName]] [expr {$gated ? "gated" : "free"}] \
        [expr {$inverted ^ ($falling eq "L")}]]
    } else {
      lappend other_loads($clock) $sink
    }
  }
}

set clocks {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  lappend clocks $clock_name
  set other_loads($clock_name) {}
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    fail "$clock_name has [llength $sources] sources"
  }
  set port [$block findBTerm [get_full_name [lindex $sources 0]]]
  if {$port eq "NULL"} {
    fail "$clock_name: source [get_full_name [lindex $sources 0]] is not a port"
  }
  follow_tree $clock_name [$port getNet] 0 0
}

# Every register and macro clock pin must belong to one of the trees.
foreach pin [all_registers -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  set inst [$term getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name "[$inst getName]/[[$term getMTerm] getName]"
  if {![info exists sinks($name)]} {
    set unreached($name) 1
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![info exists sinks([$inst getName]/clk)]} {
    set unreached([$inst getName]/clk) 1
  }
}
foreach name [lsort [array names unreached]] {
  lappend failures "[string map {\\ {}} $name] is reached by no clock tree"
}
foreach clock $clocks {
  if {[llength $other_loads($clock)]} {
    lappend failures "$clock drives [llength $other_loads($clock)] pins that are no clock sinks, e.g. [lindex $other_loads($clock) 0]"
  }
}

# ARRIVALS
# The late arrival of the rising edge at a sink, with the derates, is its insertion. The early one
# is listed beside it.
set sink_file [open $output.sinks w]
foreach sink [lsort [array names sinks]] {
  lassign $sinks($sink) clock group kind falling
  if {$falling} {
    lappend failures "$sink is clocked by a falling edge of $clock, which this report does not measure"
    continue
  }
  set pin [get_pins $sink]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    lappend failures "$sink has no $clock arrival"
    continue
  }
  set clock_seen [lsort -unique [lmap found [get_property $pin clocks] {get_name $found}]]
  if {$clock_seen ne [list $clock]} {
    lappend failures "$sink is clocked by {$clock_seen}, its tree is $clock"
    continue
  }
  if {$kind eq "macro"} {
    dict lappend arrivals [list $clock $group] $late
    dict lappend arrivals [list $clock "all macros"] $late
  } else {
    dict lappend arrivals [list $clock "$group $kind"] $late
    dict lappend arrivals [list $clock "all flops"] $late
  }
  dict lappend arrivals [list $clock "all sinks"] $late
  dict lappend early_arrivals $clock $early
  puts $sink_file [format "%s %s %s %s %.1f %.1f" $clock $group $kind [get_full_name $pin] $late $early]
}
close $sink_file

# PORT REGISTERS
# The registers on port paths: those that a data input reaches through logic alone, and those that reach a
# data output so. The top balances its clock to their mean arrival. Clocks, resets and the test controls,
# which case analysis holds in this mode, start no port path.
set not_data {clk_core clk_fab rst_core_n rst_fab_n test_mode scan_en}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $not_data} {
    lappend data_inputs $port
  }
}
set port_sinks {}
set port_arrivals {}
# The instance of a pin, or "" for a port (the flat netlist's instance names hold no '/').
proc instance_of {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  if {[instance_of $pin] ne ""} {
    dict set port_sinks [instance_of $pin] input 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[instance_of $pin] ne ""} {
    dict set port_sinks [instance_of $pin] output 1
  }
}
set port_file [open $output.ports w]
foreach sink [lsort [array names sinks]] {
  # The database's names escape brackets with a backslash, and the timer's come without.
  set inst [string map {\\ {}} [string range $sink 0 [expr {[string last / $sink] - 1}]]]
  if {![dict exists $port_sinks $inst]} {
    continue
  }
  lassign $sinks($sink) clock group kind falling
  set pin [get_pins $sink]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    continue
  }
  set sides [lsort [dict keys [dict get $port_sinks $inst]]]
  dict lappend port_arrivals $clock [list $late $early]
  puts $port_file [format "%s %s %s %.1f %.1f" $clock [get_full_name $pin] [join $sides ,] $late $early]
  dict unset port_sinks $inst
}
close $port_file
# Port paths that end or start at anything but a measured sink, such as a clock gate's enable, are counted.
set other_port_ends [dict size $port_sinks]

set other_file [open $output.other_port_ends w]
foreach inst [lsort [dict keys $port_sinks]] {
  puts $other_file "$inst [join [lsort [dict keys [dict get $port_sinks $inst]]] ,]"
}
close $other_file

# The arrival at each clock's pin. The timer gives a clock's source pin the ideal edge, and the SDC's driving
# cell only sets the slew there, so this is 0 and every arrival above counts from the pin; it is checked.
foreach clock $clocks {
  set port_pin [[sta::top_instance] find_pin [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
  foreach side {max min} {
    set found [get_property $port_pin arrival_${side}_rise]
    set pin_arrival($clock,$side) [expr {[string is double -strict $found] && abs($found) < 1e6 ? $found : ""}]
  }
}

# CROSS-CHECK
# The tool's own latency report must agree with the latest late and the earliest early arrival.
utl::teeStringBegin
report_clock_latency -digits 1
set latency_report [utl::teeStringEnd]
foreach clock $clocks {
  if {![dict exists $arrivals [list $clock "all sinks"]]} {
    lappend failures "$clock has no measured sink"
    continue
  }
  set low [tcl::mathfunc::min {*}[dict get $early_arrivals $clock]]
  set high [tcl::mathfunc::max {*}[dict get $arrivals [list $clock "all sinks"]]]
  set section ""
  set start [string first "Clock $clock\nrise -> rise\n" $latency_report]
  if {$start >= 0} {
    set section [lindex [regexp -inline -start $start {\n\s*(\S+)\s+(\S+) latency\n} $latency_report] 0]
  }
  if {![regexp {(\S+)\s+(\S+) latency} $section -> tool_low tool_high]} {
    lappend failures "report_clock_latency gives no rise latency for $clock"
    continue
  }
  if {abs($tool_low - $low) > 0.2 || abs($tool_high - $high) > 0.2} {
    lappend failures [format "%s: report_clock_latency gives %s to %s ps, the sinks %.1f to %.1f ps" $clock $tool_low $tool_high $low $high]
  }
}

# SUMMARY
set corner_title [dict get {slow "SS, 0.63 V, 100 C" fast "FF, 0.77 V, 0 C"} $corner]
set summary [open $output.summary w]
puts $summary "Corner $corner ($corner_title), parasitics $parasitics"
puts $summary ""
puts $summary [format "%-9s %-28s %6s %8s %8s %8s %8s" clock group sinks min mean max skew]
foreach clock $clocks {
  set groups [lsort [lmap key [dict keys $arrivals] {expr {[lindex $key 0] eq $clock ? [lindex $key 1] : [continue]}}]]
  set ordered [lsearch -all -inline $groups fakeram*]
  lappend ordered {*}[lsearch -all -inline -not [lsearch -all -inline -not $groups fakeram*] all*]
  lappend ordered {*}[lsearch -all -inline $groups all*]
  foreach group $ordered {
    set values [dict get $arrivals [list $clock $group]]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
    puts $summary [format "%-9s %-28s %6d %8.1f %8.1f %8.1f %8.1f" $clock $group [llength $values] $low $mean $high [expr {$high - $low}]]
    if {$group eq "all sinks"} {
      if {$high > $insertion_limit} {
        lappend failures "$clock insertion [format %.1f $high] ps at $corner is above $insertion_limit ps"
      }
      if {$high - $low > $skew_limit} {
        lappend failures "$clock skew [format %.1f [expr {$high - $low}]] ps at $corner is above $skew_limit ps"
      }
    }
  }
}
puts $summary ""
puts $summary "Skew with OCV: the latest late arrival less the earliest early arrival over all sinks of a clock, with no"
puts $summary "credit for the common path, so an upper bound. The limit is judged on the late arrivals above."
puts $summary ""
puts $summary [format "%-9s %8s %8s %8s" clock earliest latest skew]
foreach clock $clocks {
  if {![dict exists $early_arrivals $clock]} {
    continue
  }
  set earliest [tcl::mathfunc::min {*}[dict get $early_arrivals $clock]]
  set latest [tcl::mathfunc::max {*}[dict get $arrivals [list $clock "all sinks"]]]
  puts $summary [format "%-9s %8.1f %8.1f %8.1f" $clock $earliest $latest [expr {$latest - $earliest}]]
}
puts $summary ""
puts $summary "Port registers: the flops and macros on port paths. Late arrivals of the rising edge as above (min, mean, max,"
puts $summary "spread), the mean early arrival, and the midway mean between late and early, as the SDC's port budgets take it:"
puts $summary "the latency that the top balances to. The last column is the SDC's own reference, the midway mean over all"
puts $summary "of the clock's flops."
puts $summary ""
puts $summary [format "%-9s %9s %8s %8s %8s %8s %8s %8s %8s" clock registers min mean max spread early midway "all regs"]
foreach clock $clocks {
  if {![dict exists $port_arrivals $clock]} {
    lappend failures "$clock clocks no port register"
    continue
  }
  set lates [lmap pair [dict get $port_arrivals $clock] {lindex $pair 0}]
  set earlies [lmap pair [dict get $port_arrivals $clock] {lindex $pair 1}]
  set count [llength $lates]
  set late_mean [expr {[::tcl::mathop::+ {*}$lates] / double($count)}]
  set early_mean [expr {[::tcl::mathop::+ {*}$earlies] / double($count)}]
  set midway [expr {($late_mean + $early_mean) / 2}]
  set low [tcl::mathfunc::min {*}$lates]
  set high [tcl::mathfunc::max {*}$lates]
  if {$pin_arrival($clock,max) eq "" || $pin_arrival($clock,min) eq "" ||
      abs($pin_arrival($clock,max)) > 0.05 || abs($pin_arrival($clock,min)) > 0.05} {
    lappend failures "$clock arrives at its own pin at $pin_arrival($clock,min) to $pin_arrival($clock,max) ps, not at 0"
  }
  puts $summary [format "%-9s %9d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $clock $count $low $late_mean \
    $high [expr {$high - $low}] $early_mean $midway [mean_clock_arrival $clock]]
}
puts $summary [format "(%d port path ends are no flop or macro clocked by these trees: clock gate enables and the like)" $other_port_ends]
puts $summary ""
foreach failure [lrange $failures 0 49] {
  puts $summary "FAIL $failure"
}
if {[llength $failures] > 50} {
  puts $summary "FAIL and [expr {[llength $failures] - 50}] more"
}
close $summary

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "CLOCK FAIL $failure"
  }
  exit 1
}
puts "CLOCK PASS $corner"
