# After the placement repair: tie cells shared, repair buffers that no limit
# needs taken out (flow/trim_buffers.tcl)

source flow/share_ties.tcl
source flow/trim_buffers.tcl
trim_repair_buffers $::env(TRIM_PATTERNS)
