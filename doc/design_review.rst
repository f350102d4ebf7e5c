Oloron-VEQ design review
========================

The plan was reviewed against the requirements by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards.
Each fault below was shown with a failing case and is fixed in the specification. A later reading of the plan added
R14 to R16, and a reading of the first signed-off layout added R17 to R19. A finding is closed only when the test or
run in the last column passes. The status column gives the state at the commit named in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 20 8

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - high
     - The first stage cut put a bare final add in one stage and a rounded multiply with saturation in another, a
       spread of about 4.4 ns, with two stages over the period.
     - Nine stages of about one rounded, saturated multiply or one saturating multi-operand add each, Booth-recoded
       multiplies, rounding as a tree row, no bare copy stage.
     - Per-stage slack table at placement, then on the routed design (``scripts/stage_slack.tcl``, spread 0.59 ns
       on run r08).
     - closed
   * - R2
     - high
     - One set of slicer parameters swapped at one instant but used in two stages, so one symbol per switch was sliced
       with the wrong gain or regions.
     - Two parameter sets and a set-select tag carried by each symbol. Gain, regions, step and ``out_profile`` use
       their own symbol's set.
     - Bench run ``switch`` compares every symbol around each switch with the model, square and cross.
     - closed
   * - R3
     - high
     - Accumulator clock gates that opened only on adaptation missed the swap edge with adaptation off or with a
       valid gap, so the new frame ran on the old kernel.
     - Accumulator and coefficient gates open on an update or a swap. Staging gates open on a load, a save or a swap.
     - Bench run ``switch``: switches with adaptation disabled and with an ``in_valid`` gap at the swap edge.
     - closed
   * - R4
     - high
     - Leaving bypass after reset with start profile 0 was a switch to the active profile, so nothing was loaded and
       the zero kernel ran.
     - Clearing bypass forces a reload without write-back. Output stays bypassed until the reload is taken.
       ``STATUS.kernel_valid`` records whether the accumulators hold a profile.
     - Bench run ``bringup``: bypass cleared with start profile 0 and with profile 5, outputs against the model,
       banks read back.
     - closed
   * - R5
     - high
     - A flag in the cycles between a committed switch and its swap replaced the switch or was judged against the
       wrong profile.
     - The switch is committed at S1 capture of the flagged symbol. Flags are judged after a commit in the same cycle,
       against the pending target or the committed profile.
     - Bench run ``switch``: A to B to A with the second flag 0 to 4 symbols after the frame start, and the shortest
       notice.
     - closed
   * - R6
     - high
     - A core reset cleared the acknowledge of a finished bank write while the request was still high, so the write
       was repeated at slot 0.
     - The core half of the handshake is reset only by the config reset, synchronized into ``clk``. No request is
       taken during a core reset. A bank access cut by a reset is acknowledged and reads zero.
     - Bench run ``regreset``: each reset alone and both together in every cycle of a transfer, and an access in the
       first cycle after each reset.
     - closed
   * - R7
     - high
     - The planned clones still drove up to 552 loads (swap strobe), 40 (S2 result) and 24 to 28 (sign, step,
       coefficient bits).
     - Clone list in the specification, with registered fan-out trees for the strobes.
     - Fanout script on the routed netlist and the list of clones with slack before and after
       (``scripts/register_fanout.tcl``, no datapath register over 16 loads on runs r04, r05 and r08).
     - closed
   * - R8
     - medium
     - Regressor delay lines gated on adaptation paired new error signs with old regressors after adaptation was
       re-enabled.
     - Regressors travel with their symbol. Each symbol samples adaptation as it enters S4.
     - Bench run ``adapt``: adaptation toggled in mid-traffic and random ``in_valid`` gaps, against the model.
     - closed
   * - R9
     - medium
     - The error sign travelled about 1.4 mm inside S8 and the fifth-order result up to 1 mm inside S4.
     - Sum tree and slicer between the tap rows at the middle of the array, fifth-order tap beside the basis
       generator, output registers beside the slicer with the hop in the port stage.
     - Placed and routed per-stage slack table (spread 0.59 ns on run r08). The routed picture shows no unit regions.
     - closed
   * - R10
     - medium
     - At a smaller outline the centre gap between the north SRAMs fell to about 95 um, too few tracks for the north
       pins.
     - Control pins over a centre gap of at least 150 um, BIST data pins over the north SRAMs through a 30 to 50 um
       channel.
     - Global-route congestion and ``scripts/check_floorplan.tcl`` (gap width and pin sides). Runs r03 to r08 routed
       globally with no overflow once the channel over the north SRAMs was kept free of cells.
     - closed
   * - R11
     - medium
     - Metal5 straps run parallel to the Metal1 rails, so they joined no rail.
     - Rails go to TopMetal1 by stacked vias. Metal5 is used only as a macro grid over each SRAM.
     - Sign-off grid and drop checks (run r08: grid passes, static drop 0.15%).
     - closed
   * - R12
     - low
     - The SRAM forbids any access in the cycle before and after ``A_BIST_EN`` changes, and BIST overwrites the banks.
     - Two BIST register stages with the first seen by the bank controller, switches held while ``bist_en`` is high,
       ``kernel_valid`` cleared.
     - Bench runs ``bisttraffic`` and ``bistport``.
     - closed
   * - R13
     - low
     - An asynchronous reset of the registers that drive the SRAM pins could move an address or enable inside the
       macro's setup or hold window.
     - Those registers have no reset.
     - Bench run ``corereset``: a core reset in each cycle of a bank write and of a write-back.
     - closed
   * - R14
     - high
     - The bank controller was cleared asynchronously, so its address and write enable could fall at different times
       during a write-back, and the SRAM-input registers could capture a write to another profile's row.
     - Every register whose output reaches an SRAM input register is reset synchronously, from a reset that is
       synchronized in assertion as well as release. Staging and write data have no reset.
     - Bench run ``corereset`` (slot holds old or new value whole, no other slot changes), and the structure of the
       reset tree in the netlist.
     - closed
   * - R15
     - medium
     - A flag back to the committed profile while another switch was pending reloaded the stale stored kernel, and a
       repeated flag either kept or restarted the notice depending on which rule was read.
     - Each flag is compared with both the committed profile and the pending target. The committed profile cancels a
       pending switch that is not forced, the pending target keeps its original notice, any other profile replaces
       it.
     - Bench run ``switch``: cancel and repeated-flag cases against the model, and the flag table in the model's unit
       tests.
     - closed
   * - R16
     - medium
     - A config reset during a register write could clear the request fields while the core still saw the
       synchronized request, so a partly cleared address or data could be written.
     - The request-field registers have no reset and stay stable through the minimum reset length. The config reset
       reaches the core half through a synchronizer that is synchronous in assertion and release.
     - Bench run ``regreset``: config reset in every cycle of a register write, then every register read back.
     - closed
   * - R17
     - high
     - The output registers at S11 were a bare copy of the S10 decisions, with about 5 ns of slack beside stages near
       zero. The per-stage table merged the forward path with the update loop, so the accumulator update hid the copy
       stage and the spread rule passed.
     - The output registers take the decision logic directly, so forward latency is 10 cycles and the update delay
       stays 11. The per-stage table lists the forward path and the update loop in columns of their own.
     - Bench (latency checked on every symbol), and the routed per-stage table from sign-off's parasitics
       (``runs/r11_stage_slack.txt``: forward S10 +1.194 ns, spread 1.276 ns on run r11;
       ``runs/r16_stage_slack.txt``: forward S10 +1.212 ns, spread 1.063 ns on run r16, the sign-off of record).
     - closed
   * - R18
     - medium
     - A flag to profile 5 at symbol 0 while bypass was set was ignored. Firmware cleared bypass with start profile 3
       at symbol 2, and the frame start at symbol 20 loaded profile 3 while the link sent profile 5, so kernel,
       slicer and ``out_profile`` stayed wrong until the next flag.
     - The block keeps the last flag that the link has not acted on (the waiting flag) in and out of bypass, with its
       count and no bank access. When bypass clears, a waiting flag names the forced reload in place of
       ``start_profile``. ``STATUS`` shows the waiting flag.
     - Bench case ``waitflag`` against the model, and the model's unit tests of the waiting flag (both pass in run
       r11's sign-off).
     - closed
   * - R19
     - medium
     - The stage table and the clone list read the flow's own extraction (S2 -0.017 ns, S11 -0.093 ns) where
       sign-off read every path met, and the clone list's figures before cloning came from the cloned netlist at
       global placement.
     - Both scripts read sign-off's slow-corner parasitics and constraints. The figures before cloning come from a
       placed run of the netlist without the clones.
     - Committed stage table and clone list of run r11 (``runs/r11_stage_slack.txt``,
       ``runs/r11_register_fanout.txt``) and of run r16, the sign-off of record (``runs/r16_stage_slack.txt``,
       ``runs/r16_register_fanout.txt``), each naming its run.
     - closed

Release 1.2
-----------

A reading of the plan for spare cells and metal revision 1 against the rest of the plan, release 1.1's files and the
sign-off tool's documentation found G1 to G5. Each is fixed in the specification or the flow, and each was closed by
run r23 (``runs/r23_release_1_2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 20 8

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - G1
     - high
     - Holding metal revision 1 to the masks it does not use fails. The router also moves neighbouring wires and
       clock trunks, so a ``frozen`` list of untouched layers fails on them, and a list of the layers the change uses
       fails on its first new Metal2 branch.
     - The change is held to metal by ``base_layers`` and ``clock_tree``. A layer is named only for a mask that the
       change really leaves as it was.
     - ``frozen`` in the sign-off of metal revision 1, and the masks that changed in the release note.
     - closed
   * - G2
     - medium
     - The flag's read and clear nets run about 1.2 mm between the output stage and the register core. A spare gate
       input allows about 240 um of minimum-width wire below its joining layer, the flow repairs antennas by placing
       diodes, and a new diode breaks ``base_layers``.
     - Each spare group carries two unconnected ``sg13g2_antennanp``. The change's antenna repair only connects a
       group's diode beside the gate input. Layer jumps by ``repair_antennas -jumper_only`` were tried on a trial
       block and left 12,086 routing violations after the first pass, against 701 without them, so they are not used.
     - ``antenna`` and ``frozen`` in the sign-off of metal revision 1.
     - closed
   * - G3
     - medium
     - The base's ``rebuilt`` check compares the committed views with the base's, but metal revision 1 adds a load to
       sample-register outputs, which moves their clock-to-output arcs by more than the 1% allowed.
     - The ``rebuilt`` entries move to the configuration of metal revision 1, and the committed views are its own.
     - ``rebuilt`` of metal revision 1 in ``make signoff``, which judges both levels.
     - closed
   * - G4
     - medium
     - A spare flop created with no clock net is never clocked by the tree builder, and the scan stitching stops on
       its missing clock net, or leaves it off the chains if it runs first.
     - Each spare flop gets CLK on ``clk``, SCE on ``scan_en`` and its supplies when it is created, before the chains
       are stitched. The flops are not ``dont_touch``.
     - The CI floorplan check (spare count, every spare flop clocked and on a chain), and the scan shift check
       through every chain of both levels.
     - closed
   * - G5
     - low
     - ``ID`` was "0x56455100 + LINEAR_TAPS" with no fields. Firmware that subtracts the base reads 18 taps on metal
       revision 1 and streams 21 coefficients over the slicer and step rows.
     - ``ID`` has fields in the interface guide: 31:8 identifier, 7:4 metal revision, 3:0 tap count.
     - Bench reads of ``ID`` on both levels (0x56455102 on the base, 0x56455112 on metal revision 1).
     - closed

A reading of the plan for the 150 MHz grade against the rest of the plan, release 1.2's files and runs, and the
sign-off tool's documentation found H1 to H5, and a reading of release 1.2 found K1. Each is fixed in the
specification or the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 20 8

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - H1
     - high
     - Against the +0.10 ns bar at 6.6667 ns, release 1.2's update loop starts at -0.30 ns (S10) and -0.53 ns (S11)
       with no donor stage, and a perfect re-cut of the forward stages still leaves about 0.65 ns to find. Port
       stages give little through skew.
     - A trial before any RTL change, with its stage table. S11 is restructured within its cycle (prefix adders,
       saturated outcomes in parallel), and the tightest stages are mapped for delay. No stage is added.
     - The trial's record (run r25), a record per attempt, and the stage table of the record run. On run r32's
       routed block S2 was the last stage short (-0.186 ns), capturing from the S1 port registers that port skew
       holds near the mean arrival; the S2 and S3 gates are clocked three and two buffers later (useful skew), and
       r32's sign-off read every stage at +0.139 ns or better, with port skew at 0.460 ns against 0.5 ns. The
       record run r35's stage table reads every stage at +0.160 ns or better (S2 the worst, S11 +0.271 ns), with
       port skew at 0.454 ns.
     - closed
   * - H2
     - medium
     - The outline is fixed and the CI check holds starting utilization at 54 +/- 1%, which leaves about 21,000 um2
       for faster mapping. Mapping the whole block for delay would grow the multipliers by more.
     - Delay mapping is limited to the input cones of the stages that need it, and each synthesis is checked
       against 55.0% before placement.
     - The CI floorplan check on every landing, and the synthesis area in each run record (53.8% in r25, 54.3% in
       r27, 54.7% in r28, each checked before placement).
     - closed
   * - H3
     - medium
     - At 150 MHz release 1.2's netlist draws about 72.7 mW, leaving 3.7 mW of the 76.4 mW. Thinning the coefficient
       copies doubles the encoder load on S5 and S11, the two worst stages.
     - A power budget by class in the specification, held by ``make power-breakdown``. Savings from the clock side
       and from clone sets outside S5 and S11 first.
     - The power estimate by class at the trial's placement (run r25), and ``make power-breakdown`` of the record
       run. On run r28's routed block the workload drew 74.54 mW in all, inside 76.4 mW, but the clock tree's buffers
       and inverters drew 14.753 mW against their row of 13.600 mW, and ``make power-breakdown`` failed. Merging the
       gated trees' sibling leaves and leaving out the dummy loads (2215f5c) took the tree's estimate after the tree
       from 10.43 to 8.37 mW, and on run r32's routed block the tree drew 12.294 mW and the block 72.436 mW, and
       ``make power-breakdown`` passed. In the record run r35 every class is within its row: the tree 12.318 mW of
       13.6, flip-flops 43.271 of 44.0, other logic 16.261 of 17.0, and the block 72.610 mW (sign-off 72.640 mW) of
       76.4.
     - closed
   * - H4
     - medium
     - The record and release runs cannot run together, and at release 1.2's speed the two take about 5 h 38 min,
       beyond one session.
     - The first full pass measures a build at 6.6667 ns, and the record run and the release run each run in a
       session of their own.
     - The build time in each run's record. The record run r35 took 2 h 34 min from an empty ``build/``, its first
       1 h 50 min beside another run, and the release run r36 took 2 h 04 min from an empty ``build/``, alone on the
       machine, each in a session of its own: 4 h 38 min together.
     - closed
   * - H5
     - medium
     - With the configuration of metal revision 1 off the main line, the ``rebuilt`` entries and the views' source
       go with it, and a release passes with release 1.2's views still committed.
     - The ``rebuilt`` entries return to ``signoff/veq.toml``, and ``make views`` builds from the final database of
       the eco variant.
     - ``rebuilt`` in the record and release runs, and ``make lef-compare`` (an own check of ``make signoff``),
       which holds the abstract's outline, pins and port layers to release 1.2's and was seen failing on a copy
       with one pin moved by 0.1 um. In the record run r35 ``rebuilt`` failed on release 1.2's models, as it
       should, and passed 3 of 3 on the same build once the grade's models were committed (sign-off with the
       release bars at c5a3065); ``make lef-compare`` passed. In the release run r36 ``rebuilt`` passed 3 of 3 on
       views built from an empty ``build/`` (the LEF equal, both timing models 0 entries apart), and ``make
       lef-compare`` found 0 differences.
     - closed
   * - K1
     - medium
     - Release 1.2's worst path (``g_tap[4]`` ``error_for_i_s10[0]`` to ``coefficient_i[38]``) is about 40 cells
       deep, 12 of them a rippled carry that area mapping made of the accumulator's add.
     - The accumulator's low 13 bits are added in Kogge-Stone prefix adders in the RTL, and S11's input cone is
       mapped for delay. ``make module-equivalence`` proves the new tap equal to release 1.2's.
     - The trial's stage table and worst S11 path (run r25: 31 cells, -0.262 ns before repair), and the stage
       table of the record run (run r35: S11 +0.271 ns, ``g_tap[4].coefficient_i[21]``).
     - closed
