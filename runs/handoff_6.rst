handoff_6
=========

``make handoff-views handoff-check HANDOFF_DIR=/var/cache/handoff18
HANDOFF_THREADS=6`` on engine_route_7 and top_route_16, after the
loading common to the engine's derate session and the top's view session
(corner, cells and macro views, database, parasitics) was moved
into one procedure, ``read_corner_session`` in
``flow/handoff/libraries.tcl``, from the checkout with that change not yet
committed. Every Liberty view of both levels (SS, TT, FF) and both
functional SDCs came out byte for byte the same as those of
make_signoff_4's hand-off step (``cmp``), and the comparison gave the same
112 groups::

   HANDOFF CHECK PASS: every engine boundary group within its limit of flat timing, setup at SS and hold at FF
