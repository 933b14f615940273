# ------------------------------------------------------------------
# 1_floorplan.tcl  Outline, macros, rows, taps, regions and pins
# ------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/stage.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/floorplan.tcl

# ------------------------------------------------------------------
# Outline and tracks
# ------------------------------------------------------------------

initialize_floorplan -die_area $floorplan_die -core_area $floorplan_core -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set block [ord::get_db_block]
foreach {name place} $macro_places {
  place_macro -macro_name $name -location [lrange $place 0 1] -orientation [lindex $place 2] -exact
  [$block findInst $name] setPlacementStatus FIRM
}
stage_check_macros

# ------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------

tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $row_min_width

# ------------------------------------------------------------------
# Unit regions
# ------------------------------------------------------------------

# Every unit is found by its instance name, whatever separator synthesis kept.
set dbu [$block getDbUnitsPerMicron]
foreach {unit boxes} $unit_regions {
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $unit]
  set members 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "$unit.*" $name] || [string match "$unit/*" $name]} {
      if {![[$inst getMaster] isBlock]} {
        $group addInst $inst
        incr members
      }
    }
  }
  if {$members == 0} {
    stage_fail "unit $unit has no cells"
  }
  puts "region $unit: $members cells"
}

# Top-level glue joins the unit that most of its neighbours belong to. Wide nets
# (clock, reset, test controls) say nothing about place and are not counted.
set glue 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 64} {
      continue
    }
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {$group ne "NULL"} {
        dict incr votes [$group getName]
      }
    }
  }
  if {[dict size $votes] == 0} {
    set votes [dict create u_clock 1]
  }
  set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  [$block findGroup $unit] addInst $inst
  incr glue
}
puts "regions: $glue glue cells joined their neighbours' units"

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# A release on the same outline keeps its predecessor's pins, so that the SoC's
# routing to every instance still lands on them.
if {$::env(PIN_FILE) ne ""} {
  source $::env(PIN_FILE)
  foreach {port layer x y width height} $frozen_pins {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height] \
      -force_to_die_boundary
  }
  puts "pins: [expr {[llength $frozen_pins] / 6}] placed from $::env(PIN_FILE)"
} else {
  foreach {port spec} $clock_pins {
    lassign $spec layer x y
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
  }
  foreach {group spec} $pin_regions {
    lassign $spec edge from to layer ports
    set_io_pin_constraint -pin_names $ports -region $edge:$from-$to
  }
  place_pins -hor_layers $::env(PIN_LAYER_HOR) -ver_layers $::env(PIN_LAYER_VER)
}

stage_write 1_floorplan
