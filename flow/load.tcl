# ------------------------------------------------------------------
# load.tcl  Technology, cells, macros and corners for every stage
# ------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

define_corners slow fast
foreach lib $::env(LIB_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FAST) {
  read_liberty -corner fast $lib
}

set_thread_count $::env(THREADS)
