# Gated clock subtrees without the non-default rule
# The tree builder gives each tree's root nets double spacing, and every clock gate starts a tree of its own. The 24
# entry gates of u_sout1 put 48 such nets of 35 to 51 um side by side in the east band, 14 um wide, and the first
# detailed route of top_route_17 left 292 of its 369 violations after the sixth pass in one 10 um bin there, on these
# nets. The rule stays on the trees that start at a clock port (clk, s_axi_aclk), whose nets are the long ones.
proc ::clock_net_source {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return port }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
            return $master
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
        }
        if {$input eq ""} { return $master }
        set net [$input getNet]
    }
}

set cleared 0
set kept 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} { continue }
    set source [clock_net_source $net]
    if {[string match ICG* $source]} {
        $net setNonDefaultRule NULL
        incr cleared
    } else {
        incr kept
    }
}
utl::info FLW 995 "pre route: the non-default rule taken off $cleared nets of gated clock subtrees, kept on $kept"
