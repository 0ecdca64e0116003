# The clock tree is routed on M5, which has 19 ohm/um against the platform's
# estimate of 51, so the stock setting overbuilds the tree.
set_wire_rc -clock -layer M5

# ARRAY CLOCK PINS
# The tree builder would put the arrays on a macro tree of their own, clocked
# far from their registers. Their clock pins are taken off here and joined to
# the register tree once it is built.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {rclk wclk} {
    set pin [$inst findITerm $pin_name]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
  }
}
