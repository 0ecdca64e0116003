# Buffers that repair_design adds come without supply connections, and ORFS
# connects them only in its final report. They are joined to the grid here.
global_connect
