source [file join [file dirname [info script]] release_bands.tcl]
source [file join [file dirname [info script]] top_band_region.tcl]

# BAND REGION
# Global placement is done, so the band's units are free from here on, where the trial option held
# them (top_band_region.tcl).
fbd_band_region_remove

# RESET LEAVES
# Each reset leaf register (fbd_reset_leaf) goes next to the partition pin that it serves, in the
# first rows outside the partition's edge: a partition's rst_n on its north edge, or a slice's
# pix_ready on its south edge for a pixel link's gate. The global placer puts a leaf anywhere on the
# line between the synchronizers in the middle of the band and its pin up to 500 um away, and its
# fence regions fail on a single cell (GPL-0304), so the leaves are moved once global placement is
# done and fenced for the legalizer.
set block [ord::get_db_block]

# RETURN BUFFER REGISTERS
# Held beside the register files' pins through global placement (top_return_buffer_registers.tcl),
# legalized from here on like any other cell.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set site_origin [lindex [[lindex [$block getRows] 0] getOrigin] 0]
set fence_width [ord::microns_to_dbu 10.0]
set fence_rows 4

foreach inst [$block getInsts] {
  if {![string match *u_leaf/* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }

  # Served pin, the first partition pin forward of the register through at most seven cells, and
  # the cells on the way there
  set nets {}
  set came_from {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
      dict set came_from [[$iterm getNet] getName] {}
    }
  }
  set served NULL
  for {set depth 0} {$depth < 8 && $served eq "NULL"} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {[$load getIoType] ne "INPUT"} {
          continue
        }
        if {[[$cell getMaster] isBlock]} {
          set served $load
          set served_net $net
          break
        }
        if {[[$cell getMaster] isSequential]} {
          continue
        }
        foreach output [$cell getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"
              && ![dict exists $came_from [[$output getNet] getName]]} {
            lappend next [$output getNet]
            dict set came_from [[$output getNet] getName] [list $cell $net]
          }
        }
      }
      if {$served ne "NULL"} {
        break
      }
    }
    set nets $next
  }
  if {$served eq "NULL"} {
    utl::error FLW 960 "Reset leaf [$inst getName] reaches no partition pin."
  }
  set path {}
  set net $served_net
  while {[llength [dict get $came_from [$net getName]]]} {
    lassign [dict get $came_from [$net getName]] cell net
    lappend path $cell
  }

  # Buffers that timing-driven global placement put on the way while the leaf still stood in the
  # middle of the band are taken out (up to 560 um from the pin, and buffered again in repair), and
  # the path's other cells follow the leaf.
  set buffers {}
  set followers {}
  foreach cell $path {
    if {[regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
      lappend buffers $cell
    } else {
      lappend followers $cell
    }
  }
  foreach buffer $buffers {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load getInst] ne $buffer} {
        $load disconnect
        $load connect $input
      }
    }
    foreach port [$output getBTerms] {
      $port disconnect
      $port connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  if {[llength $buffers]} {
    utl::info FLW 967 "Reset leaf [$inst getName]: [llength $buffers] buffers on the way to its pin removed."
  }

  # Leaf's own cells to the first row outside the partition's edge that holds the pin, at the pin:
  # the band's first row for a pin on the north edge (rst_n), the row right under the partition for
  # one on the south edge (pix_ready, whose gate also takes the link's pin at the die's south edge).
  set pin_box [$served getBBox]
  set pin_x [$pin_box xCenter]
  set partition_box [[$served getInst] getBBox]
  set south [expr {[$pin_box yMin] - [$partition_box yMin] < [$partition_box yMax] - [$pin_box yMax]}]
  set row_bottom [expr {$south ? -1e12 : 1e12}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $pin_x || [$box xMax] <= $pin_x} {
      continue
    }
    if {!$south && [$box yMin] >= [$partition_box yMax]} {
      set row_bottom [expr {min($row_bottom, [$box yMin])}]
    } elseif {$south && [$box yMax] <= [$partition_box yMin]} {
      set row_bottom [expr {max($row_bottom, [$box yMin])}]
    }
  }
  if {abs($row_bottom) == 1e12} {
    utl::error FLW 968 "No row beside [[$served getInst] getName]/[[$served getMTerm] getName]\
      for reset leaf [$inst getName]."
  }
  set prefix [string range [$inst getName] 0 [expr {[string last u_leaf/ [$inst getName]] + 6}]]
  foreach cell [$block getInsts] {
    if {[string first $prefix [$cell getName]] == 0 || [lsearch -exact $followers $cell] >= 0} {
      $cell setLocation [expr {$pin_x - [[$cell getMaster] getWidth] / 2}] $row_bottom
      $cell setPlacementStatus PLACED
    }
  }

  # Fence, so that every later legalization keeps the leaf there. Its sides lie on the rows' site
  # grid: the placement improver puts a cell on any site whose left edge is inside, and the check then
  # found link 0's leaf 2 nm over a side that lay between two sites.
  set fence [odb::dbRegion_create $block "[$inst getName]_fence"]
  set sites_left [expr {int(ceil(double($pin_x - $fence_width / 2 - $site_origin) / $site_width))}]
  set sites_right [expr {int(floor(double($pin_x + $fence_width / 2 - $site_origin) / $site_width))}]
  set fence_left [expr {$site_origin + $sites_left * $site_width}]
  set fence_right [expr {$site_origin + $sites_right * $site_width}]
  if {$south} {
    set lowest 1e12
    foreach row [$block getRows] {
      set lowest [expr {min($lowest, [[$row getBBox] yMin])}]
    }
    set fence_bottom [expr {max($lowest, $row_bottom - ($fence_rows - 1) * $row_height)}]
    set fence_top [expr {$row_bottom + $row_height}]
  } else {
    set fence_bottom $row_bottom
    set fence_top [expr {$row_bottom + $fence_rows * $row_height}]
  }
  odb::dbBox_create $fence $fence_left $fence_bottom $fence_right $fence_top
  [odb::dbGroup_create $fence "[$inst getName]_group"] addInst $inst
  utl::info FLW 961 [format "Reset leaf %s placed beside %s/%s at x %.2f um." [$inst getName] \
    [[$served getInst] getName] [[$served getMTerm] getName] [ord::dbu_to_microns $pin_x]]
}
