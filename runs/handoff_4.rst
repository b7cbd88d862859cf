handoff_4
=========

``make handoff-views handoff-check HANDOFF_DIR=/var/cache/handoff16
HANDOFF_THREADS=4`` on engine_route_7 (commit d9d80ab) and top_route_16
(flow of commit 3215cd0), from the checkout at commit cc34c91, as
handoff_3 did on top_route_15. The comparison fails on the same 8 of 112
boundary groups, by about the same amounts::

   handoff_check: miss: setup at SS: u_engine_1 reset in reads 583.3 ps on the view and 531.3 ps flat (+52.0 ps, limit 32.5 ps)
   handoff_check: miss: setup at SS: u_engine_2 reset in reads 555.4 ps on the view and 519.7 ps flat (+35.7 ps, limit 32.5 ps)
   handoff_check: miss: setup at SS: u_engine_4 reset in reads 348.4 ps on the view and 315.7 ps flat (+32.7 ps, limit 32.5 ps)
   handoff_check: miss: setup at SS: u_engine_5 reset in reads 583.0 ps on the view and 530.9 ps flat (+52.1 ps, limit 32.5 ps)
   handoff_check: miss: setup at SS: u_engine_6 reset in reads 554.4 ps on the view and 518.5 ps flat (+35.9 ps, limit 32.5 ps)
   handoff_check: miss: hold at FF: u_engine_1 candidate in reads 50.8 ps on the view and 30.9 ps flat (+19.9 ps, limit 19.4 ps)
   handoff_check: miss: hold at FF: u_engine_2 candidate in reads 52.9 ps on the view and 33.3 ps flat (+19.6 ps, limit 19.4 ps)
   handoff_check: miss: hold at FF: u_engine_4 scan out reads 147.0 ps on the view and 118.2 ps flat (+28.8 ps, limit 19.4 ps)
   HANDOFF CHECK FAIL: 8 engine boundary groups off flat timing

The scan inputs stay within the limit (+17.0 to +26.3 ps). Flat timing
meets every group over the limit with room, as in handoff_3 (reset
inputs 315.7 to 531.3 ps of setup at SS, candidate inputs 30.9 and
33.3 ps of hold at FF, engine 4's scan output 118.2 ps). Over the whole
top the check's flat session read hold +3.1 ps at FF (the views +6.1 ps,
as sign-off), and setup -21.4 ps at SS with the top's constraints as they
are, whose port budgets take their reference from every register of the
flat netlist, engines included; ``make final-timing``, with the reference
from the top's own registers as the specification and sign-off take it,
meets setup on the same top (runs/top_route_16.rst). The item stays in
``signoff/pending``.

Not checked: TT, hold at SS and setup at FF, and shift mode.
