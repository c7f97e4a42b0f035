Tile with a 20% slew margin (failed)
====================================

The route trial left 13 pins up to 30 ps over the 320 ps transition limit (``tile_route_trial``), all on placement
repair buffers of long nets. We reran the tile's flow from synthesis with ``SLEW_MARGIN = 20``, so that repair would aim
at 256 ps. Global route itself finished without overflow, but the incremental global route after the post-route-guide
setup and hold repair stopped::

   [INFO RSZ-0032] Inserted 144 hold buffers.
   global_route -end_incremental -congestion_report_file .../congestion_post_repair_timing.rpt
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The run without the margin had passed the same step with M2 at 60% (``tile_place_s3``), so the extra buffers are the
likely cause, but we did not read the congestion map before taking the setting out again. The 13 slow pins therefore
stay open. The next attempt should mend them after routing instead, by a scripted ECO on the routed database that
resizes or splits those nets.
