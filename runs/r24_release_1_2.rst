Run r24: the release run of release 1.2
=======================================

Run r24 is the release run of release 1.2. A fresh clone of commit fe3ac01 was placed beside the locked limits with
an empty ``build/`` (a link to an empty cache folder), and one command ran it::

    make release SIGNOFF_JOBS=14

Nothing else ran in the clone, and it was not advanced. ``make release`` built the base from synthesis to the
post-route ECO, metal revision 1 on the base's final database, the views of metal revision 1, then ran ``make signoff
SIGNOFF_ARGS=--release``: sign-off of the base with ``signoff/veq.toml``, every own check on the base, sign-off of metal
revision 1 with ``signoff/veq_mr1.toml`` and every own check on it. The command exited 0 after 213 min 39 s
(``real``), with ``signoff`` 1.6d.

Timeline
--------

Read from the log and the files' times (UTC, 2026-12-26).

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Took
   * - Start
     - 14:53
     -
   * - Base routed (``6_final.odb`` of the base variant, 8 threads)
     - 16:25
     - 1 h 32 min
   * - Post-route ECO and its GDS (two rounds)
     - 17:16
     - 51 min
   * - ``make mr1`` and its GDS
     - 17:39
     - 23 min
   * - Views, read back and checked
     - 17:48
     - 9 min
   * - Sign-off of the base (14 jobs), then its own checks
     - 18:05
     - 17 min
   * - Sign-off of metal revision 1 (14 jobs), then its own checks
     - 18:27
     - 22 min

Verdicts
--------

Excerpts of the log::

    == sign-off of base with signoff/veq.toml
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS veq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS stage slack: spread 0.931 ns within 1.80 ns
    RESET CHECK PASS: 6 control outputs known after reset
    SCAN CHECK PASS: 8 chains shift exactly their length
    PASS register fanout: every datapath register drives 16 loads or fewer
    PASS outline: die 1848.00 x 924.00 um, 2.000:1, long side east-west
    power-sources: PASS
    PASS power breakdown: 66.587 mW, sign-off 66.588 mW (-0.002 %)

    == sign-off of mr1 with signoff/veq_mr1.toml
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 280 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS veq_mr1: 32 passed; not applicable: levels, faults
    PASS stage slack: spread 0.951 ns within 1.80 ns
    RESET CHECK PASS: 6 control outputs known after reset
    SCAN CHECK PASS: 8 chains shift exactly their length
    PASS register fanout: every datapath register drives 16 loads or fewer
    PASS outline: die 1848.00 x 924.00 um, 2.000:1, long side east-west
    power-sources: PASS
    PASS power breakdown: 66.641 mW, sign-off 66.642 mW (-0.002 %)

``record`` compared each level's figures with the rows of ``runs/signoff.csv`` that run r23 wrote (``veq`` for the
base, ``veq_mr1`` for metal revision 1), and ``rebuilt`` compared the views built in the run with the committed ones
(2009c33): the LEF is equal, and the slow and fast timing models differ in 0 entries.

Figures
-------

From the two sign-off reports of r24, in ns unless stated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Metal revision 1
   * - Setup, functional, slow / typical / fast
     - +0.179 / +1.853 / +2.699
     - +0.177 / +1.852 / +2.699
   * - Setup, shift, slow / typical / fast
     - +1.075 / +3.591 / +4.985
     - +0.709 / +3.390 / +4.870
   * - Hold, functional and shift, slow / typical / fast
     - +0.186 / +0.116 / +0.054
     - +0.189 / +0.118 / +0.055
   * - Power on the workload (mW)
     - 66.59
     - 66.64
   * - ``clk`` skew, sign-off
     - 0.434
     - 0.434
   * - Stage spread
     - 0.931
     - 0.951
   * - Static drop
     - 0.123%
     - 0.123%
   * - Logic cells, placed cells
     - 38,173, 52,683
     - 38,487 (resynthesized netlist), 52,683
   * - ``frozen``
     -
     - ports, base_layers, clock_tree, pins, pin_order, outline: 0 changes each; 0 cells added, resized or
       moved, 2 counted removed, 247 nets rerouted
   * - ``rtl`` compare points on random cycles
     - 15 of 16,012
     - 12 of 16,015

Every figure equals run r23's. The base's routed database after the ECO (``6_1_fill.odb``) and metal revision 1's
(``6_1_fill.odb`` of the ``mr1`` variant) are byte for byte those of r23 (SHA-256 compared); the GDS files differ, as
their headers carry the time of writing. The ECO's two rounds read the same slack as r23's (+0.057 ns, then +0.179 ns
setup and +0.054 ns hold), and ``make mr1`` again used 66 spares and rerouted 144 nets.

Not done
--------

- The SRAMs are the kit's black boxes to DRC and LVS, and metal density was not checked (sign-off's notes).
- Release 1.2's listed weaknesses stand (``doc/release.rst``).
