# Release 1.0's tree hook, with its array clock buffers, port budgets and timing repair
source [file join [file dirname [info script]] .. common cts_post.tcl]

# CLOCK REPEATERS
# At M = 3 the transform's core is taller, and the hook above hung two array
# buffers 80 um from the rest of their tree net, which then reached 139 ps at
# the buffers and made a port register 50 ps late. Repeaters on every clock net
# longer than 60 um keep the tree within its 80 ps, and timing is repaired again
# around them.
repair_clock_nets -max_wire_length 60
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
