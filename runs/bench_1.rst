bench_1
=======

Made by ``signoff run`` with ``--only lock,design,bench``, then
``--only mutants,coverage``, on the RTL and benches of commit 480171a.

======================  ==========  ==========
Figure                  Engine      Top
======================  ==========  ==========
Bench runs passed       12 of 12    11 of 11
payload_gbps            102.4       819.2
Lines covered           99.4%       100%
Branches covered        98.6%       99.4%
Mutants caught          93.3%       86.7%
Control mutants caught  95.0%       85.0%
======================  ==========  ==========

The first candidate of a beat reached the engine port in 6 cycles in every
measured case. Both mutant bars pass, but survivors remain, and each is
being answered with a better test:

- engine: ``st_cfg`` inverted in the ready rule (the payload rate falls, and
  the workload run only printed it); a select-stage any-flag stuck at 1;
  the context macro enabled in idle cycles.
- top: a BIST read step stuck, the north reset released a cycle early, one
  AND term of the shift-AND network in engine 2, two select-stage any-flags,
  a clock-gate enable stuck at 1, and a BIST state constant.

After the router was pipelined the top's mutant draw moved and fell to 25
of 30 (83.3%, under the 85% bar) in a CI run. The top bench then gained a
match-network sweep run (``+test=network``), a planted fault in the
passing BIST run, and checks on the reset release and the record rate.
``signoff run signoff/pfe_top.toml --only design,bench,mutants`` on that
bench passed 15 of 15 bench items and both mutant bars, with two control
survivors left: a clock-gate enable of engine 0's match register stuck at
1, and the select stage's ``tree_multiple`` of engine 5 stuck at 0. Both
still need a better test.

A count-tree sweep in the ``network`` run then caught survivor 104. On that
bench ``signoff run signoff/pfe_top.toml --only bench,mutants,coverage``
passed with all 30 of 30 and 19 of 20 control mutants caught, lines 100%
and branches 99.5%. The last survivor, a clock-gate enable of engine 0's
match register stuck at 1, was judged equivalent by reading the RTL: the
register's readers use it only when the original gate opens. The proof
engine did not decide it, so that rests on the reading alone.
