read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# the longer side of the picture is 800 pixels
set die [[ord::get_db_block] getDieArea]
set width [expr {round(800.0 * min(1.0, double([$die dx]) / [$die dy]))}]
save_image -width $width $::env(IMAGE_FILE)
