engine_cts_3
============

Made from the placed engine by ``make engine-cts`` and a global route
(``do-grt``) with 4 threads, three times, each run on the clock tree hooks
as changed after the one before. The route of the engine_cts_2 tree
finished at 6 violations in the last pass and was kept for the first
hand-off views.

The clock net report (``flow/pfe_engine/clock_nets.tcl``, typical corner,
global-route parasitics) of the engine_cts_2 tree showed where the 181.5 ps
of register spread came from:

::

   clock_nets:  253.5 ps  clknet_macro_14   loads   1  driver clkbuf_macro_14 BUFx8_ASAP7_75t_L  guides M3 64, M4 20, M5 95, M6 90
   clock_nets:  220.2 ps  clknet_3_5__leaf_u_match.u_vector_gate.gated_clk   loads   4 ...
   clock_nets:  120.5 ps  clknet_3_4__leaf_u_match.match_clk                 loads   4 ...

The leaf nets with the worst slew each had one register far from the
others (``u_match.vector[12]`` 95 um from its buffer). The split of wide
leaf nets needed four registers, and a net left with one register after
a split was never moved to it. The macro chains put their first buffer at
the tree tap and the rest at the macros, so one BUFx8 drove up to 270 um.

The fixes in ``cts_post.tcl``:

- A leaf net wider than 20 um is split from two registers up, and a leaf
  buffer with one register stands next to it.
- Macro chain buffers stand at most 50 um apart along the way from the tap
  to the pin channel, and trimming keeps that many.

A third run with the platform's clock wire estimate (51 ohm/um) in place of
M5 balanced the tree for slower wires and came out worse at global route
(141.4 ps), so the M5 estimate stays.

==========================  ==============  ==============  ===============  ===============  ==================
Run                         Setup WNS SS    Hold SS / FF    Skew at tree     Skew at GRT      Clock pins > 60 ps
==========================  ==============  ==============  ===============  ===============  ==================
engine_cts_2                +3.7            +11.6 / +4.3    72.0 / 48.1      181.5 / 142.1    5
split from two registers    +7.1            +15.5 / -25.3   61.4 / 38.3      182.4 / 146.4    4
and one-register leaves     -0.0            +14.2 / +3.2    69.7 / 43.3      113.8 / 82.6     1
platform clock estimate     +11.1           +12.0 / +2.1    80.1 / 60.6      141.4 / 104.8    not read
==========================  ==============  ==============  ===============  ===============  ==================

Times are in ps at global route, skew as SS / FF over every register, and
the last column counts register and clock-gate clock pins above 60 ps at
the typical corner. The third row is the tree taken to routing.

The spread is still above the 80 ps target. The late registers are the
``u_match`` group (about 450 ps at SS against a mean of 360), whose middle
clock nets run 150 to 190 um for spans of 60 um and carry up to 30 fF.
Stronger drivers on those nets, or balancing again on global-route
parasitics, are not tried yet.

Routed
------

The third row's tree was routed with 8 threads (``make engine-route``),
put through the ECO stage and finished (``make engine-views``). Detailed
routing ended with no violation. The ECO script chose 192 flavour swaps:

::

   eco: routed setup -40.0 ps (slow), hold -5.1 ps (fast), 13.8 ps (slow)
   eco: setup round 0, 59 cells to SLVT setup 3.1 ps (slow), hold -5.1 ps (fast), 13.8 ps (slow)
   eco: hold round 0, 83 cells slower setup -19.2 ps (slow), hold 2.1 ps (fast), 14.3 ps (slow)
   eco: setup round 0, 6 cells to SLVT setup 3.1 ps (slow), hold 2.5 ps (fast), 15.1 ps (slow)

A ``signoff --only routing,lvs,electrical,slack,clocks`` run on the result
passed routing, LVS, slack (setup +3.1 ps, hold +2.5 ps) and clocks, and
failed electrical with 72 data pins over 320 ps at SS. The final report
reads a register spread of 104.6 ps at SS and 74.6 ps at FF, still above
the 80 ps target. The picture is ``engine_routed.png``.
