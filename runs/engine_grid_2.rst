engine_grid_2
=============

A second engine grid, built from the floorplan with ``make engine-views``
and 6 threads, together with a slew margin of 20% and a capacitance margin
of 10% for repair at global route. It replaces the first grid of
engine_route_1 and the trial of engine_grid_1.

Where the drop was
------------------

The voltage files of the routed engine's signoff run put every point above
2.5 mV in the bank pin channels and beside the context macro, not at the
macros. The macros read 1.3 to 2.1 mV. The worst cells were clock buffers
and bank flops at the ends of the channel rows, which stop at the macro
halos up to 4.7 um from the nearest M5 strap, so their current ran through
the M1 and M2 rails:

::

   clkbuf_macro_34                   167.67    61.56   5.60 mV  (VSS)
   clkbuf_3_6_0_clk_regs             167.56    48.33   5.50 mV  (VDD)
   PHY_EDGE_ROW_226_4_Left_1351       67.34    62.10   3.01 mV  (VSS)

The logic areas read at most 2.3 mV with the first grid, so their M4 and M5
stay as they were.

The grid
--------

=========================  =================================================
Shapes                     Width, pitch and place
=========================  =================================================
M1, M2 rails               0.018 um on every row, as before
M5 logic straps            0.12 um pairs every 5.4 um, as before
M5 channel straps          0.12 um pairs at both row ends and the middle of
                           each of the four pin channels, and at the rows on
                           both sides of the context macro (14 pairs)
M5 macro straps            0.216 um pairs every 2.16 um over each of the 17
                           macros, in their macro grids, joined to the M4 pins
                           and to M6
M6 straps                  0.288 um pairs, two in the free two thirds of each
                           10.752 um period, the first strap of each centred
                           0.45 and 5.95 um into the period
=========================  =================================================

The channels and the context macro are found by query in ``pdn.tcl``. pdngen
left out two kinds of strap without a message, which the first build of
this grid showed: a ground strap about 0.14 um from another pair's power
strap, and a logic ground strap 0.04 um from a macro halo. A channel pair
that would come near a logic pair is therefore moved 0.8 um clear of it.

Static drop
-----------

The drop was estimated with the IR script of the routed engine's signoff
run, pointed at another database and without its block that turns the pins
into sources, with the same power per instance (85.3 mW, 75.0 mW of it in
the macros).

==========================================  ==========  ==========
Database and grid                           VDD         VSS
==========================================  ==========  ==========
routed engine, first grid (signoff)         0.786%      0.800%
routed engine, this grid built on it        2.01 mV     1.90 mV
                                            0.29%       0.27%
this run after the tree (84.6 mW matched    2.27 mV     2.22 mV
by instance name)                           0.32%       0.32%
==========================================  ==========  ==========

The engine's share is 0.4% (2.8 mV). The last row counts new clock and
repair buffers only where their names match an instance of the routed
engine, so it is an estimate. On the routed engine, with an earlier
placing of the channel straps, M6 straps of 0.544 um read 1.93 and 2.04 mV
against 2.01 and 2.12 mV with 0.288 um. They cost 17% of the M6 routing
resource, so the straps stay at 0.288 um.

Global route
------------

Three builds were started. The first, with 0.544 um M6 straps, reached no
overflow only after more than 30 extra iterations, with 17% less M6. Its
detours cost timing, and the run was stopped during repair:

::

   0* | ... | -319.192 | ... | 437 | u_match.vector\[47\]$_DFF_P_/D
   final | ... | -190.010 | ... | 47 | u_match.vector\[47\]$_DFF_P_/D

The second, with 0.288 um M6 straps, routed in 2 minutes 23 seconds
(12 extra iterations, 407,280 um), but the estimate on its tree read
3.57 mV on VSS at a BUFx12 at the west row end of the pair 1 channel,
because the channel's ground straps there had no vias. It was stopped, and
the channel straps were moved as described above.

The third is the run recorded here:

::

   [INFO GRT-0096] Final congestion report:
   M2              483547        147537           30.51%             0 /  0 /  0
   M3              595685        181963           30.55%             0 /  0 /  0
   M4              464206        127431           27.45%             0 /  0 /  0
   M5              531813         80271           15.09%             0 /  0 /  0
   M6              314685         82334           26.16%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 421227 um
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_14_clk

It needed 49 extra iterations (10 minutes 23 seconds). The last overflow
before the final pass stood at the bottom of the pair 1 channel in the
lower row (x 113 to 123 um, y 20 to 22 um), where the hash stage's wires
enter it and the channel straps take vertical room. The incremental routes
after repair ended without overflow.

=======================  ===========  ===========  ===========  ==========
Figure                   First grid   Trial grid   This grid    Unit
=======================  ===========  ===========  ===========  ==========
M5 resource (derated)    583,890      443,331      531,813      tracks
M6 resource (derated)    313,831      not read     314,685      tracks
Overflow at global route 0            16           0
Wire at global route     409,005      456,060      421,227      um
Setup SS at global route -0.0         not reached  -54.7        ps
Hold SS / FF             14.2 / 3.2   not reached  5.4 / -5.7   ps
Spread SS / FF           113.8 / 82.6 not reached  125.7 / 93.9 ps
Cells, utilization       25,274, 54.9%             25,167, 54.9%
=======================  ===========  ===========  ===========  ==========

The global route's timing is worse than the first grid's. Before repair the
match-vector loop read -471 ps (-158 ps with the first grid), and repair
left -52.8 ps on 20 endpoints of ``u_match.vector``. Repair design found 258
slew and 3 capacitance misses at the margins and added 458 buffers.

Routed result and sign-off checks
---------------------------------

The route ended with no violation, and the ECO stage, the final report and
the views ran (``make engine-views`` again after an interrupted detailed
route). The ECO stage could not recover setup:

::

   eco: after ECO setup -55.4 ps (slow), hold 3.0 ps (fast), 12.8 ps (slow)
   engine_report: final clock slow mean 315.5 ps, spread 117.1 ps (285.3 to 402.3), port registers 204, worst -17.1 ps at u_input.input_data[85]$_DFF_P_

``signoff run signoff/pfe_engine.toml --only power,ir,electrical,slack,clocks,routing``
on this engine:

==================  ====================  ====================  ==========
Check               First grid            This grid             Limit
==================  ====================  ====================  ==========
ir, VDD / VSS       0.786% / 0.800%       0.34% / 0.25%         0.4%
electrical, SS      72 data pins over     58 pins over, worst   320 ps
                                          366 ps on scan enables
setup, SS           +3.1 ps               -55.4 ps, 13          0
                                          endpoints
hold, SS / FF       pass                  +12.8 / +3.0 ps       0
clock slew, TT      pass                  6 pins over, 62.8 ps  60 ps
register spread     104.6 / 74.6 ps       117.1 ps (SS)         80 ps
routing             pass                  pass
==================  ====================  ====================  ==========

The grid meets the drop share in sign-off, but the engine misses setup on
the bank-to-select paths and the match-vector loop, its clock spread is
worse, and the slew misses moved to the scan-enable net. The grid is
therefore not taken into the flow yet: the channel straps at the channel
mouths need trimming first. The grid script and settings of this run are
kept on the branch ``exp-engine-grid2`` of this repository (commit 4e6e9af).

Not checked: DRC, LVS, the M6 band check and the full sign-off run of this
engine, and the top on this engine.
