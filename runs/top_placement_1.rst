top_placement_1
===============

Made by ``make top-synth top-floorplan top-place`` with the engine
abstract of engine_placement_1, four threads, at commit a37a49e.

The die follows the engine outline so that no channel exceeds 12 um:
1,031.9 by 279.9 um, engines 0 to 3 in R0 and 4 to 7 mirrored about the
x axis, a 12 um spine and 10 um strips, channels and edges. The top's own
logic placed as 19,776 cells beside 11,643 taps.

Placed timing missed by far::

  worst slack max -427.27
  Startpoint: g_port[0].u_north/u_buffer/out_data[143]$_DFF_P_
  Endpoint: u_router/fields[9]$_DFF_P_
  ... broadcast_request[0] -> u_router arbitration -> source field mux
  1381.05   data arrival time

The north registers stand along the whole north edge, and the
configuration router at the centre arbitrated the eight broadcast
requests and selected the winner's fields in one cycle. Port 0's request
crosses about 500 um before the arbitration even starts. The fix is to
register the requests and fields at the router's inputs, so that the
long wire runs between two registers. That change is in progress and
this record will be followed by top_placement_2.
