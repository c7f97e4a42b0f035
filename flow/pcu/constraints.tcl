# The constraints again before repair
# write_sdc drops the derates from the stage SDCs, so repair would see 5% less delay than sign-off.
read_sdc $::env(TOP_SDC)

# The tile's pins carry no slew or load limit, so without this repair leaves the links between tiles unbuffered.
set_max_transition 320 [current_design]

# No fanout limit: with a limit of 20 for the repairs, top_route_6 read setup -413.7 ps at global route against
# -256.2 ps on a copy without it, and the legalization after its repair after global route displaced cells by 241 mm
# in all (run top_route_6). Without it, the repair after global route leaves no scan enable among the slow pins.
