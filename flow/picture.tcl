# ------------------------------------------------------------------
# picture.tcl  Small picture of the placed layout
# ------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply straps would cover the cells, and the picture is not saved back.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

save_image -resolution 0.4 $::env(PICTURE_PNG)
