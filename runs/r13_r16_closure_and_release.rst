Runs r13 to r16: ECO rounds, the term-gate clocking routed, and the release run
===============================================================================

These runs close the setup miss of run r11. Both development runs start from the databases of r11 (commit dfb9b16,
built from an empty ``build/``), copied into folders of their own, so that only the stages whose inputs changed ran
again. Stage keys are content hashes, so a stage with unchanged inputs is reused as built. All ran at 8 threads.

Run r13: ECO rounds on the routed block of r11
----------------------------------------------

r13 kept r11's routed block and changed only the post-route ECO, which until then was one round: the repair timed a
resized or new cell's nets by estimate, and r11's round had read +0.054 ns at the end of repair and -0.082 ns once
routed and extracted. The ECO became rounds, each a session of its own that reads the previous round's block and its
extraction, with setup margins of 0.05, 0.1 and 0.15 ns.

- Round 1 repeated r11's ECO exactly: -0.082 ns setup, +0.034 ns hold.
- Round 2 first stopped with ``RSZ-0074`` (``Failed to build tree from global routes ... found route to 1 pins,
  expected 2``) inside a buffering move: the guides it read were those of round 1's incremental routing. Rounds
  after the first now use only sizing and pin swaps. Round 2 then repaired to +0.103 ns by estimate and read
  -0.055 ns once routed: legalization had moved the upsized cells among their locked neighbours by up to 57.2 um,
  the most being the error-sign register ``g_tap[4].error_for_i_s10[0]`` (34.6 um east-west, 22.7 um north-south).
- Round 3 read -0.003 ns (setup with the scan enable free) and +0.033 ns hold.

The rounds converge but slowly, because each upsized cell is legalized away from its place. r13 was not signed off.

Run r14: the term-gate clocking of 6906185, routed
--------------------------------------------------

r14 reused r11's placement (stages through ``3_6_place_repair_timing``, inputs unchanged) and ran from the clock
tree with ``flow/post_cts.tcl`` of commit 6906185, which clocks each tap's term gate from above the tree builder's
delay padding. The gates of taps 0, 2, 3 and 4 moved above two or three delay buffers. Tap 1 had no padding. Clock
arrivals after the tree, slow corner with placement parasitics, were:

.. code-block:: text

   tap   term registers (error signs, terms)   coefficients and accumulators
   0     1.439 ns                               1.640 to 1.641 ns
   1     1.544 ns                               1.495 to 1.496 ns
   2     1.324 ns                               1.542 ns
   3     1.439 ns                               1.515 to 1.516 ns
   4     1.445 ns                               1.521 ns

So every tap but tap 1 now launches its error signs before its coefficients capture, and tap 1 launches 0.049 ns
after them. The repair after global routing ended at -0.334 ns on 175 endpoints (r11: -0.335 ns on 254), with the
worst path in the basis unit instead of the update loop. Global routing took 18.6 minutes and detailed routing 39.5
(r13 ran beside it).

On the routed block the ECO's timing read -0.279 ns with the scan enable free, as the flow times it, but +0.149 ns
with ``scan_en`` held low, as sign-off times the functional mode. Holding the enable low disables only the paths from it and
those into the chain inputs, so every path between the two figures is one of those, and sign-off times them only in
scan shift, at a 40 ns period. The ECO now judges
setup, and repairs it, with the enable held low, and repairs hold with it free (commit 29951d4). Its first round
found no setup violation, inserted 7 buffers and upsized 5 for slew, fanout and capacitance, and read +0.150 ns setup
and +0.033 ns hold after routing and extraction, which met its targets.

``make views`` on r14's final block took 3 minutes 43 seconds, and ``scripts/check_views.py`` passed every item.
Those views were committed under ``views/`` in commit 4ac8f4e.

``make signoff SIGNOFF_JOBS=6`` on r14 (its working tree equal to commit 4ac8f4e) ended in ``SIGNOFF FAIL veq: 29
passed; failed: electrical, record``. Every slack item passed: setup +0.150 ns at the slow corner in functional mode,
from ``g_tap[1].error_for_q_s10[0]`` (tap 1, whose term gate had no padding) to its coefficients, and hold +0.033 ns
at the fast corner. Record failed only because ``runs/signoff.csv`` still held r11's -0.082 ns. Electrical failed on
one pin at the slow corner in both modes:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold15840/X 312 fF (at most 300)

``hold15840`` is a hold delay cell (``sg13g2_dlygate4sd3_1``) behind the input buffer of ``bist_mask[27]``, driving
two buffers 890 um apart. The ECO had listed it before and after its round, but ``repair_design`` judges a net by its
own estimate and left it. Commit ffb10b6 gives such a driver the size 8 of its family or, where there is none, a
``sg13g2_buf_8`` beside it that takes over its loads, and counts slew and capacitance violations in a round's verdict.
Every own check passed on r14; the stage table read a spread of 1.063 ns.

Run r15: the capacitance buffer
-------------------------------

r15 repeated r14's ECO with commit ffb10b6 on a copy of r14's routed block. The round buffered ``hold15840``'s output
and found no setup violation. After routing and extraction it read +0.150 ns setup, +0.033 ns hold and no slew or
capacitance violation, which met its targets. Sign-off limited to ``parasitics,electrical,slack,corners`` passed all
four (electrical 19 of 19, slack 39 of 39).

``make views`` on r15 gave the same abstract as r14, but the rerouted nets around the new buffer moved twelve slow and
six fast entries of the timing models by more than 1% (``bist_din[26]`` setup 0.716 against 0.705 ns at the slow
corner), which sign-off's ``rebuilt`` check refused against the views of 4ac8f4e. Commit d540dbe takes the models of
r15.

Run r16: the sign-off of record
-------------------------------

r16 is a fresh clone of commit d540dbe placed beside this checkout, so that the locked limits apply, with an empty
``build/``. ``make release SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` built synthesis to the ECO's GDS and the views, and
then stopped at sign-off with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of
your own``: sign-off refuses ``--record`` together with ``--release``. The ``release`` target now passes only
``--release``, and the record is written first. In the same clone and ``build/``, ``make signoff SIGNOFF_JOBS=14
SIGNOFF_ARGS=--record`` then ran the full sign-off on the built block and every own check.

The flow repeated the development runs exactly. The databases of every placement stage and of the clock tree have
the same SHA-1 as those of r11 and r14, the global-routing database writes the same DEF as r14's, detailed routing
went through the same violation counts, the ECO's single round read +0.150 ns setup, +0.033 ns hold and no slew or
capacitance violation as r15 did, the final netlist is byte for byte r15's, and the abstract and both committed
timing models equal those built on r15. It took 103 minutes from an empty ``build/`` to the ECO's GDS (global routing 16.5, detailed routing 36.7) and 5 more for the views from an empty ``build/`` to the views.

Sign-off took 36 minutes at 14 jobs (DRC 35 of them) and ended in ``SIGNOFF PASS veq: 30 passed; not applicable:
frozen, levels, faults, record``. Every own check passed. Worst slack per mode and corner:

.. code-block:: text

   mode   setup slow   typ      fast     hold slow   typ      fast
   func   +0.150       +1.864   +2.695   +0.153      +0.091   +0.033
   shift  +1.097       +3.605   +4.992   +0.159      +0.091   +0.033

The worst setup path runs from tap 1's error sign ``error_for_q_s10[0]`` to its coefficients, and the worst hold
path from ``g_set[1].set_step[0]`` to ``u_bank_ctrl.save_second_q`` at the fast corner. Other figures: electrical 0
pins over (worst output load 289.6 fF against 300), DRC 0 of 862 rules, LVS clean, static drop 0.146% on VDD and
0.157% on VSS at the 216 crossings, power 87.65 mW, clock ``clk`` mean insertion 1.985 ns and skew 0.350 ns at the
slow corner, stage spread 1.063 ns (``r16_stage_slack.txt``), 448 clone sets with no datapath register over 16 loads
(``r16_register_fanout.txt``). ``runs/signoff.csv`` is as r16 wrote it.

Run r17: the release run
------------------------

r17 is ``make release SIGNOFF_JOBS=14`` in a fresh clone of commit c382462 placed beside this checkout. Its
``build/`` was a copy of r16's, for lack of time to rebuild from an empty one: make rebuilt the views from the final
database and reran no flow stage, and then ran ``signoff run signoff/veq.toml --release``, which compares the
figures with r16's record and allows nothing open, and every own check. It took 24 minutes and ended in ``SIGNOFF PASS veq: 31 passed; not applicable: frozen, levels, faults``, with lock, rebuilt and record passing and
every own check passing. Every figure equals r16's: setup +0.150 ns, hold +0.033 ns, static drop 0.157%, power
87.65 mW, DRC 0.
