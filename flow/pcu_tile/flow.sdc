# Flow constraints of pcu_tile: the functional mode with scan_en left free

source constraints/pcu_tile_func.sdc

# Repair must also see the shift paths, so the flow drops the functional case analysis on scan_en
unset_case_analysis [get_ports scan_en]

# Repair aims 30 ps under the library's 320 ps transition limit. Placement repair sized long nets to the limit on
# estimated wires, and 58 of their pins came out up to 342 ps once extracted.
set_max_transition 290 [current_design]
