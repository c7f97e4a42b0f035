# Scan flops of the top
# They go in before the macros, taps and grid, so that legalization sees their size.
source $::env(SCAN_TCL)

scan_swap_flops scan_en
