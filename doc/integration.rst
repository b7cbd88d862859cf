Emmonsite-PFE integration notes
===============================

Emmonsite-PFE reaches the chip as one hard block, ``pfe_top``, of
1,031.936 by 279.86 um in ASAP7. It takes eight streams of reassembled
payload on its north edge, one for each 100 Gb/s port, and sends the merged
candidates to the exact-match verifiers from its south edge. It runs on one
clock at 1.0 GHz with one synchronous reset, and it is fed from the chip's
bumps on M9.

Inside, the engine partition ``pfe_engine`` is hardened once and placed
eight times. The top adds the stream and candidate port registers, the
configuration router, the candidate merge and the distribution of clock and
reset. You integrate ``pfe_top`` alone. The engine's views are handed off
as well, for flat timing and for debug.

The behaviour at the ports is given in the Emmonsite-PFE interface guide.
The structure, floorplan and budgets are given in the Emmonsite-PFE
specification. Figures below name the run that produced them. Runs are
described in ``runs/``.

.. note::

   The clock, IR and power figures below come from the signed-off layouts,
   engine_route_14 and top_route_19, as ``make signoff`` read them in
   make_signoff_6. Figures of other sections name their own runs.

Instantiating pfe_top
---------------------

``pfe_top`` has no parameters. The number of signature groups is the
engine's default of 8, and the status packet reports it.

.. code-block:: systemverilog

   pfe_top u_prefilter (
     .clk       (core_clk),
     .rst_n     (prefilter_rst_n),
     .st_valid  (payload_valid),
     .st_ready  (payload_ready),
     .st_data   (payload_data),
     .st_count  (payload_count),
     .st_start  (payload_start),
     .st_end    (payload_end),
     .st_slot   (payload_slot),
     .st_cfg    (payload_config),
     .cd_valid  (candidate_valid),
     .cd_ready  (candidate_ready),
     .cd_data   (candidate_data),
     .scan_en   (test_scan_enable),
     .scan_in   (test_scan_in),
     .scan_out  (test_scan_out)
   );

Stream port ``k`` is slice ``k`` of each stream bus (for example
``st_data[128k+127:128k]``, ``st_count[5k+4:5k]`` and ``st_slot[8k+7:8k]``)
and feeds engine ``k``. For RTL simulation, compile the files listed in
``rtl/engine/files.txt`` and then those in ``rtl/top/files.txt``. The clock
gates instantiate the kit's ``ICGx1_ASAP7_75t_R`` cell, whose model comes
from the kit. For the SRAMs use the project's models ``tb/fakeram_256x64.sv``
and ``tb/fakeram_256x128.sv``. Note that the kit's own behavioural fakeram
models OR a write into the old word, so they do not model the plain writes
that the tables rely on.

Placing the block
-----------------

The block is built in orientation R0 with its stream edge to the north. The
engines stand in two rows of four, facing a 12 um east-west spine, with
10 um channels between them and 10 um strips along the north and south
edges:

=================  ============  ===============================================
Band               y (um)        Contents
=================  ============  ===============================================
North strip        269.86 to     stream port registers
                   279.86
North row          145.93 to     engines 0 to 3, west to east, R0
                   269.86
Spine              133.93 to     spine registers, configuration router, merge
                   145.93        tree, reset registers
South row          10.0 to       engines 4 to 7, west to east, MX
                   133.93
South strip        0 to 10.0     candidate port register
=================  ============  ===============================================

Column ``k`` holds engines ``k`` and ``k+4`` and starts at x = 10.032,
265.488, 520.992 and 776.496 um. Each engine is 245.484 by 123.93 um.

The block uses every metal layer over its whole area. Signals are routed on
M1 to M7, and M8 and M9 carry only the two power meshes, so no chip wiring
may cross the block. A halo around the block is not given by its views or
its checks, so use the chip's own spacing rules.

Bumps
~~~~~

The block is fed from bumps on the chip's 50 um grid, VDD and VSS
alternating in a checkerboard, each landing on the M9 straps of its own rail
under a 16 um square pad. The pad size is an assumption of this design, and
a larger pad only lowers the drop.

=====================  ===============================================
Item                   Value
=====================  ===============================================
Sites                  21 columns by 6 rows, 63 for each rail
First site             (15.968, 14.93) um from the lower-left corner
Pitch                  50 um in x and y
Rail of a site         VDD where row + column is even, counting from 0 at
                       the south-west site, which is VDD
Pad                    16 by 16 um on M9
M9 straps              1.6 um wide, 8 um rail pitch, north to south
M8 straps              1.6 um wide, 8 um rail pitch, east to west
=====================  ===============================================

Place the block so that every site falls on a chip bump of the same rail.
In the block's database each site is an M9 pin of its rail, cut into 2 um
pieces on every strap under the pad (1,128 shapes a rail), and the IR
sign-off feeds the grid through those shapes. Every IR figure in this guide
assumes that all 126 sites are connected.

Pins
----

Every signal pin is a minimum-size shape at the die edge. The pin placer
puts each group anywhere inside the region that ``flow/pfe_top/floorplan.py``
allows, so the placed positions below can move from build to build
within those regions.

A stream port has 146 pins: ``st_valid``, ``st_ready``, ``st_start``,
``st_end``, ``st_cfg``, 128 ``st_data``, 5 ``st_count`` and 8 ``st_slot``.
Ports ``k`` and ``k+4`` lie above column ``k``, the north engine's port over
the west half and the south engine's over the east half, so each bus comes
straight down from your side.

North edge (y = 279.86 um):

==============  ====  ========  ==================  ==================
Ports           Pins  Layers    Placed, x (um)      Allowed, x (um)
==============  ====  ========  ==================  ==================
stream port 0   146   M5, M7    37.0 to 131.7       11.0 to 131.7
stream port 4   146   M5, M7    133.8 to 254.4      133.7 to 254.5
stream port 1   146   M5, M7    281.6 to 387.2      266.5 to 387.2
stream port 5   146   M5, M7    389.3 to 463.2      389.2 to 510.0
``clk``         1     M5        519.85              512.0 to 520.0
``rst_n``       1     M5        519.95              512.0 to 520.0
stream port 2   146   M5, M7    522.1 to 642.6      522.0 to 642.7
stream port 6   146   M5, M7    644.7 to 728.0      644.7 to 765.5
stream port 3   146   M5, M7    777.5 to 898.2      777.5 to 898.2
stream port 7   146   M5, M7    900.2 to 949.0      900.2 to 1,020.9
==============  ====  ========  ==================  ==================

South edge (y = 0):

===============================================  ====  ========  ===============  ===============
Ports                                            Pins  Layers    Placed, x (um)   Allowed, x (um)
===============================================  ====  ========  ===============  ===============
``cd_valid``, ``cd_ready``, ``cd_data[42:0]``    45    M5, M7    552.8 to 555.9   476.0 to 556.0
===============================================  ====  ========  ===============  ===============

West edge (x = 0):

=================  ====  ========  ===============  ==================
Ports              Pins  Layers    Placed, y (um)   Allowed, y (um)
=================  ====  ========  ===============  ==================
``scan_in[7:0]``   8     M4        278.3 to 279.0   the whole edge
``scan_en``        1     M4        144.6            the whole edge
``scan_out[7:0]``  8     M4, M6    30.6 to 129.0    the whole edge
=================  ====  ========  ===============  ==================

The east edge has no pins. The placed positions were read from the final
database of top_route_5.

Clock
-----

``clk`` enters at the centre of the north edge. A trunk runs down the centre
channel to the middle of the spine and branches east and west along it. The
engines' clock pins are sinks of that tree with their own insertion delay,
and the north and south strips are fed from branches balanced to the spine.
There is one clock domain, so no crossing needs a constraint.

Insertion delay from each level's ``clk`` pin:

========================================  =================  ==============  ==============  =================
Path                                      SS (ps)            TT (ps)         FF (ps)         Run
========================================  =================  ==============  ==============  =================
engine pin to engine registers, mean      294.5              212.9           166.5           make_signoff_6
engine pin to engine registers, range     268.7 to 328.2     194.0 to 241.3  150.5 to 192.0  make_signoff_6
top pin to the top's registers, mean      935.4              702.0           564.4           make_signoff_6
top pin to the engines' clock pins, late  702.2 to 717.9     not given       440.7 to 459.0  handoff_5 views
top pin to every register, engines in     898.0 to 986.3     679.4 to 752.5  541.5 to 616.4  make_signoff_6
========================================  =================  ==============  ==============  =================

The register figures come from the project's skew check (``make
final-skew-engine`` and ``make final-skew-top``, flat for the top). The
engine pin arrivals are the late ones, with the 5% derate, of the top
timed on the engine views at SS and FF.

Port delays count from the mean clock arrival at the block's registers.
Balance your tree so that the registers that drive and take the block's
ports see the edge at the block's ``clk`` pin plus the top's mean insertion
delay (935.4 ps at SS in make_signoff_6).

Skew against the specification's limits:

=========================================  ======  =====================  ==================  ==================  ================
Figure                                     Limit   SS                     TT                  FF                  Run
=========================================  ======  =====================  ==================  ==================  ================
register spread inside an engine           80 ps   59.5 ps                47.3 ps             41.5 ps             make_signoff_6
register spread across the hierarchy       100 ps  88.3 ps                73.1 ps             74.9 ps             make_signoff_6
engine port registers from the mean        40 ps   25.9 ps                22.2 ps             19.9 ps             make_signoff_6
top port registers from the mean           40 ps   37.4 ps                22.8 ps             38.0 ps             make_signoff_6
=========================================  ======  =====================  ==================  ==================  ================

Sign-off itself allows port registers 50 ps from the mean and reads
39.2 ps at the top and 25.9 ps in the engine. Its clock slew limit of
60 ps is met at both levels: 43.4 ps at most in the engine and 36.2 ps at
the top (make_signoff_6).

Ports and timing
----------------

The stream, candidate and reset ports meet a register next to their
pins, so the figures below are the part of the cycle that belongs to your
side. They are the maximum delays of ``constraints/pfe_top.sdc``, counted from the mean
clock arrival at the block's registers. The minimum delays are 0 in both
modes.

============================  ===  ======  ==========  ===========
Ports                         Dir  Edge    func (ps)   shift (ps)
============================  ===  ======  ==========  ===========
every ``st_*`` input          in   north   500         4,000
``st_ready``                  out  north   500         4,000
``cd_ready``                  in   south   450         4,000
``cd_valid``, ``cd_data``     out  south   450         4,000
``rst_n``                     in   north   500         4,000
``scan_en``, ``scan_in``      in   west    500         4,000
``scan_out``                  out  west    500         4,000
============================  ===  ======  ==========  ===========

The modes are signed off separately:

=====  ==========  ===========  ===================================================
Mode   Period      ``scan_en``  Use
=====  ==========  ===========  ===================================================
func   1.0 ns      0            functional operation and scan capture
shift  10.0 ns     1            scan shift at 100 MHz, 40% of the period per port
=====  ==========  ===========  ===================================================

Both modes assume a ``BUFx4_ASAP7_75t_R`` driver on every input and a 10 fF
load on every output, 30 ps of setup and 8 ps of hold uncertainty, and 5%
OCV. Setup is signed off at SS (0.63 V, 100 C), hold at SS and FF.

The engine answers within 8 cycles at its own ports. The top adds its north
and spine registers on the way in and the three merge nodes and the south
register on the way out, 6 to 9 cycles in all, because each node can cost a
cycle for its turn. The first candidate of a beat is therefore on
``cd_data`` no later than cycle 17 under the conditions that the interface
guide gives (section Top behaviour), and the top bench's ``network`` run
read 15 cycles in the sign-off run of top_route_5. With every engine
sending at once a record can wait longer for its turn at the merge.

Power
-----

The block has two supply pins, ``VDD`` and ``VSS``, each made of the M9
shapes under its 63 bump sites. The supply is 0.7 V, and setup is signed off
at 0.63 V.

The specification limits the static drop to 3% on each rail at 1.25 times
the power-virus power with all eight engines active. Static drop scales with
the current, so the limit is 2.4% at the virus power. It is shared between
the levels, whose drops add, and each level's sign-off holds its own share:

==================================  =====  ========  =============================  ============
Part                                Share  At 0.7 V  Measured (VDD, VSS)            Run
==================================  =====  ========  =============================  ============
engine, from its M6 pins inward     0.6%   4.2 mV    0.37%, 0.39%                   make_signoff_6
top, bumps to engines and cells     1.8%   12.6 mV   1.10%, 1.13%                   make_signoff_6
assembled at 1.25 times the virus   3.0%   21.0 mV   1.379%, 1.407%                 make_signoff_6
power
==================================  =====  ========  =============================  ============

The assembled row adds, for each engine, the engine's worst drop to the
top's drop at that engine's pins, and multiplies by 1.25 (``make
final-ir-assembled``). Each sign-off run solves its own level with ideal
supplies at its pins, so any drop in the package, the bumps and your grid
comes on top.

The loads are those of the sign-off power reports at TT, with the activity
of the power-virus run of each level's bench:

==========================================  =========  ============
Load                                        Power      Run
==========================================  =========  ============
one engine                                  84.7 mW    make_signoff_6
of which the seventeen macros               75.0 mW    make_signoff_1
of which the engine's logic                 10.3 mW    make_signoff_1
the top's own logic, by difference          38.2 mW    make_signoff_6
whole block, eight engines and the top      716.2 mW   make_signoff_6
==========================================  =========  ============

The whole block draws about 1.0 A at 0.7 V. Sign-off counts each macro at
the power of its Liberty view, which is mostly clock-pin energy (about
2.9 mW a macro at 1 GHz), plus the specification's SRAM figures for a
read every cycle (1.4 mW a bank and 2.4 mW for the context macro). That
gives 75.0 mW an engine, about three times the 24.8 mW that the
specification assumes, so the IR figures err on the high side for the
SRAMs. Both parts rest on abstract SRAM models and are
estimates. The top's run counts each engine with the 85.28 mW of the
engine's own run.

Reset and start-up
------------------

``rst_n`` is synchronous and active low, and the clock must run while it
is low. Bring the block up in this order:

1. Hold ``rst_n`` low for at least 16 cycles, the specification's minimum
   at the top. A shorter reset leaves the outcome undefined and can let an
   old candidate out after it.
2. Release ``rst_n`` and wait until every ``st_ready`` is high. Counting
   the first edge that samples ``rst_n`` high as edge 1, they rise after
   edge 5, once every engine has left reset.
3. If you want a memory test, run the BIST (see below). It clears every
   context and leaves the tables undefined, so it comes before the tables
   are loaded.
4. Load the tables with 256 table writes, one for each bucket, each with
   the all-engines flag. Each write is answered by eight responses.
5. Optionally read buckets back and send a status packet.
6. Send payload.

Keep ``cd_ready`` high while you load, or drain the responses as they come.
The responses share the candidate path, and a full path withdraws
``st_ready``.

A reset in operation clears every context and every record in flight and
keeps the tables. From the third cycle of a reset until the engines have
left it, ``st_ready`` and ``cd_valid`` are low, and a beat transferred in
the first two cycles of a reset is lost. Load the tables again after a reset
that stopped a BIST. A table write answered before ``rst_n`` fell has
reached the banks. Any other table write transferred before the reset ended
may or may not have, so you must write that bucket again.

The engine's own minimum is 4 cycles. It matters only when you time or
simulate an engine alone, since inside the block the top's 16 cycles apply.
The reasons for both figures are given in the specification (section
Reset).

Configuration
-------------

A configuration packet is one beat with ``st_cfg``, ``st_start`` and
``st_end`` set, sent on any stream port. Its fields are taken from
``st_data``:

- bits 2:0 hold the opcode (1 table write, 2 table read, 3 clear slot,
  4 clear all, 5 BIST, 6 status)
- bit 7 is the all-engines flag
- bits 11:8 hold a tag that the response echoes
- bits 23:16 hold the bucket or slot, and bits 27:24 and 28 name the bank
  and half of a table read
- bits 127:64 hold the bitmap of a table write

Every packet is answered by exactly one response for each engine that takes
it. A response has bit 39 set, the opcode in bits 38:36, the tag in bits
35:32 and the result in bits 31:0, and at the top ``cd_data[42:40]`` names
the engine. The full field and result tables are in the interface guide
(section Configuration packets).

A packet without the all-engines flag acts on its own port's engine, in
order with that port's payload. A table write then applies to every later
beat of that port and to no earlier one. A packet with the flag goes to all
eight engines, each at its own next segment boundary, and the source port
accepts nothing more until the top has placed it in front of all eight. The
top places it in front of an engine only between two segments of that
engine's port, so a segment left open on any port holds the source port
until it ends. Finish every segment without waiting for a broadcast's
source port. Its place among the other ports' segments is free. If a table must change while
payload flows, and each stream needs a defined point of change, send the
write on each port without the flag.

Before a slot is reused for a new flow, clear it with a clear-slot packet
on the port that carries the flow. A clear acts in stream order, so
segments sent before it finish in the old flow.

BIST
~~~~

The BIST runs March C- on all seventeen macros of an engine at once. Send a
BIST packet (opcode 5) with the all-engines flag to test every engine, or
without it to test one. The engine first waits for its earlier segments to
write back, and its ``st_ready`` stays low from the cycle after the packet
until the test ends, for 2,565 to 2,567 cycles (ten accesses to each of 256
words and a few cycles around them). Its stream port meanwhile takes up to
four more beats, which the engine takes after the test. Each engine then
sends one response:

======  ==============================================================
Bits    Meaning
======  ==============================================================
31      set when any macro failed
16:0    mask of the failing macros, bit ``i`` for bank ``i`` and bit 16
        for the context macro
======  ==============================================================

After a BIST every slot is cleared and the tables hold no defined contents,
so load them before you send payload. A status packet (opcode 6) reports
whether a BIST has ended since reset and the mask of the last one. The
BIST is run on the final netlist by the gate-level ``bist`` and
``bist_fault`` runs of both benches, the second against a memory model with
a planted fault. Both pass at both levels in the gate-level runs of the
sign-off runs of make_signoff_6, as they did in make_signoff_1,
make_signoff_2 and make_signoff_4.

Scan test
---------

Every flop is a scan flop (``SDFHx1_ASAP7_75t_R`` and its sizes), and every
clock gate takes ``scan_en`` on its test enable, so every gated clock runs
in shift. Hold ``scan_en`` low in functional operation. Shift at up to
100 MHz with ``scan_en`` high, and capture with ``scan_en`` low.

Sign-off holds ``scan_en`` constant in each mode, so its changes are not
timed at the core clock. After each change of ``scan_en``, let at least ten
core periods (10 ns) pass before the next clock edge.

There are eight chains. Chain ``k`` starts at ``scan_in[k]``, runs through
a share of the top's own flops and then through chain ``k`` of engines 0,
1, 2, 3, 7, 6, 5 and 4, and ends at ``scan_out[k]``, so it starts and ends
on the west edge. A lockup latch (``DLLx2_ASAP7_75t_R``, 64 in all) stands
in front of each engine on each chain, beside the engine's ``scan_in`` pin,
which it drives. It is clocked from the capturing side (the clock net of
the engine's own clock pin) and is transparent while the clock is low, so
the engine's first scan flop sees the bit half a cycle after the latch
opens and hold into the engine does not rest on the skew between clock
branches; the long wire from the launching side lies on the full cycle in
front of the latch. The chains are stitched by ``flow/common/scan_stitch.tcl`` in the engine
and by ``flow/pfe_top/scan_stitch.tcl`` at the top. The top's part is then
ordered again by clock leaf after the tree is built
(``flow/pfe_top/scan_order.tcl``), so take the order from the final
netlist.

=====================================  ==========================  ==============
Chain figure                           Value                       Run
=====================================  ==========================  ==============
top flops on each chain                773 to 790 (6,255 in all)   top_route_5
flops on each engine chain             495                         make_signoff_6
flops on each top chain, end to end    4,736 to 4,747              make_signoff_6
lockup latches on each chain           8                           top_route_5
=====================================  ==========================  ==============

The engine's chains and the end-to-end lengths come from the project's
scan shift simulations of the final netlists (``make final-scan-engine``
and ``make final-scan-top``), which shifted a pattern through every chain
in make_signoff_6, and the others from the stitching log of top_route_5.
Note that the ASAP7 scan flop has only an inverted output,
so a pattern is inverted at every flop of a chain.

Every macro is held idle while ``scan_en`` is high, so tables loaded by
configuration survive shifting. The shift-AND network behind the banks has
no flop at its inputs, so it is tested with two capture clocks:

1. Load a table by configuration packets, with ``scan_en`` low.
2. Shift in a state with a beat in the hash stage and the match stage
   empty.
3. Give one clock with ``scan_en`` low, which reads the banks at the hashed
   addresses.
4. Give a second clock with ``scan_en`` low, which captures the network's
   result in the match-vector and candidate-flag registers.
5. Shift the result out.

A pattern must not place a table write in the hash stage, or the capture
clocks would change the table. The procedure is given in the specification
(section Scan test). After a scan test, reset the block and load the
tables again.

Hand-off views
--------------

``make handoff`` builds every view from the checkout and writes a manifest
that names each file. Nothing under ``build/`` is committed.

=========  ==============================================================
View       Contents
=========  ==============================================================
GDS        the block with the engines merged in, the SRAMs as empty cells
LEF        the abstract with its signal pins, obstructions and M9 supply pins
Liberty    one view for each corner (SS, TT, FF)
netlist    the final netlist with scan, the engines as instances of
           ``pfe_engine``, whose netlist is one of the engine's views
SPEF       one file for each corner
SDC        one file for each mode (func and shift)
=========  ==============================================================

The engine's views (``make engine-views``) are its LEF abstract with the M6
bands open, Liberty at each corner, netlist, SPEF and SDC. You need them
for flat timing, where the engine's SPEF is read once for each of the eight
instances. Each engine Liberty view is written in a session with its
corner alone, from an SDC without a driving cell on the clock. With several
corners loaded the fast view would take the slow clock-to-output, and a
driving cell would add its delay to every arc, and both would hide hold
misses at your level. The SPEF of each corner comes from the one set of RC
rules that the kit gives.

``write_timing_model`` leaves the SDC's derates out of every arc. Your
level derates a view's delay arcs with its own derates, but not its setup
and hold arcs, so those would hold the underated delays of the data path
and clock tree behind each input. The hand-off views of both levels
therefore carry the derates in their setup and hold arcs: a session of the
level alone launches each input at the ideal clock edge, reads how much the
derates take from its worst setup and hold slack, and adds that to the
input's arcs (``flow/handoff/derate_fold.tcl`` and ``fold_views.py``). On
the signed-off builds that is 16.7 to 25.2 ps at SS and 8.9 to 13.8 ps at
FF for the engine's inputs, and 49.6 to 63.7 ps at SS and 30.8 to 36.6 ps
at FF for the top's (handoff_5). Do not derate the views' setup and hold
arcs again. The engine views under ``build/pfe_engine/views``, which the
top's layout stages read, are those without the fold.

Each setup and hold arc is one figure, written with the input driven by a
``BUFx4``. An input that your level drives with a slower edge takes a
longer delay inside than the arc holds: the top drives each engine's
``rst_n`` with 128 to 133 ps of slew at SS, and there the top timed on the
engine views reads up to 31.4 ps more setup slack than flat timing
(handoff_5). ``make handoff-check`` compares the two at every engine
boundary and fails beyond 10% of the engine's insertion delay.

The SRAMs are the kit's abstract ``fakeram_256x64`` and ``fakeram_256x128``
models. They have a LEF and a typical Liberty view but no layout, so the
GDS holds them as empty cells. They must be replaced by real memories of the
same size and pins before tape-out.

Open and estimated items
------------------------

These figures rest on models or on views. The README gives the figure and
cause of each item that is still open.

==========================  =================================================  ==============
Item                        State                                              Run
==========================  =================================================  ==============
SRAM timing                 typical view only, with a 10% derate (218 ps
                            clock to ``rd_out`` taken as 240 ps), so every
                            path through a macro is an estimate
SRAM power                  abstract models, counted at 75.0 mW an engine,     make_signoff_1
                            so every power and IR figure is an estimate
engine timing views         within the limit of flat timing at every           handoff_5
                            boundary group; the reset inputs closest, up to
                            31.4 ps more setup slack than flat against a
                            limit of 32.5 ps
top sign-off timing         times the engines by their unfolded views, as      make_signoff_6
                            sign-off reads a hardened block's Liberty as
                            given; flat timing of both netlists meets setup
                            and hold at every corner in both modes
==========================  =================================================  ==============
