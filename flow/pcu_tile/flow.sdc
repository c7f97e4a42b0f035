# Flow constraints of pcu_tile: the functional mode with scan_en left free

source constraints/pcu_tile_func.sdc

# Repair must also see the shift paths, so the flow drops the functional case analysis on scan_en
unset_case_analysis [get_ports scan_en]
