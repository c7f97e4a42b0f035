# The constraints again before repair
# write_sdc drops the derates from the stage SDCs, so repair would see 5% less delay than sign-off.
read_sdc $::env(TOP_SDC)

# The tile's pins carry no slew or load limit, so without this repair leaves the links between tiles unbuffered.
set_max_transition 320 [current_design]
