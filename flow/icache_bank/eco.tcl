# icache_bank ECO settings: register clock pins that the tree builder left on a branch net of its H-tree
# move to the nearest leaf net (flow/lib/eco_procs.tcl, rehang_branch_sinks). The nets whose pins change are
# estimated from placement in the repair, and routed again with the other changed nets.
lappend eco_estimated_nets {*}[rehang_branch_sinks 20.0]
