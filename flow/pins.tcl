set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $micron}]
set core_left [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set row_bottom [expr {$core_bottom + $::env(SOUTH_BAND)}]
set way_master [[ord::get_db] findMaster fakeram_256x128]
set row_top [expr {$row_bottom + double([$way_master getHeight]) / $micron}]

proc port_names {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# NORTH EDGE
# Each accelerator port takes a quarter of the edge, port 0 at the west end.
set quarter [expr {$die_width / 4}]
foreach port {0 1 2 3} {
  set west [expr {$port * $quarter + 2}]
  set east [expr {($port + 1) * $quarter - 2}]
  set_io_pin_constraint -pin_names [port_names acc${port}_*] -region top:$west-$east
}

# SOUTH EDGE
# clk_core takes the westmost slot, where the chip's spine enters, and rst_core_n the one beside it. The
# invalidation pins follow, then the fabric port, which faces the walker.
place_pin -pin_name clk_core -layer M5 -location [list [expr {$core_left + 0.5}] 0] -pin_size {0.024 0.4} -force_to_die_boundary
place_pin -pin_name rst_core_n -layer M5 -location [list [expr {$core_left + 1.5}] 0] -pin_size {0.024 0.4} -force_to_die_boundary
set_io_pin_constraint -pin_names [port_names inv_*] -region bottom:[expr {$core_left + 4}]-70
set_io_pin_constraint -pin_names [port_names fab_*] -region bottom:72-[expr {$die_width - 4}]

# WEST EDGE
# The macro row blocks M1 to M4 along the west edge, so the AHB pins sit above the row and the test pins
# below it.
set_io_pin_constraint -pin_names [port_names ahb_*] -region left:[expr {$row_top + 4}]-[expr {$core_top - 1}]
set_io_pin_constraint -pin_names {clk_fab rst_fab_n} -region left:[expr {$row_top + 1}]-[expr {$row_top + 3}]
set_io_pin_constraint -pin_names [port_names test_mode scan_en scan_in* scan_out*] -region left:[expr {$core_bottom + 4}]-[expr {$row_bottom - 4}]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
