eco_route_1
===========

First run of the buffer ECO on a routed database: the engine of
engine_route_2 (``5_route.odb`` before its flavour swaps), with a
development version of ``flow/common/eco_route.tcl`` and 4 threads.

That version put hold buffers at the endpoints, as the committed stage
does, and called ``repair_design`` for slew. Commit e75b873 replaced the
``repair_design`` call with the net split described below, because it
added no buffer.

Figures
-------

==============================  ===========================================
Step                            Result
==============================  ===========================================
Routed database, extracted      setup -26.9 ps (SS), hold -5.1 ps (FF),
                                15 pins over 320 ps
Hold buffers                    87 ``BUFx2_ASAP7_75t_R``; hold +3.0 ps (FF)
``repair_design`` for slew      0 buffers; the 15 pins stayed
Incremental detailed route      violations 76, 15, 7, 1, 0 over the
                                iterations; no DRT-1231; 70 min
==============================  ===========================================

Why ``repair_design`` found nothing: it reads no extracted wires, and the
15 pins all hang on one net (``net4927``, a ``BUFx10`` at 164.7, 12.7 um
driving 73 loads over x = 133 to 166 um), whose slew comes from the wire's
resistance and stays under the limit in the estimate.

The split in e75b873 moves the loads of such a net that lie beyond its
middle load to a ``BUFx8_ASAP7_75t_L`` at their centre. It was not run on
this database; engine_route_3 is its first run.

Sign-off was not run on this database, and the slack after the flavour
swaps was not measured.
