# BAND REGION (global placement only; a trial option, off unless FBD_BAND_REGION_MARGIN is set)
# The units in FBD_BAND_REGION_UNITS are held to a region of the band above the header unit,
# FBD_BAND_REGION_MARGIN um wider than the header on either side, through both global placements.
# The global placer places a region's group in the region alone, keeps every other cell out of it,
# and counts the group's fixed cells (the register files and the registers held beside their pins)
# as taken sites. The region is removed once global placement is done (top_reset_leaves.tcl), so
# that the buffers that repair, the clock tree and hold repair add are legalized anywhere. Tried
# against the spread of the band's logic on the slice views of the aligner rework, it left detailed
# placement at -258 to -356 ps with all the column's units in it, and -20.4 ps with the read path's
# four; placing without the routability mode (flow/fbd_top/config.mk) met setup instead
# (runs/aligner-window-rework.rst).
#
# fbd_band_region_create: called at the end of the macro placement, with the strip's variables set
# (top_strip.tcl) and the macros placed.
set ::fbd_band_region_name fbd_band_region
set ::fbd_band_region_units [expr {[info exists ::env(FBD_BAND_REGION_UNITS)] ? $::env(FBD_BAND_REGION_UNITS) : {}}]

proc fbd_band_region_create {header_left header_right band_bottom band_top} {
  global ::fbd_band_region_name ::fbd_band_region_units
  if {![info exists ::env(FBD_BAND_REGION_MARGIN)] || $::env(FBD_BAND_REGION_MARGIN) eq ""} {
    return
  }
  set block [ord::get_db_block]
  set margin $::env(FBD_BAND_REGION_MARGIN)
  # Sides on the rows' site grid, bottom and top on row edges inside the band
  set first_row [lindex [$block getRows] 0]
  set site_width [[$first_row getSite] getWidth]
  set row_height [[$first_row getSite] getHeight]
  lassign [$first_row getOrigin] site_origin row_origin
  set left [ord::microns_to_dbu [expr {$header_left - $margin}]]
  set right [ord::microns_to_dbu [expr {$header_right + $margin}]]
  set left [expr {$site_origin + int(ceil(double($left - $site_origin) / $site_width)) * $site_width}]
  set right [expr {$site_origin + int(floor(double($right - $site_origin) / $site_width)) * $site_width}]
  set bottom [ord::microns_to_dbu $band_bottom]
  set top [ord::microns_to_dbu $band_top]
  set bottom [expr {$row_origin + int(ceil(double($bottom - $row_origin) / $row_height)) * $row_height}]
  set top [expr {$row_origin + int(floor(double($top - $row_origin) / $row_height)) * $row_height}]

  set region [odb::dbRegion_create $block $fbd_band_region_name]
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $fbd_band_region_name]
  set members 0
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match fakeregfile* [$master getName]]} {
      $group addInst $inst
      continue
    }
    if {[lsearch -exact $fbd_band_region_units [lindex [split [$inst getName] /] 0]] < 0} {
      continue
    }
    $group addInst $inst
    incr members
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {!$members} {
    utl::error FLW 975 "No cell of the band region's units ($fbd_band_region_units)."
  }
  set region_area [expr {double($right - $left) * ($top - $bottom)}]
  utl::info FLW 976 [format "Band region x %.2f to %.2f um, y %.2f to %.2f um: %d cells of %.0f um2, %.1f%% of the region." \
    [ord::dbu_to_microns $left] [ord::dbu_to_microns $right] [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $top] \
    $members [expr {$area / 1e6}] [expr {100.0 * $area / $region_area}]]
}

# fbd_band_region_remove: called once global placement is done
proc fbd_band_region_remove {} {
  global ::fbd_band_region_name
  set block [ord::get_db_block]
  set region [$block findRegion $fbd_band_region_name]
  if {$region eq "NULL"} {
    return
  }
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  utl::info FLW 977 "Band region removed after global placement."
}
