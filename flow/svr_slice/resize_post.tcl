# LONG NETS
# The channel nets read under the transition limit on placement estimates and
# reached 196 ps once routed (an output buffer at the spine driving its scan
# port 116 um down the strip), so every net longer than 60 um gets repeaters.
repair_design -max_wire_length 60 -slew_margin $::env(SLEW_MARGIN)

# Buffers that repair_design adds come without supply connections, and ORFS
# connects them only in its final report. They are joined to the grid here.
global_connect
