# Setup repair of the placed top
# The stock place stage repairs only slew and load, so the top's placed timing is repaired here, before
# legalisation. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns 20 -verbose
