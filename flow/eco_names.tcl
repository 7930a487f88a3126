# An instance that shares its name with a net cannot be written to a Verilog netlist. The clock tree's
# trunk and balancing buffers were named like their output nets, so they take a suffix here.
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    $inst rename ${name}_buffer
    incr renamed
  }
}
utl::info FLW 931 "$renamed instances renamed apart from their nets."
