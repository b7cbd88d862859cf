engine_cts_2
============

Made by ``make engine-cts engine-route ENGINE_CORES=8`` on the placed engine
with supply connections (the flow of the commit that adds this record).
Detailed routing was stopped at the session's time limit with 15
violations left and no route stamp.

engine_cts_1 hung each macro on its own buffer from far points of the
ungated tree. The long wires put 60 fF on the tree's first register net,
185 ps of slew on the next one, and made the ungated registers late. The
changes, each from a report of the run before:

- Each pin channel (a bank pair, or the context macro) gets one buffer
  chain from a nearby point of the ungated tree, trimmed to 30 ps before
  the register mean.
- The tree builder treats the 50 clock gates as macro sinks in groups of
  up to four over 168 um. Groups of two within 40 um
  (``-macro_clustering_size 2 -macro_clustering_max_diameter 40``) took the
  register skew from 109.7 to 65.8 ps at SS. One within 20 um crashed the
  tree builder.
- Leaf nets wider than 20 um are split and each leaf buffer is placed at
  the median of its registers.
- Repair at global route is on again. It now ends without GRT-0116.

============================  =================  ===============  ===============  ===============
Stage                         Setup WNS / TNS    Hold SS / FF     Skew SS / FF     Port offset
============================  =================  ===============  ===============  ===============
tree, before repair           -145.8 / -1,746    -38.5 / -33.5    72.0 / 48.1      +22.2 / +18.5
tree, after repair            +35.6 / 0          +10.7 / +4.9     72.0 / 48.1      +22.2 / +18.5
global route, after repair    +3.7 / 0           +11.6 / +4.3     181.5 / 142.1    +35.8 / +31.8
============================  =================  ===============  ===============  ===============

Figures are in ps at SS and FF; the port offset is the worst register on a
port path from the mean register arrival. Global route had no overflow and
405,487 um of wire. Detailed routing went from 13,791 violations to 2,264,
1,782 and 15 in its first passes.

The tree meets its 80 ps target at the tree stage but not after global
route. The global router applies the clock layer range (M4 to M6) only to
non-leaf clock nets, so leaf nets in the crowded convergence strip run on
M2 and M3 and detour: one leaf net of ``u_select.g_entry[4]`` was routed
37 um out of its way, carried 21.4 fF and arrived at 499 ps with 186 ps of
slew. Clock wire measured M2 10,444 um and M3 9,654 um against M4 9,022 um.
The next fix is to keep leaf clock nets on M4 and above (a non-default
rule or guides on the leaf nets), then finish the route and extract.
