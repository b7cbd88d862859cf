top_route_15
============

The top made again by ``make top-final top-routed-picture TOP_CORES=8``
in the build folder, from placement on, on engine_route_7's views: the
placement and route stages now hash the engine's views (commit 96ea0f8),
and top_route_14's placement and route stood on engine_route_6's.
Synthesis and the floorplan gave the same files and were kept. The
``make`` was stopped twice between stages and started again so that it
read the changed makefile (the new flavour swap stage, then the final
stage's flavour list); ``make`` kept every finished stage by its stamp.

Stages
------

From the stage reports (``make`` output)::

   top_report: cts timing (ps) setup_slow -21.4, tns_slow -417.5, hold_slow 8.7, hold_tns_slow 0.0, setup_fast 18.4, tns_fast 0.0, hold_fast 1.1, hold_tns_fast 0.0
   top_report: cts 36630 cells, cell area 5232 um2, utilization 86.7%
   top_report: global route before repair timing (ps) setup_slow -71.6, tns_slow -2580.7, hold_slow -27.0, hold_tns_slow -275.1, setup_fast 0.0, tns_fast 0.0, hold_fast -36.3, hold_tns_fast -2338.2
   top_report: global route timing (ps) setup_slow -70.4, tns_slow -1373.7, hold_slow 5.7, hold_tns_slow 0.0, setup_fast 19.0, tns_fast 0.0, hold_fast -18.1, hold_tns_fast -175.1
   top_report: global route 37807 cells, cell area 5354 um2, utilization 86.7%
   eco_clock: 24 buffers added, 0 taken out
   eco_route: 0 clock buffers, 484 hold buffers, 4 slew buffers
   eco: routed setup -8.3 ps (slow), hold -5.0 ps (fast), -1.0 ps (slow)
   eco: after ECO setup -8.3 ps (slow), hold -5.0 ps (fast), 3.9 ps (slow)

The global route ends with 3,276 overflows (top_route_10: 3,720), 2,375
of them on M6, and the detailed route (55 minutes at eight threads) with
no violation. top_route_11's global route read -57.8 ps before its
repair and -51.3 ps after it; this one reads -71.6 and -70.4 ps.
