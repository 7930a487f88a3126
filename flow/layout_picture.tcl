# The picture shows the last database that the flow wrote.
foreach stage {6_final 5_2_route 5_1_grt 4_cts 3_place} {
  if {[file exists $::env(RESULTS_DIR)/$stage.odb]} {
    break
  }
}
read_db $::env(RESULTS_DIR)/$stage.odb
set def_file $::env(OBJECTS_DIR)/layout_picture.def
write_def $def_file

exec -ignorestderr klayout -zz -rd def_file=$def_file -rd image=runs/layout.png -r flow/layout_picture.py
puts "Wrote runs/layout.png from $stage.odb, [file size runs/layout.png] bytes."
