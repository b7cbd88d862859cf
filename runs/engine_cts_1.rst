engine_cts_1
============

Made by ``make engine-cts engine-route`` on the placed engine of
engine_placement_1, six threads. The clock-tree and route stages are in the
flow of commit 539251f. Detailed routing was stopped at its start because
timing at global route was far from met.

The 17 macro clock pins were taken off the clock net before the tree was
built, and each macro was then given its own BUFx8 fed from a point of the
ungated tree. Repair ran at the slow and the fast corner after the tree.

================================  ================  ========  ========  ============
Stage                             Setup WNS / TNS   Hold SS   Hold FF   Skew SS / FF
================================  ================  ========  ========  ============
placed, ideal clocks              +116.6 / 0        --        --        --
tree built, before repair         -154.7 / -3,244   -100.0    -68.5     112.6 / 67.7
after tree repair                 +10.3 / 0         -25.1     -32.5     112.6 / 67.7
global route, no repair           -308.7 / -64,746  -76.3     -90.4     166 / 121
================================  ================  ========  ========  ============

Figures are in ps. Global route had no overflow. The worst setup paths at global route end
at the address pins of banks 0 and 1, ``u_select.head_flags`` and
``u_match.vector[31]``. The worst port register, ``u_input.input_valid``,
was 109.6 ps from the mean arrival at SS and 84.5 ps at FF, against 40 ps.

Diagnosis. Some macros were fed from tree points up to 177 um away (banks
1, 6, 7, 14 and 15), which put long wires on those clock nets, spread the
register skew to 166 ps and clocked the banks early against the hash
registers that drive their addresses. The tree builder also balanced the 50
clock gates against the ungated flops coarsely (316 to 430 ps apart before
the extra buffers that the post-tree hook added after the early gates).
A second ``clock_tree_synthesis`` call for the macros alone ended in a
segmentation fault. The incremental repair at global route stopped with
GRT-0116, so it is skipped.

Next: hang each macro on a nearby leaf of the register tree rather than a
far ungated point, estimate clock wires on M5, and judge the spread at the
register clock pins before routing (engine_cts_2).
