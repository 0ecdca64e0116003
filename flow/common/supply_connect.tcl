# Buffers, diodes and resized cells come without supply connections, and ORFS
# joins them only in its final report. Every step that adds cells ends here.
global_connect
