# Boxes of a placed database for flow/common/layout_image.py: die, cells by group, M5 straps and pins

read_db $::env(IMAGE_DATABASE)
set block [ord::get_db_block]
set out [open $::env(IMAGE_BOXES) w]

proc box_line {group box} {
  return [format "%s %.3f %.3f %.3f %.3f" $group [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

puts $out [box_line die [$block getDieArea]]

# Cells by the unit they belong to
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {gen_stage\\?\[(\d+)\\?\]} $name -> stage]} {
    set group stage$stage
  } elseif {[string match config_registers* $name]} {
    set group config
  } elseif {[regexp {^(issue|in_|out_|output)} $name]} {
    set group ports
  } elseif {[[$inst getMaster] getType] ne "CORE"} {
    set group physical
  } else {
    set group other
  }
  puts $out [box_line $group [$inst getBBox]]
}

# Supply straps and signal pins
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      puts $out [box_line [string tolower [$net getName]] $wire]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      puts $out [box_line pin $shape]
    }
  }
}
close $out
