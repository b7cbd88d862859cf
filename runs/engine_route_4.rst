engine_route_4
==============

The routed database of engine_route_3 taken again through the buffer ECO,
the flavour swaps, the final report and the views, with the clock step of
commit 2123516 enabled (``ECO_CLOCK_SLEW_LIMIT=60``), in a copy of that
build with 3 threads. It was made to mend engine_route_3's one sign-off
miss, 85.6 ps of clock slew at TT at 33 register clock pins. It was not
signed off, and the flow does not use it (commit after 2123516).

What the clock step did
-----------------------

The step times the routed database at TT alone and lists each clock net
with a register clock pin over 57 ps (95% of the 60 ps limit). It found the
six ``u_select`` leaf nets that sign-off had named, 65.6 to 85.6 ps. The
apply step moved the loads of each net that lie farther from the driver
than half the farthest load, five or six registers each, behind a new
``BUFx4_ASAP7_75t_L`` at their centre (218 to 221, 64 to 70 um), then
placed the hold buffers and the slew split as in engine_route_3:

::

   eco_route: clock net clknet_4_14_0_u_select.g_entry\[7\].u_entry_gate.gated_clk (85.6 ps at TT) split, 6 of 7 loads behind eco_clock_59001 at 219.8, 66.2 um
   eco_route: 6 clock buffers, 113 hold buffers, 1 slew buffers
   eco: routed setup -10.5 ps (slow), hold -9.9 ps (fast), 10.5 ps (slow)
   eco: after ECO setup 6.4 ps (slow), hold -1.1 ps (fast), 11.8 ps (slow)
   engine_report: final timing (ps) setup_slow 6.4, tns_slow 0.0, hold_slow 11.8, setup_fast 202.5, tns_fast 0.0, hold_fast -2.1
   engine_report: final clock slow mean 300.9 ps, spread 104.9 ps (279.2 to 384.1)
   engine_report: final clock fast mean 168.8 ps, spread 78.2 ps (153.8 to 232.0)

The clock step's first three apply runs stopped on errors of the new
code (a net looked up by a name that ``insert_buffer`` had made unique, the
same for the buffer, and a method that ``dbITerm`` lacks); each was fixed
in the script before commit 2123516, which holds the version that ran.

The detailed route of the ECO's 214 nets took about two hours with 3
threads (297, 29 and 0 violations) and ended clean.

Result
------

=============================  =================  =================  ==========
Figure                         engine_route_3     engine_route_4     Limit
=============================  =================  =================  ==========
Clock slew at TT, worst        85.6 ps (sign-     32.5 ps (own STA   60 ps
register clock pin             off), 33 pins      on the flow's
                               over               SPEF), none over
Register spread SS / FF        69.2 / 60.1 ps     104.9 / 78.2 ps    80 ps
(final report)
Hold FF (final report)         +1.9 ps            -2.1 ps            0
Setup SS (final report)        +6.3 ps            +6.4 ps            0
=============================  =================  =================  ==========

The new buffer adds its delay to the registers it serves, and those were
already among the latest of the engine, so the spread grew by 36 ps, past
the 80 ps of the specification. The hold buffers were chosen before the
clock nets were extracted again, so the extra clock delay also left a hold
miss at FF. The split mends the slew and costs skew; the flow therefore
keeps engine_route_3's database. Moving each of these leaf buffers next to
its registers, at the tree stage, would shorten the wire without adding a
stage, and is the next attempt.
