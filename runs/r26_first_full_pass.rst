Run r26: first full pass at 6.6667 ns, stopped at global routing
================================================================

Run r26 was ``make signoff SIGNOFF_JOBS=8`` in a fresh clone of 134e8b4 with an empty ``build/``: the folded RTL of
run r25, mapped for area, with the rebuffer-chain fix of the placement repair. It started at 22:54 and reached
global routing 40 minutes later, which matches run r25's steps (synthesis 1 min 55 s, global placement 8 min,
placement repair 4 min 13 s, clock tree with its repair 16 min 36 s).

.. list-table::
   :header-rows: 1

   * - Step
     - Worst setup (ns)
     - Total (ns)
     - Failing endpoints
     - Parasitics
   * - placement repair, margin 0.15 ns
     - -0.13
     - -2.3
     - few
     - placement, ideal clocks
   * - after the tree and its repair, margin 0.1 ns
     - -0.393
     - -14.0
     - 149
     - placement, propagated clocks
   * - start of the repair at global routing
     - -0.929
     - -188.3
     - 1,213
     - global routing

Global routing itself had no overflow. Its parasitics read 0.54 ns worse than the estimate after the tree, on the
same endpoint, ``u_basis.m2_code_s2`` (S2). The repair at global routing, which covers every failing endpoint, had
taken the total to -150.4 ns after 21 minutes with the worst slack unchanged, so the run was stopped at 23:55 to give
its cores to run r27. Detailed routing, the ECO, the views and sign-off were not reached, so this run gives no build
time for a whole pass.

The cause is the gap between the estimates after the tree and the global routes, which the post-tree repair at a
0.1 ns margin did not cover. Run r27 repairs to 0.3 ns after placement and 0.5 ns after the tree (commit 17a90a7),
and maps the tightest stages for delay.
