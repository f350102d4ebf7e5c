Runs r42 and r43: register clones for the fanout limit
======================================================

Run r41 built the block with the sticky ``STATUS`` bits on the bank reset, and sign-off passed it but for
``rebuilt``, which compared release 1.3's committed models. The project's ``fanout-check`` failed: two datapath
register bits, ``u_datapath.u_basis.m2_code_s2[3]`` and ``u_datapath.g_tap[1].u_tap.accumulator_i[13]``, drove 17
loads against the specification's 16, counted through buffers and inverters, and the counts stood already in the
netlist of synthesis.

The cause
---------

Synthesis maps for delay (``ABC_AREA = 1``), and its mapping copies logic where it shortens a path, so the number of
gates on one register bit follows the mapping as much as the RTL. The RTL change of the ``STATUS`` reset touched
neither the basis generator nor the taps, yet it moved the mapping of both: release 1.3's record run had at most 14
loads on the ``m2_code_s2`` bits, r41 had 17 on the negate select of the m4 multiplier's row 0, and the same
accumulator bit read between 11 and 17 in the five taps.

Three RTL splits were tried on synthesis alone (about 1.5 minutes each), and none held: a second copy of
``m2_code_s2`` with the m4 multiplicand cut in halves, and a copy of accumulator bit 13 for the rounding, left the
slicer's ``y_code_q_s7[7]`` at 19 loads; with the slicer's negate selects also copied for each third of a row, the
new ``m2_code_s2`` copy had a bit at 17 and an accumulator copy 18. Each split moved the mapping, and the excess
moved with it. None of these RTL changes was kept.

The flow therefore clones the registers, as physical synthesis does: after global placement,
``flow/fanout_clone.tcl`` finds every register bit of the rule that drives more than 16 loads, counting as the check
counts, cuts its loads by place along the axis of their widest spread into groups of about 12, and gives each group
but the first a clone of the register at the group's centre. Loads behind buffers and inverters count one by one and
join the clone's output of their polarity (``Q`` or ``Q_N``) directly; repeaters left without loads are removed, and
placement repair buffers the new nets. A clone takes the register's inputs and its name with ``_clone`` and a
number, so the scan stitching after it takes the clones into the chains, and the register fanout check's clone list
groups each clone with its register. The rule's register list and the load count moved from the check into
``scripts/datapath_registers.tcl``, which the check and the flow both read; on r41's block the check then wrote the
same report as before (2 bits over 16, FAIL). On r41's placed database the script cloned the two bits into 8 and 9
loads each. With the limit set to 12 for a trial it added 334 clones in two passes, since a clone adds a load to the
register that feeds it, and with the limit at 1 it stopped with its error, as it must.

Run r42
-------

A fresh clone of 8684a54, with ``build/`` linked to an empty cache folder, ran ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=8`` from 16:07 to 18:29 (2 h 22 min). Synthesis gave the same 41,277 logic cells as r41. After global
placement the flow logged::

   [INFO FLW-0913] Cloned u_datapath.g_tap[1].u_tap.accumulator_i[13]$_DFF_PN0_: 17 loads into 8 + 9
   [INFO FLW-0913] Cloned u_datapath.u_basis.m2_code_s2[3]$_DFF_P_: 17 loads into 8 + 9
   [INFO FLW-0915] Fanout cloning: 2 registers over 16 loads, 2 clones added

The two clones moved the global placement, and with it every later stage. The repair at placement ended at
-0.166 ns with ideal clocks (r41: -0.103 ns), the tree's repair at +0.143 ns (r41: +0.205 ns), the repair at global
routing at -0.413 ns (r41: -0.370 ns). Detailed routing ended with no violations. The four ECO rounds read +0.050,
-0.132, +0.073 and +0.098 ns of setup on their own extraction, and the fourth round is the last that the flow then
allowed.

Sign-off read ``SIGNOFF FAIL veq (not signed off): 28 passed; failed: rebuilt, goals``: ``rebuilt`` compared r41's
committed models, and ``goals`` read ``setup_slack_func_slow_1p08V_125C_ns: 0.098408 (at least 0.1)``. The worst
path runs from ``u_basis.m2_s2[9]`` (S2) through the m4 multiplier to ``u_basis.m4_s3[19]`` (S3); the next one, to
``m4_s3[7]``, had +0.1001 ns. Every own check passed, ``fanout-check`` among them ("every datapath register drives
16 loads or fewer"; the clone list shows the ``m2_code_s2`` set at 14 loads a copy at most and the
``accumulator_i`` clone pair at 9 each): ``runs/r42_signoff.txt``, ``runs/r42_register_fanout.txt``. Hold +0.060
ns, 72.59 mW, port skew 0.215 ns, clock-pin slew 135.5 ps, stage spread 0.955 ns.

Since the rounds were still rising (0.073 to 0.098 ns) and sign-off read the ECO's own figure, commit 8968c99 allows
a fifth round at a 0.35 ns margin.

Run r43
-------

Run r42's build was copied to a new cache folder beside a fresh clone of 8968c99, and ``make eco views`` ran there
from 18:18 to 19:45 (1 h 27 min, beside the end of r42's sign-off and a CI run). Only the ECO stage's inputs had
changed, so the flow reran the ECO alone, from r42's routed database: rounds 1 to 4 read the same figures as r42's
(+0.050, -0.132, +0.073 and +0.098 ns), and the fifth, at a 0.35 ns margin, +0.116 ns with hold +0.060 ns, still
under the ECO's own target of 0.12 ns. The views of that block were committed in cc8db44 (the abstract unchanged,
both timing models changed), and the clone advanced to it. ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``
then reran no flow stage and judged the block from 19:45 to 20:15:

.. code-block:: text

   SIGNOFF PASS veq: 30 passed; not applicable: frozen, levels, faults, record

``rebuilt`` passed 3 of 3 on the committed views. Own checks: all eight passed (stage-check, reset-check, scan-check, fanout-check, outline-check, lef-compare, power-sources-check, power-breakdown) (``runs/r43_signoff.txt``).
Setup +0.116 ns at the slow corner in functional mode, on the same S2 to S3 path of m4 as r42's;
hold +0.060 ns; 72.58 mW on the workload; port skew 0.216 ns;
clock-pin slew 135.5 ps; stage spread 0.936 ns (``runs/r43_stage_slack.txt``); register
fanout: no datapath register bit over 16 loads (``runs/r43_register_fanout.txt``); static drop 0.148%; power by class in
``runs/r43_power_breakdown.txt``; abstract against release 1.2's in ``runs/r43_lef_compare.txt``. The record is in
``runs/signoff.csv``, and the unit and spares pictures in ``doc/images/`` are of this block.
