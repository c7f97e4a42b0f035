# Tile power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 straps are the tile's supply pins, where the top's via stacks land
define_pdn_grid -name tile -voltage_domains CORE -pins M5

# Followpins
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps
# VSS sits half a pitch from VDD, so each net has a strap every 5.4 um. The core is 14.2 pitches wide: an offset of
# 0.54 um gives VSS 15 straps and VDD 14, so that no rail end is more than 3.24 um from a strap of its net. With the
# first VSS strap at 1.2 um, VSS ended 5.28 um short of the east edge and its drop there failed.
add_pdn_stripe -grid tile -layer M5 -width 0.216 -spacing 2.484 -pitch 5.4 -offset 0.54

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
