Runs r21 and r22: the sign-off of record and the release run of release 1.1
============================================================================

Both runs are fresh clones placed beside the locked limits, each with an empty ``build/``, at 8 threads. They
started from commit f05f4cc, whose clock tree is trial i of ``r18_clock_tree_trials.rst``: ``sg13g2_buf_8`` at the
root and the branch points, and each register leaf sized to its load. Their stage databases were identical through
routing (``5_2_route`` hash ``1b587caf3f39d277233d`` in both) and after the ECO.

Run r21: the ECO's first target was too low
-------------------------------------------

The routed block read -0.10 ns worst setup and -0.14 ns TNS in the flow's final report, with the scan enable free
and the written constraints. Its reg-to-reg worst path was tap 1's update path at +0.23 ns. The ECO's first round
then read, with the scan enable held low as sign-off times the functional mode::

    worst slack max 0.088
    [INFO RSZ-0098] No setup violations found

With a 0.05 ns repair margin there was nothing to repair, and +0.088 ns passed the old target of 0.03 ns, so the ECO
would have stopped below the 0.1 ns that release 1.1 holds. Both runs were stopped in that round. Commit 2dc915f
raised the targets (setup margins 0.15, 0.2 and 0.25 ns to a target of 0.12 ns, hold margin 0.05 ns to a target of
0.04 ns) and moved them into ``flow/eco.mk`` under the ECO's stage key. Both clones were advanced to it, and only the
ECO ran again::

    round 1 setup 0.146 hold 0.055 slew and capacitance violations 0 met

Run r21: the committed timing models
------------------------------------

``make signoff SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` then failed one check::

    FAIL  rebuilt      1 of 3 items passed, 1 s

The abstract was unchanged, but the committed slow and fast timing models were release 1.0's. They were replaced
by the ones r21 had built (commit dea9a2c, which r22's views equal byte for byte), the clone was advanced, and the
same command ran again without rerunning a flow stage::

    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS veq: 30 passed; not applicable: frozen, levels, faults, record

Every own check passed, the power breakdown among them (65.614 mW against sign-off's 65.615 mW). The record is
commit cd3e4d1.

.. list-table::
   :header-rows: 1

   * - Figure
     - r16 (release 1.0)
     - r21 (release 1.1)
   * - Power on the workload
     - 87.65 mW
     - 65.61 mW
   * - Clock tree buffers and inverters, flip-flops, other logic
     - 34.35, 39.19, 13.48 mW
     - 12.80, 38.80, 13.47 mW
   * - Worst setup, functional, slow
     - +0.150 ns
     - +0.146 ns
   * - Worst hold, any mode and corner
     - +0.033 ns
     - +0.055 ns
   * - ``clk`` mean insertion delay and skew, slow
     - 1.985, 0.350 ns
     - 1.814, 0.446 ns
   * - ``clk`` mean insertion delay and skew, fast
     - 0.856, 0.166 ns
     - 0.718, 0.174 ns
   * - Hold cells
     - 1,199
     - 1,103
   * - Stage slack spread
     - 1.063 ns
     - 1.040 ns

The worst setup path is still tap 1's update path, from its error sign at S10 to its coefficients at S11.

Run r22: the release run
------------------------

r22 was advanced to cd3e4d1 once r21's record was committed, and ``make release SIGNOFF_JOBS=14`` reran no flow
stage. It ran the views' check, sign-off with the release bars and every own check in 19 minutes::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS veq: 31 passed; not applicable: frozen, levels, faults

Its figures equal r21's: 65.61 mW, +0.146 ns worst setup, +0.055 ns worst hold, and a power breakdown of 65.614 mW.

Not done
--------

- Neither run rebuilt the ECO from the first commit alone: both ran the flow at f05f4cc and the ECO at 2dc915f,
  whose only flow change is the ECO's settings.
- A release from an empty ``build/`` at the release commit itself, in one command, was not run.
