# The constraints again before repair
# write_sdc drops the derates from the stage SDCs, so repair would see 5% less delay than sign-off.
read_sdc $::env(TOP_SDC)

# The tile's pins carry no slew or load limit, so without this repair leaves the links between tiles unbuffered.
set_max_transition 320 [current_design]

# A fanout limit for the repair only, so that high-fanout nets get a buffer tree by location. Without it the scan
# enable reached 67 flops of u_sout1 through one buffer 90 um away, and the routed top read up to 740 ps of transition
# at their SE pins (the copy of top_route_5 repaired after global route, runs/top_route_6.rst).
set_max_fanout 20 [current_design]
