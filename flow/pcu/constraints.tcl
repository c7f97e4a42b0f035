# The constraints again before repair
# write_sdc drops the derates from the stage SDCs, so repair would see 5% less delay than sign-off.
read_sdc $::env(TOP_SDC)
