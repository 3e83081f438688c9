source [file join [file dirname [info script]] floorplan_util.tcl]

# RETURN BUFFER REGISTERS
# The register that takes each bit of a register file's read data, and the one that drives each bit
# of its write data, go beside the register file's pin for that bit with any gate between them, and
# are held there (FIRM) through both global placements, then released for legalization after the
# second (top_reset_leaves.tcl). Left to the placer, a read register stood on either side of the
# column as wire length did not care, and one on the far side from its pin sent its bit across a
# register file twice, over which only M6 passes. The gates between pin and register, left free,
# were spread up to 140 um from their pins by the channel's density (runs/top-column-registers.rst).
set block [ord::get_db_block]
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
lassign [$first_row getOrigin] site_origin row_origin
set edge_gap [ord::microns_to_dbu 0.5]

# Cells from a pin to the first register reached through at most three single-output cells, forward
# from an output pin or backward from an input pin, the register last
proc pin_register {iterm} {
  set forward [expr {[$iterm getIoType] eq "OUTPUT"}]
  set net [$iterm getNet]
  set path {}
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next NULL
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] isBlock] || [$other getIoType] ne [expr {$forward ? "INPUT" : "OUTPUT"}]} {
        continue
      }
      lappend path $cell
      if {[[$cell getMaster] isSequential]} {
        return $path
      }
      foreach pin [$cell getITerms] {
        if {[[$pin getMTerm] getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL" && [$pin getIoType] eq [expr {$forward ? "OUTPUT" : "INPUT"}]} {
          set next [$pin getNet]
          break
        }
      }
      break
    }
    set net $next
  }
  return {}
}

foreach name [macro_names fakeregfile_64x64] {
  set bank [$block findInst $name]
  set box [$bank getBBox]
  set west [expr {[$bank getOrient] eq "R0"}]

  # Read registers in the rows from the top of the read pins down, write registers from the bottom of
  # the write pins up, two to a row, next to the pin edge on its outer side.
  foreach {pins downward} {rdata_out 1 wdata_in 0} {
    set entries {}
    foreach iterm [$bank getITerms] {
      if {![string match "${pins}*" [[$iterm getMTerm] getName]]} {
        continue
      }
      set cells [pin_register $iterm]
      if {![llength $cells]} {
        utl::error FLW 970 "No register on $name/[[$iterm getMTerm] getName]."
      }
      lappend entries [list [lindex [$iterm getAvgXY] 2] $cells]
    }
    set entries [lsort -real -index 0 [expr {$downward ? "-decreasing" : "-increasing"}] $entries]
    set start_y [lindex $entries 0 0]
    set start_row [expr {int(floor(double($start_y - $row_origin) / $row_height))}]
    set rank 0
    set slot_offset {0 0}
    foreach entry $entries {
      set row [expr {$downward ? $start_row - $rank / 2 : $start_row + $rank / 2}]
      if {$rank % 2 == 0} {
        set offset 0
      }
      foreach cell [lindex $entry 1] {
        set width [[$cell getMaster] getWidth]
        if {$west} {
          set x [expr {[$box xMin] - $edge_gap - $offset - $width}]
          set x [expr {$site_origin + int(floor(double($x - $site_origin) / $site_width)) * $site_width}]
        } else {
          set x [expr {[$box xMax] + $edge_gap + $offset}]
          set x [expr {$site_origin + int(ceil(double($x - $site_origin) / $site_width)) * $site_width}]
        }
        set offset [expr {$offset + $width + $site_width}]
        $cell setLocation $x [expr {$row_origin + $row * $row_height}]
        $cell setPlacementStatus FIRM
      }
      incr rank
    }
    utl::info FLW 971 "[llength $entries] registers of $name/$pins held beside its pins."
  }
}
