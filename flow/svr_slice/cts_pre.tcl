# The tree is routed on M5, which has 19 ohm/um against the platform's estimate
# of 51, so the stock setting overbuilds the tree.
set_wire_rc -clock -layer M5
