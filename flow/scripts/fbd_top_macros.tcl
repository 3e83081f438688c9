source [file join [file dirname [info script]] floorplan_util.tcl]
source [file join [file dirname [info script]] top_strip.tcl]

# PARTITIONS
foreach name $strip {
  place_macro -macro_name $name -orientation R0 -location [list [dict get $partition_left $name] $partition_bottom]
}

# RETURN BUFFER
# Four register files in the band above the header unit, one in each quarter of its width and clear
# of the band's south and north edges by the same margin, so that M2 and M4 pass east-west on both
# sides of each. Standing apart, each has its own pin column and the logic that reads and writes it
# on every side; packed into one column, their 560 pins and the return buffer's logic crowded a
# 44 um wide box, and global routing sent nets hundreds of um around it. The two western ones face
# their pins east and the two eastern ones west, towards the return bus in the middle.
lassign [macro_names fakeregfile_64x64] bank0 bank1 bank2 bank3
lassign [macro_size fakeregfile_64x64] bank_width bank_height
lassign [macro_box u_header] header_left - header_right
set bank_pitch [expr {($header_right - $header_left) / 4}]
set bank_bottom [expr {$band_bottom + ($band_height - $bank_height) / 2}]
foreach bank [list $bank0 $bank1 $bank2 $bank3] index {0 1 2 3} orientation {MY MY R0 R0} {
  set bank_left [expr {$header_left + ($index + 0.5) * $bank_pitch - $bank_width / 2}]
  place_macro -macro_name $bank -orientation $orientation -location [list $bank_left $bank_bottom]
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
