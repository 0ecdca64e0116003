# Derivative-only tree hook of a partition whose tree is balanced: the
# derivative's partition hook (flow/m3/cts_post.tcl), read and run as it
# stands, with the balance of flow/m3/tree_balance.tcl in front of its second
# timing repair. Release 1.0 does not read this file; flow/m3.mk names it for
# the levels that take it.
#
# The transform's fourth build read 40.2 ps of skew inside it at SS, against
# the plan's 40 ps share of the slice's 100 ps. Its latest leaves lie in the
# lower part of the partition, where the leaf inputs arrive about 25 ps after
# the upper part's and two leaf parents drive 12 and 14 leaf buffers; every
# branch of the tree holds both early and late leaves, so the balance works at
# the leaves. At the tree stage of the fourth build's placement it read
# 26.3 ps against 37.8 ps, with 170 delay buffers (run record "Derivative at
# M = 3: closure of the partitions and the slice", Transform skew).

set m3_base_hook [file normalize [file join [file dirname [info script]] cts_post.tcl]]
set m3_stream [open $m3_base_hook]
set m3_text [read $m3_stream]
close $m3_stream
set m3_marker "\n# TIMING REPAIR AGAIN\n"
set m3_at [string first $m3_marker $m3_text]
if {$m3_at < 0 || [string first $m3_marker $m3_text [expr {$m3_at + 1}]] >= 0} {
  error "cts_post_balanced: $m3_base_hook does not hold the second timing repair's heading exactly once"
}
# The base hook finds release 1.0's hooks from its own path.
set m3_own_script [info script]
info script $m3_base_hook
eval [string range $m3_text 0 $m3_at]
info script $m3_own_script

# TREE BALANCE
source [file join [file dirname [info script]] tree_balance.tcl]
estimate_parasitics -placement
m3_balance::run [list [[$m3_block findBTerm clk] getNet]] "m3 cts_post"

info script $m3_base_hook
eval [string range $m3_text [expr {$m3_at + 1}] end]
info script $m3_own_script
