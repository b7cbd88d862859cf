top_grt_3
=========

A development top of commit e75b873 on the engine views of engine_route_2,
with 4 threads: the clock-gate clones cut by spread as well as by size
(commit 4c2e339). It stopped in detailed route when its machine was
stopped, and its build was lost.

In top_route_7 some clock-gate clones served registers spread over
130 by 77 um, which gave 225 ps of clock slew. The clones are now also cut
at the widest gap when their registers spread more than 30 um (dx + dy):
57 gates made 666 clones (513 before), 41 of them with one register.

=====================  ================  ================
Figure                 top_route_7       top_grt_3
=====================  ================  ================
Setup SS after the     -37.2 ps          -6.6 ps
tree
Register mean at the   786.8 ps          757 ps
tree (SS)
Setup SS at global     -64.8 ps          -43.3 ps
route
Hold FF at global      -                 -5.2 ps
route
=====================  ================  ================

The figures are the flow's stage reports (``top_report:`` lines), read
when each stage ended.
