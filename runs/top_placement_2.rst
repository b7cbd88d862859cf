top_placement_2
===============

Made by ``make top-synth top-floorplan top-place`` at commit 142c092, four
threads, with the engine abstract of engine_placement_1.

top_placement_1 missed by 427 ps on the broadcast router: a north head
register's request crossed about 600 um to the centre and then went
through the arbiter and an 8-way mux of 84-bit fields in the same cycle.
Three changes followed, each from the worst path of the run before it:

- The requests and the engines' pending flags are registered at the
  router, the grant is a registered one-hot select, and the fields are
  captured in the cycle after the grant, while the source port still holds
  its packet. A broadcast takes about three cycles longer.
- Each spine register keeps its own copy of the broadcast fields behind a
  clock gate, so the bus along the spine runs between two registers.
- Nine select flops, one per 16-bit slice of the spine mux, replace one
  select net that drove 144 mux bits along the engine's pin edge.

The north registers now also leave reset at the same edge as the engines,
because a scratch simulation showed the top's ``st_ready`` rising two
cycles before the engines'. The top's flops are swapped for scan flops
after the floorplan, and ABC maps at the 1,000 ps period (it was 10 ns).

==========================  ===============  ===============
Figure                      top_placement_1  top_placement_2
==========================  ===============  ===============
WNS at SS, ideal clocks     -427.3 ps        +84.6 ps
TNS                         -25,675 ps       0
Hold, ideal clocks          --               +19.6 ps
Own cells                   19,776           22,553
Own cell area               --               3,693 um2
==========================  ===============  ===============

The worst path is now ``u_router/select[6]`` to
``u_router/broadcast_fields[14]`` at +84.6 ps. The top bench passed all its
runs after every change. The top's scan chains are not stitched yet, and
no clock tree has been built, so hold and post-tree slack are still open.
