set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set row_bottom [expr {$core_bottom + $::env(SOUTH_BAND)}]
set way_master [[ord::get_db] findMaster fakeram_256x128]
set row_top [expr {$row_bottom + double([$way_master getHeight]) / $micron}]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M9 straps are the block's supply pins, under the chip's bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M8 runs east-west at 10.8 um over the bands and at 5.4 um over the macro row, which draws about
# 2 W/mm2. M9 runs north-south at 8 um, so that two straps of each rail lie under every 16 um bump pad.
set south_count [expr {int(($row_bottom - $core_bottom) / 10.8)}]
set row_count [expr {int(($row_top - $row_bottom) / 5.4)}]
set north_count [expr {int(($core_top - $row_top) / 10.8)}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0 -number_of_straps $south_count
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset [expr {$row_bottom - $core_bottom + 0.5}] -number_of_straps $row_count
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset [expr {$row_top - $core_bottom + 2.0}] -number_of_straps $north_count
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

# M6 and M8 both run east-west, so narrow M7 straps under the M9 straps carry the via stacks between them.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.456 -pitch 8.0 -offset 2.528

# The cut pitches keep the V6 and V8 arrays apart by the deck's spacing, which pdngen's default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The SRAM supply pins are M4 bars across the macro. The core grid's M5 straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
