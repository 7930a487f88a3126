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
set_operating_conditions -analysis_type on_chip_variation
sta::set_crpr_enabled 1

# CLOCK TREES
# Each clock is followed from its port through buffers, inverters and clock gates. Every flop and macro
# clock pin reached is a sink, and a sink behind a clock gate is a gated one.
proc flop_group {name} {
  if {![regexp {^([^.]+)\.} $name -> lead]} {
    return top
  }
  return [regsub -all {\\?\[[0-9]+\\?\]} $lead {[*]}]
}

proc follow_tree {clock net gated inverted chain} {
  global sinks sink_chains gates visited other_loads failures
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
      set sink_chains($sink) $chain
    } elseif {[string match ICG* $master_name] && $pin_name eq "CLK"} {
      set gates($sink) $clock
      set sink_chains($sink) $chain
      follow_tree $clock [[$inst findITerm GCLK] getNet] 1 $inverted [linsert $chain end [list [$inst getName]/GCLK $inverted]]
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      follow_tree $clock [[$inst findITerm Y] getNet] $gated $inverted [linsert $chain end [list [$inst getName]/Y $inverted]]
    } elseif {[regexp {^(INV|CKINV)} $master_name]} {
      set flipped [expr {!$inverted}]
      follow_tree $clock [[$inst findITerm Y] getNet] $gated $flipped [linsert $chain end [list [$inst getName]/Y $flipped]]
    } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)(L?)} $master_name -> family falling] && $pin_name eq "CLK"} {
      set sinks($sink) [list $clock [flop_group [$inst getName]] [expr {$gated ? "gated" : "free"}] \
        [expr {$inverted ^ ($falling eq "L")}]]
      set sink_chains($sink) $chain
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
  follow_tree $clock_name [$port getNet] 0 0 {}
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
  set sink_arrival($sink) [list $late $early]
  set sink_of_instance([string map {\\ {}} [string range $sink 0 [expr {[string last / $sink] - 1}]]]) $sink
  puts $sink_file [format "%s %s %s %s %.1f %.1f" $clock $group $kind [get_full_name $pin] $late $early]
}
close $sink_file

# Clock gates take part in the timer's pair search through their enable checks. Their arrivals are kept so
# that such a pair can be measured, but it is no pair of sinks and is not judged.
foreach gate [array names gates] {
  set pin [get_pins $gate]
  set sink_arrival($gate) [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  set sink_of_instance([string map {\\ {}} [string range $gate 0 [expr {[string last / $gate] - 1}]]]) $gate
}

# SKEW WITH OCV
# The skew of a pair of sinks with a data path between them: for setup, the launch's late arrival less
# the capture's early one, for hold the capture's late arrival less the launch's early one, each less
# the common-path credit. The credit is the late less the early arrival at the last tree pin that both
# sinks share.
proc common_credit {first second} {
  global sink_chains credit_at
  set shared ""
  foreach a $sink_chains($first) b $sink_chains($second) {
    if {$a eq "" || $b eq "" || [lindex $a 0] ne [lindex $b 0]} {
      break
    }
    set shared $a
  }
  if {$shared eq ""} {
    return 0.0
  }
  lassign $shared name parity
  set edge [expr {$parity == [lindex [lindex $sink_chains($first) end] 1] ? "rise" : "fall"}]
  if {![info exists credit_at($name,$edge)]} {
    set pin [get_pins $name]
    set credit_at($name,$edge) [expr {[get_property $pin arrival_max_$edge] - [get_property $pin arrival_min_$edge]}]
  }
  return $credit_at($name,$edge)
}

proc pair_skew {check launch capture} {
  global sink_arrival
  lassign $sink_arrival($launch) launch_late launch_early
  lassign $sink_arrival($capture) capture_late capture_early
  set credit [common_credit $launch $capture]
  if {$check eq "setup"} {
    return [list [expr {$launch_late - $capture_early - $credit}] $launch_late $capture_early $credit]
  }
  return [list [expr {$capture_late - $launch_early - $credit}] $launch_early $capture_late $credit]
}

proc sink_named {name} {
  global sink_of_instance
  set instance [string range $name 0 [expr {[string last / $name] - 1}]]
  if {[info exists sink_of_instance($instance)]} {
    return $sink_of_instance($instance)
  }
  return ""
}

# The timer's own worst pair of each clock. Its hold figure subtracts the credit where it should add it
# (a pair on one leaf net reads minus twice the credit), so the pair is measured again here, and the
# timer's credit must equal the one found on the tree. report_clock_skew -clocks fails in this OpenSTA
# (it reads an unset variable), so each report covers all clocks.
# The timer's skew includes the clock uncertainty, which is taken out again.
set pattern {(-?[0-9.]+) source latency (\S+) \S\s+(-?[0-9.]+) target latency (\S+) \S\s+(?:(-?[0-9.]+) clock uncertainty\s+)?(-?[0-9.]+) CRPR\s+-+\s+(-?[0-9.]+) \w+ skew}
set rows {}
set timer_figures {}
foreach check {setup hold} {
  foreach internal {0 1} {
    utl::teeStringBegin
    report_clock_skew -$check {*}[expr {$internal ? "-include_internal_latency" : ""}] -digits 2
    set text($internal) [utl::teeStringEnd]
  }
  foreach clock $clocks {
    foreach internal {0 1} {
      set pair_found($internal) {}
      set start [string first "Clock $clock\n" $text($internal)]
      if {$start >= 0} {
        set end [string first "\nClock " $text($internal) [expr {$start + 1}]]
        set section [string range $text($internal) $start [expr {$end < 0 ? "end" : $end}]]
        set pair_found($internal) [regexp -inline $pattern $section]
      }
    }
    if {[llength $pair_found(1)] != 8 || [llength $pair_found(0)] != 8} {
      lappend failures "report_clock_skew -$check gives no pair for $clock"
      continue
    }
    lassign $pair_found(1) - source_latency source_pin target_latency target_pin uncertainty timer_credit timer_skew
    if {$uncertainty ne ""} {
      set timer_skew [expr {$timer_skew - $uncertainty}]
    }
    set plain_skew [expr {[lindex $pair_found(0) 7] - ([lindex $pair_found(0) 5] eq "" ? 0 : [lindex $pair_found(0) 5])}]
    if {abs($plain_skew - $timer_skew) > 0.05} {
      lappend failures "$clock $check skew is $plain_skew ps without the macros' internal latency and $timer_skew ps with it"
    }
    set launch [sink_named $source_pin]
    set capture [sink_named $target_pin]
    if {$launch eq "" || $capture eq ""} {
      lappend failures "$clock $check: the timer's pair $source_pin, $target_pin is not on the measured tree"
      continue
    }
    lassign [pair_skew $check $launch $capture] skew launch_time capture_time credit
    if {abs($credit + $timer_credit) > 0.2} {
      lappend failures [format "%s %s: the timer's credit is %.2f ps, the tree's %.2f ps" $clock $check [expr {-$timer_credit}] $credit]
    }
    set expected [expr {$check eq "setup" ? $timer_skew : -$timer_skew - 2 * $credit}]
    if {abs($skew - $expected) > 0.2} {
      lappend failures [format "%s %s: the pair measures %.2f ps, the timer's figure gives %.2f ps" $clock $check $skew $expected]
    }
    dict set timer_figures $clock $check $timer_skew
    set origin [expr {[info exists gates($launch)] || [info exists gates($capture)] ? "gate" : "timer"}]
    lappend rows [list $clock $check $origin $skew $launch_time $capture_time $credit $launch $capture]
  }
}

# The pairs on the worst setup and on the worst hold path of each endpoint, and the timer's own pairs, each
# for both checks.
set pairs {}
foreach row $rows {
  if {[lindex $row 2] eq "timer"} {
    dict set pairs [list [lindex $row 7] [lindex $row 8]] 1
  }
}
foreach delay {max min} {
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 20000 -endpoint_path_count 1] {
    set capture [sink_named [get_full_name [$path_end pin]]]
    set launch [sink_named [get_full_name [[[$path_end path] start_path] pin]]]
    if {[info exists sinks($launch)] && [info exists sinks($capture)] && [lindex $sinks($launch) 0] eq [lindex $sinks($capture) 0]} {
      dict set pairs [list $launch $capture] 1
    }
  }
}

# Every pair over the limit has its early side among the sinks whose early arrival lies more than the limit
# before the clock's latest late arrival: a hold pair launches there and a setup pair captures there. The
# fan-out and fan-in of those sinks therefore settle the skew against the limit.
set settled {}
foreach clock $clocks {
  if {![dict exists $arrivals [list $clock "all sinks"]]} {
    continue
  }
  set threshold [expr {[tcl::mathfunc::max {*}[dict get $arrivals [list $clock "all sinks"]]] - $skew_limit}]
  set early_sinks [lmap sink [array names sinks] {
    expr {[lindex $sinks($sink) 0] eq $clock && [info exists sink_arrival($sink)] && [lindex $sink_arrival($sink) 1] < $threshold ? $sink : [continue]}
  }]
  if {[llength $early_sinks] > 12000} {
    continue
  }
  foreach sink $early_sinks {
    set cell [get_cells -of_objects [get_pins $sink]]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set inputs [lmap pin [get_pins -of_objects $cell -filter "direction == input"] {
      expr {[get_full_name $pin] eq [string map {\\ {}} $sink] ? [continue] : $pin}
    }]
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      set capture [sink_named [get_full_name $pin]]
      if {[info exists sinks($capture)] && [lindex $sinks($capture) 0] eq $clock} {
        dict set pairs [list $sink $capture] 1
      }
    }
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
      set launch [sink_named [get_full_name $pin]]
      if {[info exists sinks($launch)] && [lindex $sinks($launch) 0] eq $clock} {
        dict set pairs [list $launch $sink] 1
      }
    }
  }
  dict set settled $clock [llength $early_sinks]
}

set path_pairs {}
set pair_worst {}
foreach pair [dict keys $pairs] {
  lassign $pair launch capture
  foreach check {setup hold} {
    dict set path_pairs [list [lindex $sinks($launch) 0] $check $launch $capture] [pair_skew $check $launch $capture]
  }
}
foreach clock $clocks {
  set worst {}
  dict for {key figures} $path_pairs {
    if {[lindex $key 0] eq $clock} {
      lappend worst [list [lindex $figures 0] $key $figures]
    }
  }
  set worst [lsort -real -decreasing -index 0 $worst]
  foreach check {setup hold} {
    set listed 0
    foreach entry $worst {
      lassign [lindex $entry 1] - entry_check launch capture
      if {$entry_check ne $check} {
        continue
      }
      if {$listed == 0} {
        dict set pair_worst $clock $check [lindex $entry 0]
      }
      lappend rows [list $clock $check paths {*}[lindex $entry 2] $launch $capture]
      if {[incr listed] == 5} {
        break
      }
    }
  }
  dict set path_counts $clock [expr {[llength $worst] / 2}]
  set macro_pairs 0
  foreach entry $worst {
    lassign [lindex $entry 1] - check launch capture
    if {$check eq "setup" && "macro" in [list [lindex $sinks($launch) 2] [lindex $sinks($capture) 2]]} {
      incr macro_pairs
    }
  }
  dict set macro_counts $clock $macro_pairs
}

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
puts $summary [format "%-9s %-28s %6s %8s %8s %8s %8s" clock group sinks min mean max spread]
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
    if {$group eq "all sinks" && $high > $insertion_limit} {
      lappend failures "$clock insertion [format %.1f $high] ps at $corner is above $insertion_limit ps"
    }
  }
}
puts $summary ""
puts $summary "Skew with OCV, pair by pair: the timer's worst pair of each clock for setup and for hold, then the five worst"
puts $summary "measured pairs for each. Launch and capture are the arrivals that the check takes, and"
puts $summary "the skew is their difference less the common-path credit (CRPR). The limit is judged on the worst pair."
puts $summary "A timer's pair that ends at a clock gate's enable (origin gate) is listed but not judged."
puts $summary ""
puts $summary [format "%-9s %-5s %-6s %7s %8s %8s %6s  %s" clock check origin skew launch capture CRPR "launch sink, capture sink"]
foreach row $rows {
  lassign $row clock check origin skew launch_time capture_time credit launch capture
  puts $summary [format "%-9s %-5s %-6s %7.1f %8.1f %8.1f %6.1f  %s %s" $clock $check $origin $skew $launch_time $capture_time \
    $credit [string map {\\ {}} $launch] [string map {\\ {}} $capture]]
}
puts $summary ""
puts $summary [format "%-9s %8s %8s %8s %8s %8s %8s %8s %8s" clock skew setup hold pairs macro early timer bound]
foreach clock $clocks {
  set worst {}
  foreach check {setup hold} {
    set figures [lmap row $rows {expr {[lindex $row 0] eq $clock && [lindex $row 1] eq $check && [lindex $row 2] ne "gate" ? [lindex $row 3] : [continue]}}]
    if {[dict exists $pair_worst $clock $check]} {
      lappend figures [dict get $pair_worst $clock $check]
    }
    if {[llength $figures]} {
      dict set worst $check [tcl::mathfunc::max {*}$figures]
    }
  }
  if {[dict size $worst] != 2 || ![dict exists $early_arrivals $clock] || ![dict exists $timer_figures $clock hold]} {
    lappend failures "$clock has no skew with OCV"
    continue
  }
  set skew [tcl::mathfunc::max {*}[dict values $worst]]
  set bound [expr {[tcl::mathfunc::max {*}[dict get $arrivals [list $clock "all sinks"]]] - [tcl::mathfunc::min {*}[dict get $early_arrivals $clock]]}]
  set timer_bound [tcl::mathfunc::max {*}[lmap figure [dict values [dict get $timer_figures $clock]] {expr {abs($figure)}}]]
  puts $summary [format "%-9s %8.1f %8.1f %8.1f %8d %8d %8s %8.1f %8.1f" $clock $skew [dict get $worst setup] [dict get $worst hold] \
    [dict get $path_counts $clock] [dict get $macro_counts $clock] [expr {[dict exists $settled $clock] ? [dict get $settled $clock] : "none"}] \
    $timer_bound $bound]
  if {$skew > $skew_limit} {
    lappend failures "$clock skew with OCV [format %.1f $skew] ps at $corner is above $skew_limit ps"
  } elseif {![dict exists $settled $clock] && $timer_bound > $skew_limit} {
    lappend failures [format "%s skew with OCV at %s is not settled: the pairs measured reach %.1f ps, the timer's figures allow %.1f ps" \
      $clock $corner $skew $timer_bound]
  }
}
puts $summary "(pairs: the pairs measured; macro: those with an SRAM clock pin; timer: the larger of the timer's two figures as it"
puts $summary "reports them, which bounds every pair;"
puts $summary "early: the sinks whose early arrival lies more than the limit before the latest late one, whose fan-out and fan-in"
puts $summary "are all measured, so that no pair over the limit is missed (none when there are more than 12,000);"
puts $summary "bound: the latest late arrival less the earliest early one, no credit)"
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
