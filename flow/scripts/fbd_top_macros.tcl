source [file join [file dirname [info script]] floorplan_util.tcl]
source [file join [file dirname [info script]] top_strip.tcl]

# PARTITIONS
foreach name $strip {
  place_macro -macro_name $name -orientation R0 -location [list [dict get $partition_left $name] $partition_bottom]
}

# RETURN BUFFER
# Four register files in the band above the middle of the header unit, clear of the band's south and
# north edges by the same margin, so that M2 and M4 pass east-west on both sides. They stand back to
# back in pairs, so the pins of each pair face outward and the middle channel serves the two inner
# pin columns.
lassign [macro_names fakeregfile_64x64] bank0 bank1 bank2 bank3
lassign [macro_size fakeregfile_64x64] bank_width bank_height
lassign [macro_box u_header] header_left - header_right
set header_middle [expr {($header_left + $header_right) / 2}]
set bank_channel 10.0
set bank_bottom [expr {$band_bottom + ($band_height - $bank_height) / 2}]
set bank_left [expr {$header_middle - 2 * $bank_width - $bank_channel / 2}]
set bank_right [expr {$header_middle + $bank_channel / 2}]
place_macro -macro_name $bank0 -orientation R0 -location [list $bank_left $bank_bottom]
place_macro -macro_name $bank1 -orientation MY -location [list [expr {$bank_left + $bank_width}] $bank_bottom]
place_macro -macro_name $bank2 -orientation R0 -location [list $bank_right $bank_bottom]
place_macro -macro_name $bank3 -orientation MY -location [list [expr {$bank_right + $bank_width}] $bank_bottom]

# The band around the column holds the return buffer's and return bus's logic and every net that
# crosses it east-west over M6 or through the margins, so the placer fills it to at most
# FBD_BANK_DENSITY percent, across the column's width and FBD_BANK_CLEARANCE um on either side.
if {[info exists ::env(FBD_BANK_DENSITY)] && $::env(FBD_BANK_DENSITY) ne ""} {
  set clearance $::env(FBD_BANK_CLEARANCE)
  create_blockage -region [list [expr {$bank_left - $clearance}] $band_bottom \
    [expr {$bank_right + 2 * $bank_width + $clearance}] $band_top] -max_density $::env(FBD_BANK_DENSITY)
}

# CHANNELS
# The margins and the channels between partitions carry only the routes to the pixel pins, so no
# cell is placed there. The rows under each slice keep the port buffers of its pixel link, next to
# the pins, and the rows under the header unit stay empty. The blockages are soft because the taps
# and endcaps of the rows inside them must stay, which the legalizer's check refuses under a hard one.
set previous_right 0.0
foreach name $strip {
  lassign [macro_box $name] left - right
  create_blockage -soft -region [list $previous_right 0 $left $band_bottom]
  set previous_right $right
}
create_blockage -soft -region [list $previous_right 0 $die_width $band_bottom]
create_blockage -soft -region [list $header_left 0 $header_right $partition_bottom]

# BAND REGION
# A trial option, off unless FBD_BAND_REGION_MARGIN is set: the units around the column held above
# the header unit through global placement (top_band_region.tcl).
source [file join [file dirname [info script]] top_band_region.tcl]
fbd_band_region_create $header_left $header_right $band_bottom $band_top
