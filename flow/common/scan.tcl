# Scan insertion on the database: flop swap, and chains stitched by clock gate and location

# Every DFFHQN flop becomes an SDFHx1 of the same Vt, under the same name and on the same nets, with SE on the
# enable port's net. The kit's scan_replace fails on ASAP7, so the swap is done here.
proc scan_swap_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_port_net $enable_port]

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
      lappend flops $inst $vt
    }
  }

  foreach {inst vt} $flops {
    set master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "scan: no SDFHx1 of Vt $vt"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable
  }
  utl::info FLW 901 "scan: [expr {[llength $flops] / 2}] flops swapped to SDFHx1"
  return [expr {[llength $flops] / 2}]
}

# The net on a port, made if the port has none
proc scan_port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Flops in serpentine order: bands from north to south, west to east in even bands and back in odd ones
proc scan_serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set row [expr {-([$box yMin] + [$box yMax]) / 2 / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

set ::scan_port_buffer BUFx2_ASAP7_75t_L

# Flops threaded from net, each SI on the previous flop's QN. Returns the last flop's QN net. SDFHx1 has only QN, so
# every flop inverts what it passes on.
proc scan_thread {flops net} {
  set block [ord::get_db_block]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
      $output connect $net
    }
  }
  return $net
}

# The chain's end on out_port, through a buffer placed at x y (dbu)
# The last flop's output may also feed logic, and the flow's port buffering passes over a net that already has loads,
# so every chain ends on a buffer of its own. The RTL ties the scan output low: that driver is left without loads and
# removed with any buffer in front of it.
proc scan_end {net out_port x y} {
  set block [ord::get_db_block]
  set out_bterm [$block findBTerm $out_port]
  if {$out_bterm eq "NULL"} {
    error "scan: no port $out_port"
  }
  set old [$out_bterm getNet]
  $out_bterm disconnect

  set master [[ord::get_db] findMaster $::scan_port_buffer]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_[string map {[ _ ] {}} $out_port]"]
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "[$buffer getName]_y"]
  [$buffer findITerm Y] connect $port_net
  $out_bterm connect $port_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  while {$old ne "NULL" && [$old getBTermCount] == 0 && [$old getITermCount] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }
  return $buffer
}

# One chain from in_port through the flops to out_port, ending beside its last flop
proc scan_connect_chain {flops in_port out_port} {
  set net [scan_thread $flops [scan_port_net $in_port]]
  lassign [[lindex $flops end] getLocation] x y
  scan_end $net $out_port $x $y
}

# Flops grouped by the clock net that reaches them, groups west to east by their centre, each group in serpentine
# order. Neighbours in a chain then share a gate and see little of the tree's skew on a path with no logic.
proc scan_order {flops band_um} {
  set band [ord::microns_to_dbu $band_um]
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }

  set keyed {}
  dict for {clock members} $groups {
    set sum 0
    foreach flop $members {
      set box [$flop getBBox]
      incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $members]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered {*}[scan_serpentine [lindex $entry 1] $band]
  }
  utl::info FLW 903 "scan: [dict size $groups] clock nets"
  return $ordered
}

# Chains cut by location: the ordered flops are split into equal chains
proc scan_stitch {chains in_bus out_bus band_um} {
  set ordered [scan_order [scan_flops] $band_um]
  set count [llength $ordered]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set slice [lrange $ordered $first $last]
    scan_connect_chain $slice "$in_bus\[$chain\]" "$out_bus\[$chain\]"
    utl::info FLW 902 "scan: chain $chain has [llength $slice] flops"
  }
}
