engine_margins_1
================

Repair margins tried on the engine after engine_route_2, to leave less for
the routed database: its sign-off run read hold -2.4 ps at FF on two scan
inputs and 15 data pins a few picoseconds over the slew limit at FF. Each
trial was built from the tree of the same floorplan with 8 threads
(``make engine-route``) and stopped at global route. None of the three was
kept.

=========================  ===================  =====================================
Margins in ``layout.mk``   Commit               Global route
=========================  ===================  =====================================
slew 30%, hold 10 ps       44cb7ed              GRT-0116, 14 overflows at bank
                                                corners
slew 20%, hold 10 ps       4f662dd              GRT-0116, 11 overflows at bank
                                                corners
slew 20%, hold 5 ps        49763b6              no overflow (engine_route_3)
=========================  ===================  =====================================

Cause
-----

The hold margin of 10 ps made repair at global route add 4,062 hold
buffers, against 2,659 with 5 ps, and many of them went on the bank data
nets, whose pins crowd the bank corners. The slew margin of 30% added
repair buffers on the same nets. Both margins were therefore taken back
to 20% and 5 ps, and the routed misses are left to the buffer ECO stage
(``flow/common/eco_route.tcl``), which adds buffers only where the
extracted wires show a miss.

The logs of these trials were on the build machine and are not kept; the
figures above were read from them when each run stopped.
