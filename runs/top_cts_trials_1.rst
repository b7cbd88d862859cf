top_cts_trials_1
================

Trials of other clock trees for the top, each run from the placed top of
top_route_1 through the tree stage without timing repair, in scratch work
folders with 2 threads. None was kept. The figures are the tree stage's
``top_report`` lines at SS: the mean and spread of the top's register
arrivals (lockup latches included) and the worst port register against the
mean.

=====  ==============================================  ==========  ===========  ==========
Trial  Tree                                            Mean (ps)   Spread (ps)  Port worst
=====  ==============================================  ==========  ===========  ==========
old    own trunk, region taps, own fan-out, chains     1,044       226          +51
e1     stock tree builder, engines as macro sinks      962         608          -186
e2     stock tree builder for the registers, own       810         526          -170
       engine feed aligned by delay chains
e3     e2 with ``-balance_levels`` and macro clusters  856         530          -154
       of two within 40 um
e4     e3 with each clock gate moved to its registers  981         446          +172
n1     own tree, every tap line lengthened to the      1,170       548          +54
       longest (508 um) from one register root
n2     own trunk and taps, the stock tree builder      1,573       845          -117
       on each tap and gate net (``-clk_nets``)
n3     old tree, lockups left out of the balancing,    1,047       545          +73
       chains balanced on both corners
=====  ==============================================  ==========  ===========  ==========

The stock tree builder balanced the 57 clock gates against each other poorly
here. Its trees under single gates, whose 144 registers the placer spread
over L-shaped areas of about 220 by 90 um from the north strip down the
channels, spread by up to 180 ps alone. Equal tap lines (n1) did not help,
because most of the spread comes from the fan-out under the taps and gates.

In n3 the spread grows only because the lockup latches, now left out of the
balancing, arrive early (from 625 ps). That is harmless, since a lockup only
has to trail the engine before it, and it removed the late lockup clocks
that made the lockup-to-engine scan paths miss setup by 298 ps. The n3 tree
is the one kept (commit 01e7826).

Not tried: an H-tree under each gate and moving the placed registers of
each gate together, which both look necessary to bring the hierarchy spread
towards 100 ps.
