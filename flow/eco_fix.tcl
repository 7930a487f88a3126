source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco.odb 5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_fix_in.spef
}

proc report_slack {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "eco fix %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label \
    [expr {min($setup, 0.0) * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {min($hold, 0.0) * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
  return [list $setup $hold]
}
report_slack "routed"

set block [ord::get_db_block]

# INPUTS
proc read_lines {path} {
  set file [open $path]
  set lines {}
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne ""} {
      lappend lines [string trim $line]
    }
  }
  close $file
  return $lines
}

# Nets with router markers, from the ECO stage's marker report (empty when its route made none).
set marked {}
foreach line [read_lines $::env(REPORTS_DIR)/5_2_eco_drc.rpt] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name ni {VDD VSS}} {
      lappend marked $name
    }
  }
}
set marked [lsort -unique $marked]
utl::info FLW 941 "[llength $marked] nets with router markers: $marked"

set clock_nets {}
if {$::env(ECO_FIX_CLOCKS)} {
  set clock_nets [read_lines $::env(RESULTS_DIR)/5_2_fix_clock.txt]
}

# Data pins over the slew margin at the slow corner (ECO_FIX_SLEW_PS, a little under the Liberty limit of
# 320 ps). The pins are read from the slew report, as in the ECO stage.
set_max_transition $::env(ECO_FIX_SLEW_PS) [current_design]
report_check_types -max_slew -violators -digits 1 > $::env(REPORTS_DIR)/5_2_fix_slew_in.rpt
proc slew_nets {report} {
  set nets {}
  foreach line [read_lines $report] {
    if {$line eq "max slew" || [string match "Pin *Limit*" $line] || [string match "---*" $line]} {
      continue
    }
    if {[llength $line] < 4 || ![string is double -strict [lindex $line 2]]} {
      error "unparsed line in $report: $line"
    }
    if {[lindex $line 3] < 0} {
      # Output ports are listed by their own names.
      set port [[ord::get_db_block] findBTerm [lindex $line 0]]
      if {$port ne "NULL"} {
        set pin $port
      } else {
        set pin [sta::sta_to_db_pin [get_pins [lindex $line 0]]]
      }
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "pin [lindex $line 0] over the slew margin is not in the database"
      }
      lappend nets [[$pin getNet] getName]
    }
  }
  return [lsort -unique $nets]
}
set data_nets {}
foreach name [slew_nets $::env(REPORTS_DIR)/5_2_fix_slew_in.rpt] {
  if {$name ni $clock_nets} {
    lappend data_nets $name
  }
}
utl::info FLW 942 "[llength $clock_nets] clock nets to split, [llength $data_nets] data nets over the slew margin: $data_nets"

# CHANGES
# Masters with the same pin shapes keep their wires, and a net is routed again only where one of its pins
# changed master shape, place or net.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}

proc footprint {master} {
  set shapes [pin_shapes $master]
  if {![dict exists $::footprints $shapes]} {
    dict set ::footprints $shapes [dict size $::footprints]
  }
  return [dict get $::footprints $shapes]
}
set ::footprints [dict create]

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set pins_before [net_pins]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [footprint [$inst getMaster]]
}

read_guides $::env(RESULTS_DIR)/route.guide
global_route -start_incremental

proc sink_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [sink_xy $iterm] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# Sink groups by recursive bisection at the widest gap along the longer side, until a group has at most
# the given count of sinks and a box of at most ECO_FIX_GROUP_UM of half perimeter. Halves of equal count
# mixed two clusters of sinks 38 um apart in one group (run eco_fix_buffers_5165c0c), so the cut goes where
# the sinks part.
proc sink_groups {sinks most} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [sink_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $most && $dx + $dy <= $::env(ECO_FIX_GROUP_UM) * 1000)} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [sink_xy $iterm] $axis] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $keyed]} {incr index} {
    set gap [expr {[lindex $keyed $index 0] - [lindex $keyed [expr {$index - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set low {}
  set high {}
  foreach entry [lrange $keyed 0 [expr {$cut - 1}]] {
    lappend low [lindex $entry 1]
  }
  foreach entry [lrange $keyed $cut end] {
    lappend high [lindex $entry 1]
  }
  return [concat [sink_groups $low $most] [sink_groups $high $most]]
}

# A clock net is split only when its driver is a buffer or a clock gate and one of its sinks is a clock pin.
# The driver stays where it is and drives a clock buffer per group of sinks, placed at the group's centre.
# A copy of the driver would hang on the gate's scan-enable and enable nets, and their whole wires would
# have to be routed again (run eco_fix_ec65e9c), while the buffers change the leaf nets alone.
set clock_buffer [[ord::get_db] findMaster $::env(ECO_FIX_CLOCK_BUFFER)]
if {$clock_buffer eq "NULL"} {
  error "clock buffer $::env(ECO_FIX_CLOCK_BUFFER) is not in the libraries"
}
set split 0
set placed {}
set targets [dict create]
foreach name $clock_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "clock net $name is not in the database"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock net $name has no driver"
  }
  set master [[$driver getInst] getMaster]
  if {![regexp {^(BUF|ICG)} [$master getName]]} {
    error "clock net $name is driven by [$master getName], which is neither a buffer nor a clock gate"
  }
  set sinks {}
  set clocked 0
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [$iterm isInputSignal]} {
      lappend sinks $iterm
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
        incr clocked
      }
    }
  }
  if {$clocked == 0 || [llength $sinks] < 2} {
    error "net $name has no clock sinks to split ([llength $sinks] sinks)"
  }

  set group 0
  foreach members [sink_groups $sinks 8] {
    # The buffer and its net take different names, since a SPEF reader takes a node name that starts with
    # an instance's name for a pin of that instance.
    set buffer [odb::dbInst_create $block $clock_buffer "${name}_buffer_$group"]
    if {$buffer eq "NULL"} {
      error "no clock buffer could be made for $name"
    }
    set leaf [odb::dbNet_create $block "${name}_leaf_$group"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $leaf
    }
    lassign [centre $members] x y
    set x [expr {$x - [$clock_buffer getWidth] / 2}]
    set y [expr {$y - [$clock_buffer getHeight] / 2}]
    $buffer setLocation $x $y
    dict set targets [$buffer getName] [list $x $y]
    $buffer setOrient R0
    $buffer setPlacementStatus PLACED
    lappend placed [$buffer getName]
    incr group
  }
  incr split
}

# A data net with more than ECO_FIX_SPLIT_LOADS loads, or driven by a buffer, keeps its driver, which then
# drives one buffer per group of loads, placed at the group's centre. On such nets the slew builds along
# the wire and the vias of every pin (net43076 of the build of commit 9b624b1 has 10.3 kohm on 203 um,
# where the placement estimate allows 32 ohm/um), so a larger driver hardly helps.
set split_buffer [[ord::get_db] findMaster $::env(ECO_FIX_SPLIT_BUFFER)]
if {$split_buffer eq "NULL"} {
  error "split buffer $::env(ECO_FIX_SPLIT_BUFFER) is not in the libraries"
}
set data_split 0
set split_buffers 0
set small_nets {}
foreach name $data_nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength $loads] < 2} {
    lappend small_nets $name
    continue
  }
  set groups [sink_groups $loads $::env(ECO_FIX_SPLIT_LOADS)]
  if {[llength $groups] < 2 || ([llength $loads] <= $::env(ECO_FIX_SPLIT_LOADS) &&
      ![string match BUF* [[[$driver getInst] getMaster] getName]])} {
    lappend small_nets $name
    continue
  }
  set stem [regsub -all {[^A-Za-z0-9_]} $name _]
  set group 0
  foreach members $groups {
    set buffer [odb::dbInst_create $block $split_buffer "${stem}_split_buffer_$group"]
    if {$buffer eq "NULL"} {
      error "no split buffer could be made for $name"
    }
    set branch [odb::dbNet_create $block "${stem}_split_$group"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $branch
    }
    lassign [centre $members] x y
    set x [expr {$x - [$split_buffer getWidth] / 2}]
    set y [expr {$y - [$split_buffer getHeight] / 2}]
    $buffer setLocation $x $y
    dict set targets [$buffer getName] [list $x $y]
    $buffer setOrient R0
    $buffer setPlacementStatus PLACED
    lappend placed [$buffer getName]
    incr group
  }
  utl::info FLW 948 "$name: [llength $loads] loads split over $group buffers."
  incr data_split
  incr split_buffers $group
}

# A data driver takes the cell of the same function and threshold with twice its drive, or the largest,
# among the cells that the flow may use.
set resized 0
foreach name $small_nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::warn FLW 943 "data net $name over the slew margin has no driver cell and stays as it is"
    continue
  }
  set inst [$driver getInst]
  set old [[$inst getMaster] getName]
  if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(\w+)$} $old match base drive suffix vt]} {
    utl::warn FLW 943 "driver $old of $name has no drive size in its name and stays as it is"
    continue
  }
  set sizes [dict create]
  foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$vt] {
    set cell_name [get_name $cell]
    set usable 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $cell_name]} {
        set usable 0
      }
    }
    if {$usable && [regexp "^${base}x(\\d+)f?_ASAP7_75t_${vt}\$" $cell_name match size] && $size > $drive} {
      dict set sizes $cell_name $size
    }
  }
  set best ""
  set best_drive 0
  dict for {cell_name size} $sizes {
    set doubled [expr {$size >= 2 * $drive}]
    if {$best eq "" || ($doubled && ($best_drive < 2 * $drive || $size < $best_drive)) ||
        (!$doubled && $best_drive < 2 * $drive && $size > $best_drive)} {
      set best $cell_name
      set best_drive $size
    }
  }
  if {$best eq ""} {
    utl::warn FLW 943 "driver $old of $name has no larger cell and stays as it is"
    continue
  }
  # A larger cell has other pin shapes, so its input nets are routed again whole. A large input net, such
  # as a scan-enable branch, would come back longer than the detailed route made it (run eco_fix_ec65e9c).
  set largest 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set largest [expr {max($largest, [llength [[$iterm getNet] getITerms]])}]
    }
  }
  if {$largest > 16} {
    utl::warn FLW 943 "driver [$inst getName] of $name has an input net of $largest pins and stays as it is"
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  utl::info FLW 944 "$name: driver [$inst getName] from $old to $best."
  incr resized
}

global_connect

# New and resized cells are legalized around every cell that stayed.
proc legalize {cells_before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
      continue
    }
    if {[dict get $cells_before $name] == [footprint [$inst getMaster]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
legalize $cells_before

set far 0
foreach name $placed {
  set inst [$block findInst $name]
  lassign [dict get $targets $name] x y
  lassign [$inst getLocation] placed_x placed_y
  set far [expr {max($far, abs($placed_x - $x) + abs($placed_y - $y))}]
}
utl::info FLW 947 [format "%d clock nets split by %d buffers, %d data nets by %d buffers (farthest %.2f um from its group's centre), %d data drivers resized." \
  $split [expr {[llength $placed] - $split_buffers}] $data_split $split_buffers [expr {$far / 1000.0}] $resized]

# HOLD
# The new nets are estimated from the placement, and every other net takes its extracted values again, so
# the split nets keep the values of their old wires until the route. The hold margin covers the difference
# from the routed values.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_fix_in.spef
}
lassign [report_slack "split"] setup hold
report_check_types -max_slew -violators -digits 1 > $::env(REPORTS_DIR)/5_2_fix_slew_split.rpt
utl::info FLW 949 "[llength [slew_nets $::env(REPORTS_DIR)/5_2_fix_slew_split.rpt]] nets over the slew margin after the split, new nets estimated."
report_check_types -max_slew -digits 1
if {$hold < $::env(ECO_FIX_HOLD_MARGIN_PS) * 1e-12} {
  repair_timing -hold -hold_margin $::env(ECO_FIX_HOLD_MARGIN_PS) -max_buffer_percent 1 -verbose
  legalize $cells_before
  report_slack "hold repaired"
}

# Nets whose pins changed or moved, and the marked nets, lose their wires.
set rewired 0
dict for {name terms} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms || $name in $marked} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
}
global_route -end_incremental
utl::info FLW 945 "$rewired nets lose their wires."

# A trial (ECO_FIX_ROUTE = 0) stops ahead of the detailed route, which takes the whole die's memory even
# for a few nets.
if {!$::env(ECO_FIX_ROUTE)} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_fix_trial.odb
  utl::info FLW 950 "Trial: the database before the detailed route is 5_2_fix_trial.odb."
  exit
}

# ROUTE
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr rerouted
  }
}
utl::info FLW 932 "$rerouted nets have no wires and are routed again."

# As in the ECO stage: a pin without an access point (DRT-1231) has the nets of its instance routed again.
set log_file $::env(LOG_DIR)/5_2_eco_fix.log
set seen {}
while {$rerouted > 0 && [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_2_fix_drc.rpt -verbose 1} message]} {
  set channel [open $log_file]
  set log_text [read $channel]
  close $channel
  set stuck {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log_text] {
    if {$pin ni $seen} {
      lappend stuck $pin
      lappend seen $pin
    }
  }
  if {$stuck eq {} || [llength $seen] > 20} {
    error "detailed route failed: $message"
  }
  foreach pin $stuck {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "detailed route failed on $pin, whose instance is not found"
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
    utl::warn FLW 939 "$pin has no access point: the nets of [$inst getName] are routed again."
  }
}

# The database is written before any extraction, which would drop the router's patches.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_fix_out.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_fix_out.spef
}
report_slack "after the fix"
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -violators -digits 1 > $::env(REPORTS_DIR)/5_2_fix_slew_out.rpt
utl::info FLW 946 "[llength [slew_nets $::env(REPORTS_DIR)/5_2_fix_slew_out.rpt]] nets over the slew margin after the fix."
