# The picture shows the last database that the flow wrote: routed, or else placed.
set stage 3_place
if {[file exists $::env(RESULTS_DIR)/6_final.odb]} {
  set stage 6_final
}
read_db $::env(RESULTS_DIR)/$stage.odb
set def_file $::env(OBJECTS_DIR)/layout_picture.def
write_def $def_file

exec -ignorestderr klayout -zz -rd def_file=$def_file -rd image=runs/layout.png -r flow/layout_picture.py
puts "Wrote runs/layout.png from $stage.odb, [file size runs/layout.png] bytes."
