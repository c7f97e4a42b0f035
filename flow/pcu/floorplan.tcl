# Tile array, FIFO macro columns and unit regions of the top
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

proc instances_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getMaster] eq $master} { lappend names [$inst getName] }
    }
    return [lsort -dictionary $names]
}

# Lane tiles
set tiles [instances_of $::tile_master]
if {[llength $tiles] != 8} { error "expected 8 pcu_tile instances, found [llength $tiles]" }
foreach name $tiles {
    if {![regexp {(\d+)\D*$} $name -> lane]} { error "no lane number in $name" }
    place_macro -macro_name $name -location [tile_origin $lane] -orientation [tile_orientation $lane]
}

# FIFO macros
set macros [instances_of $::fifo_master]
if {[llength $macros] != 8} { error "expected 8 fakeregfile_64x64 instances, found [llength $macros]" }
foreach name $macros {
    if {![regexp {vin(\d).*?(\d+)\D*$} $name -> fifo macro]} { error "no FIFO and macro number in $name" }
    place_macro -macro_name $name -location [fifo_origin $fifo $macro] -orientation [fifo_orientation $fifo]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        puts [format "%-40s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] [ord::dbu_to_microns $x] \
            [ord::dbu_to_microns $y]]
    }
}

# Unit regions
# Each unit is kept in the band that the data flow gives it, and a cell joins the band of the longest unit prefix
# that matches its name. The pass-through's stage 1 registers go north and the rest of it, stage 2 and its data
# gating, goes south. Repair buffers and the top's reset register stay free, and the channels between the tiles hold
# no region. Two kinds of register sit away from their unit. The scalar outputs' lane and word selects are
# configuration registers, but they steer every result word into the scalar buffers, so they sit in the east band.
# The scalar buffers' holding flags feed busy, and through it the start of a program, so they sit in the south band
# with the issue unit.
# The west band is cut in four. FIFO vin0's logic lies in the strip at the die edge that its macros' pins face, FIFO
# vin1's logic and the issue register in the strip east of the columns, and the scalar FIFOs at the band's ends next
# to their pins. With all of it east of the columns, the outer column's pins and the west-edge inputs crossed the inner
# column, and most of the router's violations lay beside it (run top_route_2).
set array_top 0
set array_bottom $::die_height
foreach name $tiles {
    set box [[$block findInst $name] getBBox]
    set array_top [expr {max($array_top, [ord::dbu_to_microns [$box yMax]])}]
    set array_bottom [expr {min($array_bottom, [ord::dbu_to_microns [$box yMin]])}]
}
set array_right [expr {$::array_x + $::array_width}]
# Each strip's region also covers the macro column whose pins it faces, up to the middle of the gap between the
# columns. The resizer puts a hold cell for a macro input at the macro, and the legalizer then takes it to a row of the
# region it joined: with the east strip's region over both columns, the hold cells of vin0's macros went east of the
# inner column and their nets crossed both columns twice (run top_route_3).
set column_bottom [expr {[lindex [fifo_origin 0 0] 1] - $::macro_halo}]
set column_top [expr {[lindex [fifo_origin 0 3] 1] + $::fifo_height + $::macro_halo}]
set column_gap [expr {[lindex [fifo_origin 1 0] 0] - $::macro_halo}]
set bands [dict create \
    west_fifo0 [list 0 $column_bottom $column_gap $column_top] \
    west [list $column_gap $column_bottom $::array_x $column_top] \
    west_north [list 0 $column_top $::array_x $::die_height] \
    west_south [list 0 0 $::array_x $column_bottom] \
    east  [list $array_right 0 $::die_width $::die_height] \
    north [list $::array_x $array_top $array_right $::die_height] \
    south [list $::array_x 0 $array_right $array_bottom]]
set units {
    west_fifo0 {u_vin0/}
    west  {u_vin1/ u_issue_register/}
    west_north {gen_sin[0] gen_sin[1]}
    west_south {gen_sin[2] gen_sin[3]}
    east  {u_output/ u_sout0/ u_sout1/ u_config/sout_lane u_config/sout_word}
    north {u_passthrough/north_ u_passthrough/pt_in_credit}
    south {u_passthrough/ u_axi_slave/ u_config/ u_counter_chain/ u_issue/ u_sout0/holding u_sout1/holding}
}
# Cells of the pass-through that only stage 1 registers drive (their output inverters) stay north with them.
proc follows_north {inst north} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || [$driver getGroup] ne $north} { return 0 }
        incr inputs
    }
    return [expr {$inputs > 0}]
}

set groups [dict create]
# Each region is shrunk onto whole sites and rows. The tile array's east edge (398.73 um) lies between two sites,
# and the legalizer put a buffer on the site that straddles it, outside its region (DPL-0033).
set site_width 0.054
set row_height 0.27
dict for {band box} $bands {
    set region [odb::dbRegion_create $block $band]
    lassign $box x0 y0 x1 y1
    set x0 [expr {ceil($x0 / $site_width - 1e-6) * $site_width}]
    set x1 [expr {floor($x1 / $site_width + 1e-6) * $site_width}]
    set y0 [expr {ceil($y0 / $row_height - 1e-6) * $row_height}]
    set y1 [expr {floor($y1 / $row_height + 1e-6) * $row_height}]
    dict set bands $band [list $x0 $y0 $x1 $y1]
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] \
        [ord::microns_to_dbu $y1]
    dict set groups $band [odb::dbGroup_create $region $band]
}

set counts [dict create]
dict for {band box} $bands { dict set counts $band 0 }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} { continue }
    # Escaped brackets in the names of generate blocks (gen_sin\[0\]) are matched without their backslashes
    set name [string map {\\ {}} [$inst getName]]
    set best ""
    set length 0
    dict for {band prefixes} $units {
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0 && [string length $prefix] > $length} {
                set best $band
                set length [string length $prefix]
            }
        }
    }
    if {$best ne ""} {
        [dict get $groups $best] addInst $inst
        dict incr counts $best
    }
}
set north [dict get $groups north]
set south [dict get $groups south]
foreach inst [$block getInsts] {
    if {[$inst getGroup] eq $south && [string first u_passthrough/ [$inst getName]] == 0
            && [follows_north $inst $north]} {
        $south removeInst $inst
        $north addInst $inst
        dict incr counts south -1
        dict incr counts north
    }
}

dict for {band box} $bands {
    lassign $box x0 y0 x1 y1
    if {[dict get $counts $band] == 0} { error "no cell matches the $band band's units ([dict get $units $band])" }
    puts [format "%-5s band %7.2f %7.2f %7.2f %7.2f: %6d cells" $band $x0 $y0 $x1 $y1 [dict get $counts $band]]
}
