Run r36: the release run of release 1.3
=======================================

Run r36 is the release run of release 1.3, the 150 MHz grade. A fresh clone of commit d7d0a98 (the head of the main
line, with the record and views of run r35) was placed beside the locked limits, ``build/`` was made a link to an
empty cache folder, and one command built and judged the block:

.. code-block:: text

   make release SIGNOFF_JOBS=8

Nothing else ran on the machine, and the clone was not advanced. ``make release`` built the block from synthesis to
the GDS after the post-route ECO, wrote the views (GDS, LEF, netlists, parasitics and the three timing models) and
read them back, then ran ``make signoff SIGNOFF_ARGS=--release``: sign-off with ``signoff/veq.toml`` and every own
check. The command exited 0 after 2 h 04 min 06 s (``real``, 19:53:18 to 21:57:24 UTC, 2026-12-27), with
``signoff`` 1.6d. The excerpt of its log is ``runs/r36_signoff.txt``.

Build time (review H4)
----------------------

The flow ran at 8 threads and sign-off at 8 jobs. Times are read from the log and the files' times.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Took
   * - Synthesis and scan flops
     - 19:55
     - 2 min
   * - Floorplan, macros, pins, taps and grid
     - 19:57
     - 1 min
   * - Placement, spares, scan stitching and its setup repair
     - 20:08
     - 11 min
   * - Clock tree, skew buffers and the tree's repair
     - 20:13
     - 5 min
   * - Global routing with repair and antenna diodes
     - 20:25
     - 12 min
   * - Detailed routing (0 violations)
     - 20:48
     - 23 min
   * - Fill and final report of the routed block
     - 20:51
     - 3 min
   * - ECO, two rounds, final report and GDS
     - 21:37
     - 46 min
   * - Views, parasitics, timing models and their read-back
     - 21:41
     - 4 min
   * - Sign-off (8 jobs)
     - 21:54
     - 14 min
   * - Own checks
     - 21:57
     - 3 min

The record run r35 took 2 h 34 min, for 1 h 50 min of it beside another run at 8 threads, and its DRC ran 862 rules
in 29 min. Here sign-off with ``--release`` ran 590 rules of the deck in 9 min, with its note that the kit's extra
rules are not run for a release of over 10,000 cells; the 862 rules ran with no marker on the same layout in r35
(below). The record run and the release run of the grade took 4 h 38 min together, against about 5 h 38 min
estimated at release 1.2's pace.

Verdicts
--------

Excerpts of the log::

    == sign-off with signoff/veq.toml
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  drc          3 of 3 items passed, 523 s
    PASS  lvs          10 of 10 items passed, 461 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS veq: 31 passed; not applicable: frozen, levels, faults
    PASS stage slack: spread 0.873 ns within 1.80 ns
    RESET CHECK PASS: 6 control outputs known after reset
    SCAN CHECK PASS: 8 chains shift exactly their length
    PASS register fanout: every datapath register drives 16 loads or fewer
    Outline check: every item passed
    == lef-compare
    PASS
    power-sources: PASS
    PASS power breakdown: 72.610 mW, sign-off 72.640 mW (-0.041 %)

Every one of the 31 applicable checks passed (the full list is in ``runs/r36_signoff.txt``). ``rebuilt`` compared
the views built in the run with the committed ones (c5a3065): the LEF is equal, and the slow and fast timing models
differ in 0 entries. ``record`` compared each of the 19 figures with ``runs/signoff.csv``, which run r35 wrote, and
each equals it. ``make lef-compare`` found 0 differences in outline, pins and pin layers against release 1.2's LEF
(review H5).

Figures
-------

From the sign-off report of r36 (``report.json``), in ns unless stated. Every figure equals run r35's.

.. list-table::
   :header-rows: 1

   * - Figure
     - r36
   * - Period
     - 6.6667
   * - Setup, functional, slow / typical / fast
     - +0.160 / +1.607 / +2.308
   * - Setup, shift, slow / typical / fast
     - +0.602 / +3.064 / +4.442
   * - Hold, functional, slow / typical / fast (registers and output ports)
     - +0.147 / +0.090 / +0.050
   * - Hold, shift, slow / typical / fast (registers and output ports)
     - +0.169 / +0.090 / +0.050
   * - Power on the workload
     - 72.64 mW (breakdown 72.610 mW: clock tree 12.318, clock gates 0.433, flip-flops 43.271, hold cells 0.317,
       other logic 16.261, SRAMs 0.009)
   * - Stage spread
     - 0.873 (S10 forward +1.033 to S2 forward +0.160)
   * - Synthesis cells, cell area
     - 43,610 cells, 8.2554e5 um2
   * - Wire length
     - 2.806 m
   * - Timed endpoints, exceptions
     - 22,602, 12 (2,904 endpoints excepted)

The same items of the two reports were compared one by one: apart from the ``record`` items (which r35 wrote rather
than compared), the paths of the clones and the DRC deck's rule count above, their texts are equal, and of the
figures only the RTL simulation's time differs (9.2 s against 8.9 s). The databases of synthesis, placement, clock
tree, routing, the routed block and the block after the ECO are byte for byte those of r35 (SHA-256 compared), and
the ECO's two rounds read the same slacks (+0.141 ns setup and +0.051 ns hold after round 1 with 3 slew violations
left; +0.160 ns and +0.050 ns after round 2). The final GDS files have the same size and the same 5,804,897 records;
they differ only in the time fields of the library header and of the 194 structure headers. After the run, ``make
integration-figures`` on its build gave clock reports equal to r35's (``runs/r35_clock_slow_1p08V_125C.txt`` and
``runs/r35_clock_fast_1p32V_m40C.txt``, apart from their header lines).

Not done
--------

- The SRAMs are the kit's black boxes to DRC and LVS, and metal density was not checked (sign-off's notes).
- The kit's extra DRC rules were not run in this run (sign-off's note above); they ran in the record run r35 on the
  same layout.
- Release 1.3's listed weaknesses stand (``doc/release.rst``).
