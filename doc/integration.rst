Emmonsite-PFE integration notes
===============================

Emmonsite-PFE reaches the chip as one hard block, ``pfe_top``, about
1,106 x 292 um in ASAP7. It takes eight streams of reassembled payload on
its north edge, one for each 100 Gb/s port, and sends the merged
candidates to the exact-match verifiers from its south edge. It runs on
one clock at 1.0 GHz with one synchronous reset.

The block has two levels. The engine partition ``pfe_engine`` is hardened
once and placed eight times inside ``pfe_top``, which adds the stream and
candidate port registers, the configuration router, the candidate merge
and the reset and clock distribution. You integrate ``pfe_top`` alone. The
engine's views are handed off too, for flat timing and for debug.

The behaviour at the ports is given in the Emmonsite-PFE interface guide,
and the structure, floorplan and budgets in the Emmonsite-PFE
specification.

Instantiating pfe_top
---------------------

``pfe_top`` has no parameters. The number of signature groups is the
engine's default, and the status packet reports it.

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

Stream port ``k`` is slice ``k`` of each stream bus, for example
``st_data[128k+127:128k]``, and it feeds engine ``k``. For RTL simulation,
compile the files listed in ``rtl/engine/files.txt`` and then those in
``rtl/top/files.txt``. The clock gates instantiate the kit's
``ICGx1_ASAP7_75t_R`` cell, whose model comes from the kit. For the SRAMs
use the project's models ``tb/fakeram_256x64.sv`` and
``tb/fakeram_256x128.sv``. Note that the kit's own behavioural fakeram
models OR a write into the old word, so they do not model the plain
writes that the tables rely on.

Ports and timing
----------------

Port delays count from the mean clock arrival at the block's registers,
which is how the Liberty view states them. Every port path ends at a
register next to its pins, so the figures below are the part of the cycle
that belongs to your side.

===============================================  =====  ======  =====================
Ports                                            Dir    Edge    Your side (func)
===============================================  =====  ======  =====================
``clk``                                          in     north   clock, at the centre
``rst_n``                                        in     north   500 ps, at the centre
``st_valid``, ``st_data`` and the other inputs   in     north   500 ps
``st_ready``                                     out    north   500 ps
``cd_ready``                                     in     south   450 ps
``cd_valid``, ``cd_data``                        out    south   450 ps
``scan_en``, ``scan_in``                         in     west    500 ps
``scan_out``                                     out    west    500 ps
===============================================  =====  ======  =====================

In shift mode (10 ns) every port has 40% of the period on your side. The
block assumes a ``BUFx4_ASAP7_75t_R`` driver on each input and a 10 fF
load on each output. The stream pins of ports ``k`` and ``k+4`` lie above
column ``k`` of the block, so each bus arrives straight from the north.

The engine answers within 8 cycles at its own ports. The top adds its
port registers, two stages on the way in and the merge stages on the way
out, so allow a few more cycles between a beat and its first candidate at
the block's ports.

Clock
~~~~~

``clk`` enters at the centre of the north edge. The block balances its
own tree, engines included, to a skew of 100 ps, and its Liberty view
gives the insertion delay that your tree must balance against. There is
one clock domain, so no crossing needs a constraint.

Reset and start-up
------------------

``rst_n`` is synchronous and active low, and the clock must run while it
is low. Bring the block up in this order:

1. Hold ``rst_n`` low for at least 16 cycles. A shorter reset is not
   supported and can let an old candidate out after it.
2. Release ``rst_n`` and wait until every ``st_ready`` is high. They rise
   once the last engine has left reset, a few cycles after ``rst_n``
   rises. Wait for the signals rather than counting cycles.
3. If you want a memory test, send a BIST packet with the all-engines
   flag and collect the eight responses. Bit 31 of each result must be
   clear. The BIST takes about 2,600 cycles, clears every context and
   leaves the tables undefined, so it comes before the tables are loaded.
4. Load the tables with 256 table writes, one for each bucket, each with
   the all-engines flag. Each write is answered by eight responses.
5. Optionally read buckets back and send a status packet, which reports
   the number of signature groups and whether a BIST has ended.
6. Send payload.

Keep ``cd_ready`` high while you load, or drain the responses as they
come. The responses share the candidate path, and a full path withdraws
``st_ready``.

A reset during operation clears every context and every record in
flight and keeps the tables. Load the tables again after a reset that
stopped a BIST, and write again any bucket whose table write was in
flight when ``rst_n`` fell. While the logic behind a port is in reset the
port accepts nothing.

Configuration
-------------

A configuration packet is one beat with ``st_cfg``, ``st_start`` and
``st_end`` set, sent on any stream port. The fields and the response
codes are given in the interface guide (section Configuration packets).
The responses leave on the candidate port with bit 39 set, and bits 42:40
name the engine that answered.

A packet without the all-engines flag (``st_data[7]``) acts on its own
port's engine, in order with the payload of that port. A table write then
applies to every later beat of that port and to no earlier one. A packet
with the flag goes to all eight engines, each at its own next segment
boundary, and the source port accepts nothing more until all eight have
taken it. Its place among the other ports' segments is free. If a table
must change while payload flows, and each stream needs a defined point of
change, send the write on each port without the flag.

Before a slot is reused for a new flow, clear it with a clear-slot packet
on the port that carries the flow. A clear acts in stream order, so
segments sent before it finish in the old flow.

Scan
----

The scan ports are on the west edge: ``scan_en``, eight chain inputs
``scan_in`` and eight chain outputs ``scan_out``. Shift at up to 100 MHz
with ``scan_en`` high, and capture with ``scan_en`` low. Hold ``scan_en``
low in functional operation, because it is also the test enable of every
clock gate. Chain ``k`` runs through the top's own flops and then through
chain ``k`` of engines 0, 1, 2, 3, 7, 6, 5 and 4, so it starts and ends on
the west edge. The chain lengths are in ``runs/``.

Note that the ASAP7 scan flop has only an inverted output, so a pattern
is inverted at each stage of a chain. The SRAMs are held idle while
``scan_en`` is high, so tables loaded by configuration survive shifting.
The shift-AND network behind the SRAMs has no flop at its inputs and needs
the two-clock capture procedure of the specification (section Scan test).
After a scan test, reset the block and load the tables again.

Power
-----

The block is fed from bumps on a 50 um grid across its whole area, VDD
and VSS alternating in a checkerboard, landing on M9. The chip's bump map
must place a bump of the right rail on every site, and the block's IR
figures assume that every site is connected. The sites are the feed
points of the block's IR sign-off. M8 and M9 carry only power, and the
block uses every layer from M1 to M9, so no chip wiring may cross it.

The supply is 0.7 V, with setup signed off at 0.63 V. The block draws
about 0.7 A at the power-virus load, an estimate that rests on the
abstract SRAM models. Its static drop is held to 2.4% of the supply from
the bumps to the cells at that load (3% at 1.25 times the load). Any drop
in the package and bumps comes on top.

Hand-off views
--------------

``make handoff`` builds every view from the checkout. Nothing under
``build/`` is committed.

=====================  =================================================  =========================================
View                   pfe_top                                            Note
=====================  =================================================  =========================================
GDS                    ``build/handoff/pfe_top/pfe_top.gds``              engines merged in
LEF abstract           ``build/handoff/pfe_top/pfe_top.lef``              pins, obstructions, M9 power
Liberty                ``build/handoff/pfe_top/pfe_top_ss.lib``,          one session a corner
                       ``pfe_top_tt.lib``, ``pfe_top_ff.lib``
netlist                ``build/handoff/pfe_top/pfe_top.v``                final, with scan, engines as modules
SPEF                   ``build/handoff/pfe_top/pfe_top.spef``             one RC set in ASAP7
SDC                    ``build/handoff/pfe_top/pfe_top_func.sdc``,        one file a mode
                       ``pfe_top_shift.sdc``
=====================  =================================================  =========================================

The engine's views land in ``build/handoff/pfe_engine/`` under the same
names with ``pfe_engine`` in place of ``pfe_top``. Its SPEF is needed for
flat timing, where it is read once for each engine instance.

Each Liberty view is written in a session with its corner alone, from an
SDC without a driving cell on the clock. With several corners loaded, the
fast view would take the slow clock-to-output, and a driving cell would
add its delay to every arc, and both would hide hold misses at your level.

The SRAMs are the kit's abstract ``fakeram_256x64`` and
``fakeram_256x128`` models. They have a LEF and a typical Liberty view but
no layout, so the GDS holds them as empty cells, and every timing and
power figure that involves them is an estimate. They must be replaced by
real memories of the same size and pins before tape-out.

The README states whether both levels have passed sign-off. Until they
have, treat these views as preliminary, and see ``signoff/pending`` for
what is still open.
