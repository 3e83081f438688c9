# LAYER RC
# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report
# (PSM-0021). The values are the extraction rules' sheet resistances.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# NET NAMES
# The partition clock's delay buffers and their output nets were given one name each, which
# Verilog forbids in one scope, so a net that shares its name with a cell gets a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    if {[$block findNet $new_name] ne "NULL"} {
      utl::error FLW 950 "Net $name shares its name with a cell, and $new_name is taken"
    }
    $net rename $new_name
    incr renamed
  }
}
utl::info FLW 951 "$renamed nets renamed apart from cells"

# PLACEMENT BLOCKAGES
# The floorplan's blockages steer placement only. The partial one beside the register files is
# written to DEF with its maximum density, which OpenROAD's DEF reader refuses (DEFPARS-6543), so the
# final DEF could not be read back. After routing they have served their purpose and are removed.
set blockages [$block getBlockages]
set removed_blockages [llength $blockages]
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
utl::info FLW 952 "$removed_blockages placement blockages removed after routing"
