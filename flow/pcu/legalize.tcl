# Detailed placement inside the flow's own steps
# The flow legalizes with the placer's default displacement limit after the clock tree and after repair at global
# route. Tree and repair buffers dropped over a tile must move further than that to reach a row, so each call first
# hands free cells to their bands and then applies the flow's limit. The flow clears DETAIL_PLACEMENT_ARGS after
# placement, so the limit has a variable of its own.
source [file join [file dirname [info script]] bands.tcl]

if {[info commands ::flow_detailed_placement] eq ""} {
    rename ::detailed_placement ::flow_detailed_placement
    proc ::detailed_placement {args} {
        ::join_bands
        set limit $::env(TOP_MAX_DISPLACEMENT)
        ::flow_detailed_placement -max_displacement [list $limit $limit] {*}$args
    }
}
