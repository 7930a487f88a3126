# Second ECO step on the routed database of the ECO stage (5_2_eco.odb):
# - each clock net with a register clock pin over the typical corner's limit (listed by eco_fix_tt.tcl)
#   gets a copy of its driver, and its sinks are split in two halves along the longer side of their box;
# - each data net with a pin near the slow corner's slew limit gets a driver of twice the drive;
# - the nets that the ECO stage's route left with markers are routed again.
# Only the nets on the pins that changed, and the marked nets, lose their wires.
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

set clock_nets [read_lines $::env(RESULTS_DIR)/5_2_fix_clock.txt]

# Data pins over the slew margin at the slow corner (a Liberty limit of 320 ps less 5%). The pins are read
# from the slew report, as in the ECO stage.
set_max_transition 304 [current_design]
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
      set pin [sta::sta_to_db_pin [get_pins [lindex $line 0]]]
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
read_guides $::env(RESULTS_DIR)/route.guide
global_route -start_incremental

set changed {}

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

# A clock net is split only when its driver is a buffer or a clock gate and one of its sinks is a clock pin.
set split 0
foreach name $clock_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "clock net $name is not in the database"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock net $name has no driver"
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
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
  # Halves along the longer side of the sinks' box.
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [sink_xy $iterm] $axis] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set stay {}
  set move {}
  foreach entry [lrange $keyed 0 [expr {$half - 1}]] {
    lappend stay [lindex $entry 1]
  }
  foreach entry [lrange $keyed $half end] {
    lappend move [lindex $entry 1]
  }

  set copy [odb::dbInst_create $block $master "[$inst getName]_split"]
  if {$copy eq "NULL"} {
    error "no copy of [$inst getName] could be made"
  }
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {$input_net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
      continue
    }
    [$copy findITerm [[$iterm getMTerm] getName]] connect $input_net
    lappend changed [$input_net getName]
  }
  set new_net [odb::dbNet_create $block "${name}_split"]
  $new_net setSigType [$net getSigType]
  [$copy findITerm [[$driver getMTerm] getName]] connect $new_net
  foreach iterm $move {
    $iterm disconnect
    $iterm connect $new_net
  }
  lappend changed $name [$new_net getName]

  # Each driver goes to the centre of its half; the legalizer then finds it a site.
  lassign [centre $stay] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  lassign [centre $move] x y
  $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $copy setOrient [$inst getOrient]
  $copy setPlacementStatus PLACED
  incr split
}

# A data driver takes the cell of the same function and threshold with twice its drive, or the largest,
# among the cells that the flow may use.
set resized 0
foreach name $data_nets {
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
  $inst swapMaster [[ord::get_db] findMaster $best]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend changed [[$iterm getNet] getName]
    }
  }
  utl::info FLW 944 "$name: driver [$inst getName] from $old to $best."
  incr resized
}

global_connect

# The moved and new cells are legalized around every other cell.
set moved {}
foreach name $clock_nets {
  set driver [[$block findNet $name] getFirstOutput]
  lappend moved [[$driver getInst] getName] "[[$driver getInst] getName]_split"
}
foreach name $data_nets {
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver ne "NULL"} {
    lappend moved [[$driver getInst] getName]
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $moved} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach name $moved {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend changed [[$iterm getNet] getName]
    }
  }
}

foreach name [lsort -unique [concat $changed $marked]] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
utl::info FLW 945 "$split clock nets split, $resized data drivers resized."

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
