# HOLD BUFFER KEEP-OUTS
# The detailed placer treats a partial blockage as a hard one and then finds the
# endcaps beside the arrays outside the rows. The strips have shaped the global
# placement by now, so they are made soft, which the detailed placer ignores.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
}

# SCAN CHAINS
source $::env(SCAN_STITCH_TCL)

# RUN RECORD
source [file join [file dirname [info script]] report_placed.tcl]
estimate_parasitics -placement
report_placed global_place
