Oloron-VEQ release 1.0
======================

Release 1.0 is commit c382462. Its design, flow and views are those of commit d540dbe; c382462 adds the record of
run r16 and a change to the ``release`` make target, which builds no stage.

The sign-off of record is run r16: a fresh clone of d540dbe placed beside the locked limits, with an empty
``build/``, in which the flow ran from synthesis through the post-route ECO, ``make views`` built the hand-off views,
and ``make signoff SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` ran ``signoff run signoff/veq.toml --record`` and every own
check. Its verdict was ``SIGNOFF PASS veq: 30 passed; not applicable: frozen, levels, faults, record``, and every own
check passed. Its figures are in ``runs/signoff.csv`` and its record in ``runs/r13_r16_closure_and_release.rst``.

The release run is r17: ``make release SIGNOFF_JOBS=14`` in a fresh clone of c382462 beside the locked limits. Its
``build/`` was a copy of r16's, not an empty one, for lack of time: make rebuilt the views and reran no flow stage,
since every stage's inputs are the same files (stage keys are content hashes), and then ran ``signoff run
signoff/veq.toml --release``, which allows nothing open and compares the figures with r16's record, and every own
check. Its verdict was ``SIGNOFF PASS veq: 31 passed; not applicable: frozen, levels, faults``, with the release bars applied and the record check passing against r16. r16 showed the flow repeating the development runs r14 and r15 exactly
(the same stage databases, netlist and views), but a release rebuilt from an empty ``build/`` was not run.

Delivered
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - Specification, interface and design review
     - ``doc/specification.rst``, ``doc/interface.rst``, ``doc/design_review.rst``
   * - Integration guide: outline, pins, supplies and the assumed top grid, clocks, port budgets, resets, scan, BIST
       port, power, measured figures, hand-off views
     - ``doc/integration.rst``
   * - RTL, one module per file
     - ``rtl/``
   * - Reference model, case generator, cases and the self-checking testbench
     - ``model/``, ``tests/``, ``tb/``
   * - Constraints of the functional and scan-shift modes
     - ``constraints/veq.sdc``
   * - Flow from synthesis to the post-route ECO, and the project's own checks
     - ``Makefile``, ``flow/``, ``scripts/``
   * - Abstract and the slow and fast timing models, as committed views
     - ``views/veq.lef``, ``views/veq_slow_1p08V_125C.lib``, ``views/veq_fast_1p32V_m40C.lib``
   * - GDS, netlists with and without supply pins, the typical timing model, SPEF at each corner, each mode's
       constraints as signed off, pin orders
     - built by ``make views`` into ``build/veq/views/``
   * - West and east pin orders
     - ``pins/``
   * - Sign-off configuration, locked limits and the run's figures
     - ``signoff/``, ``runs/signoff.csv``

Checked
-------

Sign-off of run r16 ran every check that applies to a block:

- Function: the testbench against the reference model in 12 runs (16 of 16 items) on the RTL and on the netlists,
  coverage 100% of 961 lines and 276 branches, mutants 27 of 30 (all) and 19 of 20 (control) caught.
- Equivalence of RTL, synthesis and final netlists, clock-domain crossings, structure and size (38,173 logic cells,
  4,721 flip-flops).
- Setup and hold in the functional and scan-shift modes at the slow, typical and fast corners, with sign-off's own
  extraction and 5% on-chip variation: worst setup +0.150 ns (functional, slow), worst hold +0.033 ns (fast). Port
  budgets, clock skew at port registers (0.182 ns at most, slow), clock slew, slew, capacitance and fanout (0 pins
  over), port buffers.
- Placement, routing, antennas inside the block, the supply grid, static drop at the 216 crossings of the assumed
  TopMetal2 grid (0.146% VDD, 0.157% VSS), power on the workload (87.65 mW), DRC (0 of 862 KLayout rules), LVS
  clean, die area 1,707,552 um2 against the goal of 1,707,600.
- The committed abstract and the slow and fast timing models against the ones just built (``rebuilt``), and the lock.

The project's own checks on the same run:

- ``scripts/stage_slack.tcl``: spread 1.063 ns from forward S10 (+1.212 ns) to update S11 (+0.150 ns), within 1.8 ns
  (``runs/r16_stage_slack.txt``).
- ``scripts/register_fanout.tcl``: no datapath register over 16 loads; 448 clone sets, 1,311 registers
  (``runs/r16_register_fanout.txt``).
- ``scripts/scan_check.py`` (8 chains shift), ``scripts/reset_check.sh`` (6 of 6 control outputs known after reset),
  ``scripts/check_outline.py`` (1848.00 x 924.00 um, no TopMetal2 or TopVia2), ``scripts/power_sources.py`` (216
  feed points per net match the routed DEF), and ``scripts/check_views.py`` in ``make views``.

Not checked
-----------

- Timing across the block's boundary with the top level's own tree, drivers and loads, and flat timing of the modem
  with both instances.
- Capture in test mode, ATPG patterns and fault coverage.
- The top level's TopMetal2 grid itself, its drop from the pads to the crossings, dynamic drop, and current density
  (sign-off writes the current of every supply segment but does not judge it).
- Metal density: sign-off's DRC notes that density was not checked. The SRAMs are the kit's and are black boxes to
  DRC and LVS.
- Antennas on nets that cross the block edge, since the abstract carries no antenna data (see the integration guide).
- The timing models at the typical corner are built but not committed, and not compared by sign-off.
- Equivalence of the netlists was compared with ``scan_en`` and ``test_mode`` at 0, so the scan outputs were not
  compared; the scan shift through every chain is checked by ``scripts/scan_check.py`` instead. Sign-off's ``rtl``
  check notes that 17 of 16,012 compare points rest on 20,000 random cycles rather than a proof.
- Crossings in scan shift were not searched, and the crossing check judges structure only: Gray coding, pulse widths
  and the data's stability are left to the bench.
- Power comes from activity without cell delays, so glitch power is left out.

Listed weaknesses
-----------------

These are not failures of a check; each is also listed in the README.

- Four mutants survive: 1, 23 and 26 of the whole-design draw and 104 of the control draw. ``tests/test_mutant_
  equivalence.py`` shows 1, 23 and 26 equivalent exhaustively at the function level, and 104 in part, the rest of its
  argument being a reading of the RTL.
- The switch state and the waiting flag take the core reset synchronously, so a reset pulse in test mode with the
  clocks stopped does not clear them. The bench does not read STATUS after such a pulse alone.
- ``base_kernel`` in the case generator was written for three linear taps, so at two the fifth-order tap of the
  older cases gets a near-zero coefficient. The tap sweep and the fifth-order ring section of ``bringup`` cover every
  tap.
- Tap 1's term gate had no delay padding to remove, so its error signs launch 0.049 ns after its coefficients capture
  (run r14, after the tree). Its update path is the block's worst setup path, at +0.150 ns in run r16.
