# Oloron-VEQ

Oloron-VEQ (`veq`) is the decision-directed Volterra equalizer of a 1024-QAM microwave backhaul modem, hardened as
one flat IHP SG13G2 block, signed off at 137.5 MHz up to release 1.2 and at 150 MHz in release 1.3. It
takes one complex symbol per cycle from carrier recovery on the west edge,
multiplies two linear taps, two third-order and one fifth-order memory tap, slices the sum for QPSK through
1024-QAM (square and cross), adapts every coefficient by sign-error LMS, and passes equalized samples and hard
decisions to the LDPC demapper on the east edge. Kernels for 16 profiles sit in four 64x64 single-port SRAMs and are
swapped at frame boundaries.

**Release 1.3, the 150 MHz grade, is commit d7d0a98 and is signed off.** It is a new base-layer build at a core
period of 6.6667 ns with metal revision 1 folded into the RTL, bit and cycle exact, in release 1.2's outline and pins.
Its release run r36, one `make release SIGNOFF_JOBS=8` in a fresh clone of d7d0a98 beside the lock with an empty
`build/`, read **SIGNOFF PASS veq: 31 passed** (`rebuilt` 3 of 3, `record` 19 of 19), with every own check passing,
in 2 h 04 min (`runs/r36_release_1_3.rst`). Every figure of it, and its final database byte for byte, equal those of
the record run r35 (one `make signoff SIGNOFF_ARGS=--record` at be5c69d from an empty `build/`, 2 h 34 min;
`runs/r35_record_1_3.rst`), whose views and record are committed in c5a3065. Setup +0.160 ns at the slow corner, hold
+0.050 ns, 72.64 mW against 76.4 mW, port skew 0.454 ns against 0.5 ns. RTL freeze of the grade: `rtl/` is that of
f986c38. The runs of the grade are r25 to r36 (`runs/index.rst`). Release 1.3 is rebuilt and judged from a fresh clone
beside this checkout, with an empty `build/`, by `git checkout d7d0a98` and `make release SIGNOFF_JOBS=8`.

**Main at cc8db44 is signed off; it has no release run yet.** Release 1.3 has a fault: a `STATUS` read that met the assertion of the
core reset could return the sticky bits (`bank_error`, `short_notice`, `output_clipped`) already reset and every other
field not, a word that never existed. The RTL of 3521a6b puts those bits on the bank reset with the rest of `STATUS`
and `CTRL`, and the locked testbench's `regreset` run, which failed on release 1.3's RTL, passes. The skew buffers at
the basis generator's S2 and S3 gates went from three and two to six and four (41bdc44). Synthesis left two datapath
register bits at 17 loads against the fanout limit of 16 in run r41, so the flow now clones every register bit of the
rule that is over the limit after global placement (8653a7a), and allows a fifth ECO round (8968c99). Run r42, one
`make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8` at 8684a54 from an empty `build/`, built the block with the two
clones and passed every own check, `fanout-check` included, but read setup +0.098 ns against the 0.1 ns goal after
its four ECO rounds. Run r43 took r42's build, ran the ECO again at 8968c99 (`make eco views`, five rounds, +0.116 ns
on the ECO's own extraction), committed its views (cc8db44) and then ran `make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=8` at cc8db44 on that build: **SIGNOFF PASS veq: 30 passed**, with every own check passing, setup +0.116 ns, hold +0.060 ns, 72.58 mW
(`runs/r42_r43_fanout_clones.rst`). No release run from an empty `build/` has been made of main, so release 1.3 at d7d0a98 stays the last
released hand-off, with the fault above.

**Release 1.2 is commit fe3ac01.** It gives release 1.1's block 100 spare groups in its base layers and makes a
first functional change on them in metal alone, metal revision 1 (`ID` reads 0x56455112 and `STATUS` bit 13 flags a
clipped output), which is the hand-off. Its release run r24, one `make release SIGNOFF_JOBS=14` in a fresh clone of
fe3ac01 beside the lock with an empty `build/`, read **SIGNOFF PASS veq: 30 passed** for the base (66.59 mW) and
**SIGNOFF PASS veq_mr1: 32 passed** for metal revision 1 (66.64 mW, with `frozen` passing on ports, base layers,
clock tree, pins, pin order and outline, and `rebuilt` and `record` passing), each with every own check passing, in
3 h 34 min. Its figures equal those of the record run r23. The release note is `doc/release.rst`, and the integration
guide is `doc/integration.rst`.

| Release | Commit | Sign-off of record | Release run | Power on the workload | Worst setup, functional, slow | Worst hold |
|---|---|---|---|---|---|---|
| main, `STATUS` reset mended, fanout clones (signed off) | cc8db44 | r43 (record run; views committed before it) | none | 72.58 mW | +0.116 ns | +0.060 ns |
| 1.3 (150 MHz grade) | d7d0a98 | r35 (record in c5a3065) | r36 | 72.64 mW | +0.160 ns | +0.050 ns |
| 1.2 base (spare cells) | fe3ac01 | r23 | r24 | 66.59 mW | +0.179 ns | +0.054 ns |
| 1.2 metal revision 1 (hand-off) | fe3ac01 | r23 | r24 | 66.64 mW | +0.177 ns | +0.055 ns |
| 1.1 | cd3e4d1 | r21 | r22 | 65.61 mW | +0.146 ns | +0.055 ns |
| 1.0 | c382462 | r16 (commit d540dbe) | r17 | 87.65 mW | +0.150 ns | +0.033 ns |

Release 1.2 is rebuilt and judged from a fresh clone beside this checkout, with an empty `build/`, by
`git checkout fe3ac01` and `make release SIGNOFF_JOBS=14`. Release 1.1 is rebuilt the same way with
`git checkout cd3e4d1`, and release 1.0 with `git checkout c382462`. All three commits' `release` targets build the
views before sign-off. Beside the lock of release 1.3, which holds metal revision 1's testbench and cases, the `lock`
item of those three commits differs in `tb/veq_tb.sv` and in `tests/cases/bringup.stim` and `bypass.stim`; every other
item is judged as it was.

![Block by unit](doc/images/units.png)

The picture shows the block of run r43 (main's record run) after the ECO, coloured by unit: the four SRAMs
along the south and north edges, the centre gap between the north pair under the control pins, the input and basis
generator at the west, the sum tree and slicer in the north-east, and the taps filling the middle band.

![Spare groups](doc/images/spares.png)

The second picture shows the same block with its 100 spare groups (black). Metal revision 1 is folded into the
grade's RTL, so no spare is used; release 1.2's picture of the change on its spares is at fe3ac01.

## Targets and results

### Main, run r43

Every figure is from run r43 (commit cc8db44: run r42's build from an empty `build/` at 8684a54, the ECO again at
8968c99, then one `make signoff SIGNOFF_ARGS=--record` on that build; `runs/r42_r43_fanout_clones.rst`). Targets not
listed were met as in release 1.3.

| Target | Specification | Measured in r43 |
|---|---|---|
| Setup, functional, slow | at least +0.10 ns | +0.116 ns |
| Setup, every mode and corner | no negative slack | func typ +1.680, fast +2.384; shift slow +1.220, typ +3.420, fast +4.612 ns |
| Hold, every mode and corner | at least +0.03 ns | func slow +0.216, typ +0.120, fast +0.060; shift slow +0.216, typ +0.120, fast +0.060 ns |
| Power on the workload | at most 76.4 mW | 72.58 mW; clock tree 12.545 of 13.6, clock gates 0.421 of 0.5, flip-flops 43.345 of 44.0, hold cells 0.265 of 0.5, other logic 15.965 of 17.0, SRAMs 0.009 of 0.1 (`runs/r43_power_breakdown.txt`) |
| Stage slack spread | within 1.8 ns | 0.936 ns (S10 forward +1.052, S3 +0.116; `runs/r43_stage_slack.txt`) |
| Register fanout | at most 16 | no datapath register bit over 16 loads (`runs/r43_register_fanout.txt`) |
| Clock | port skew at most 0.5 ns, clock-pin slew at most 150 ps | `clk` skew 0.867 ns, port skew 0.216 ns (slow); slew 135.5 ps |
| Logic cells, flip-flops, cell area | 66,000 ceiling | 41,277 logic cells and 4,726 flip-flops from synthesis, 2 clones after placement; 817,932 um2 (55,690 placed cells) |
| Static drop | at most 3% | 0.148% |
| Sign-off | SIGNOFF PASS | r43 with `--record`: `SIGNOFF PASS veq: 30 passed; not applicable: frozen, levels, faults, record` (`runs/r43_signoff.txt`) |

### Release 1.3, runs r35 and r36

Every figure is from run r35, the record run of release 1.3 (commit be5c69d, one `make signoff SIGNOFF_ARGS=--record`
from an empty `build/`; `runs/r35_record_1_3.rst`), and was read the same in its release run r36 (commit d7d0a98, one
`make release` from an empty `build/`; `runs/r36_release_1_3.rst`). Targets not listed are as release 1.2's below,
and were met in both runs: throughput, latency, update delay, bench, coverage, mutants, outline, die area,
electrical, DRC, LVS, scan and reset.

| Target | Specification | Measured in r35 and r36 |
|---|---|---|
| Period | 6.6667 ns (150 MHz) | 6.6667 ns |
| Setup, functional, slow | at least +0.10 ns | +0.160 ns (S2, `u_basis.m2_code_s2[18]`) |
| Setup, every mode and corner | no negative slack | func typ +1.607, fast +2.308; shift slow +0.602, typ +3.064, fast +4.442 ns |
| Hold, every mode and corner | at least +0.03 ns | func slow +0.147, typ +0.090, fast +0.050; shift slow +0.169, typ +0.090, fast +0.050 ns |
| Power on the workload | at most 76.4 mW | 72.64 mW; by class against the 150 MHz budget: clock tree 12.32 of 13.6, clock gates 0.43 of 0.5, flip-flops 43.27 of 44.0, hold cells 0.32 of 0.5, other logic 16.26 of 17.0, SRAMs 0.009 of 0.1 (`runs/r35_power_breakdown.txt`) |
| Stage slack spread | within 1.8 ns | 0.873 ns (S10 forward +1.033, S2 +0.160; `runs/r35_stage_slack.txt`) |
| Register fanout | at most 16 | 0 over (`runs/r35_register_fanout.txt`) |
| Starting utilization | 54 +/- 1% | 54.8% |
| Logic cells, flip-flops, cell area | 66,000 ceiling | 41,197, 4,726, 825,543 um2 (56,154 placed cells) |
| Static drop | at most 3% | 0.130% `VDD`, 0.106% `VSS` |
| Clock | port skew at most 0.5 ns, clock-pin slew at most 150 ps | `clk` mean 2.017 ns, skew 0.889 ns, port skew 0.454 ns (slow); 0.801, 0.335 and 0.175 ns (fast); slew 135.8 ps (typical); 1,225 tree buffers (937 `buf_2`, 44 `buf_4`, 244 `buf_8`), 1,358 hold cells |
| Outline, pins, pin layers | release 1.2's | equal (`runs/r35_lef_compare.txt`) |
| Sign-off | SIGNOFF PASS | release run r36 with `--release`: `SIGNOFF PASS veq: 31 passed` (`runs/r36_signoff.txt`); record run r35 with `--record`: `SIGNOFF FAIL veq (not signed off): 29 passed; failed: rebuilt` on release 1.2's committed models, then at c5a3065 on the same build with `--release`: `SIGNOFF PASS veq: 31 passed` (`runs/r35_release_bars.txt`) |

### Release 1.2, runs r23 and r24

Run r23 is the record run of release 1.2 (flow of commit 4d59bb4; base judged at 654aefe; metal revision 1 built and
judged at 727ba0f, views and sign-off at 2009c33), and run r24 its release run (one `make release` at fe3ac01). Every
figure below was read in both runs and is the same in each (`runs/r24_release_1_2.rst`). Release 1.2 keeps every
target and bar of release 1.1. The table gives the figures that the spares or the change move; the rest are as
release 1.1's below, and `runs/r23_release_1_2.rst` has the full list.

| Target | Specification | Base (r23, r24) | Metal revision 1 (r23, r24) |
|---|---|---|---|
| Setup, functional, slow | at least +0.10 ns | +0.179 ns | +0.177 ns |
| Setup, every mode and corner | no negative slack | func typ +1.853, fast +2.699; shift slow +1.075, typ +3.591, fast +4.985 ns | func typ +1.852, fast +2.699; shift slow +0.709, typ +3.390, fast +4.870 ns |
| Hold, every mode and corner | at least +0.03 ns | func slow +0.186, typ +0.116, fast +0.054; shift the same ns | func slow +0.189, typ +0.118, fast +0.055; shift the same ns |
| Power on the workload | at most 70.0 mW | 66.59 mW | 66.64 mW |
| Clock skew (sign-off) | reported | 0.434 ns | 0.434 ns |
| Stage slack spread | within 1.8 ns | 0.931 ns | 0.951 ns |
| Register fanout, electrical, DRC, LVS | at most 16; 0; 0; clean | 0 over; 0; 0; clean | 0 over; 0; 0; clean |
| Static drop | at most 3% | 0.123% | 0.123% |
| Spare groups | a group within about 120 um of every logic cell | 100 groups, 2,700 cells, 29,212 um2; farthest logic cell about 150 um (SRAM pin registers) | 66 spares used in 17 groups |
| Metal-only change | no base-layer cell added, removed or moved | | `frozen` passed: ports, base layers, clock tree, pins, pin order, outline; 0 cells added, 0 moved, 0 resized, 2 counted removed (the two tie cells left with no net, still in the layout), 247 nets rerouted; masks changed Metal1 (Via1 landing pads) to Metal5 and Via1 to Via4 |
| Sign-off | SIGNOFF PASS | r23 with `--record`: `SIGNOFF PASS veq: 29 passed`; r24 with `--release`: `SIGNOFF PASS veq: 30 passed` | r23: `SIGNOFF PASS veq_mr1: 31 passed`; r24: `SIGNOFF PASS veq_mr1: 32 passed` |

### Release 1.1, run r21

Every figure is from run r21, the sign-off of record of release 1.1 (its sign-off ran at commit dea9a2c, with the
flow of f05f4cc and the ECO settings of 2dc915f). The block is one level with no partition, so the sign-off's flat
timing is the block's flat timing. Release 1.0's figures are in `doc/release.rst`.

| Target | Specification | Measured in r21 | Source |
|---|---|---|---|
| Throughput | 1 symbol per cycle | 1.0 | bench workload, `FIGURE symbols_per_cycle` |
| Forward latency | at most 13 cycles, constant | 10 for every symbol | bench, checked on every symbol |
| Update delay | at most 14 cycles | 11 | specification and model, bench runs against the model |
| Bench against the model | every run passes | 16 of 16 items | sign-off bench |
| Coverage | 90% of lines and branches | 100% of 961 lines, 100% of 276 branches | sign-off coverage |
| Mutants | 85% of all, 70% of control | 90% (27 of 30), 95% (19 of 20) | sign-off mutants |
| Logic cells | about 38,500 at `LINEAR_TAPS` = 2 (first estimate 33,000), 66,000 ceiling | 38,173 (4,721 flip-flops) | sign-off size |
| Die area | at most 1,707,600 um2 | 1,707,552 um2 (1848.00 x 924.00 um, fixed outline) | sign-off goals |
| Starting utilization | 54% | 53.7% | floorplan step, `scripts/check_floorplan.tcl` (CI) |
| TopMetal2 in the block | none | none | `scripts/check_outline.py` |
| Setup, every mode and corner | no negative slack; release 1.1: at least +0.10 ns at the slow corner in functional mode | func: slow +0.146 ns, typ +1.959, fast +2.741; shift: slow +1.252, typ +3.690, fast +5.039 | sign-off slack |
| Hold, every mode and corner | no negative slack; release 1.1: at least +0.03 ns | func: slow +0.196 ns, typ +0.114, fast +0.055; shift: slow +0.218, typ +0.124, fast +0.061 | sign-off slack |
| Electrical (slew, capacitance, fanout, port buffers) | Liberty and SDC limits | 0 pins over in every mode and corner (worst SRAM input slew 0.584 ns against 0.595, worst output load 269.1 fF against 300) | sign-off electrical |
| DRC, LVS | no violation | DRC 0 (862 KLayout rules), LVS clean (117,520 instances, 54,438 nets) | sign-off drc, lvs |
| Static IR drop | at most 3% | 0.103% VDD, 0.108% VSS, fed at the 216 crossings of an assumed TopMetal2 grid | sign-off ir, `doc/integration.rst` |
| Power on the workload | release 1.1: at most 70.0 mW (goal of `signoff/veq.toml`) | 65.61 mW at 137.5 MHz: clock tree 12.80, clock gates 0.38, flip-flops 38.80, hold cells 0.16, other logic 13.47, SRAMs 0.008 | sign-off power and goals, `make power-breakdown`, `runs/r21_power_breakdown.txt` |
| Register fanout, forward path and update loop | at most 16 | at most 16 (0 over); 448 clone sets, 1,311 registers | `scripts/register_fanout.tcl`, `runs/r21_register_fanout.txt` |
| Stage slack spread, sign-off parasitics | within 1.8 ns | 1.040 ns (forward S10 +1.187, update S11 +0.146) | `scripts/stage_slack.tcl`, `runs/r21_stage_slack.txt` |
| Scan chains | 8, chain 0 on `cfg_clk`, each shifts its length | 8 chains pass, 0 mismatches | `scripts/scan_check.py` |
| Control outputs after reset | none unknown | 6 of 6 known | `scripts/reset_check.sh` |
| Clock | insertion and skew reported for the top level | `clk` mean 1.814 ns, skew 0.446 ns (slow); 0.718 and 0.174 ns (fast); slew 123.0 ps at typical; 1,361 tree buffers (946 `sg13g2_buf_2`, 40 `sg13g2_buf_4`, 375 `sg13g2_buf_8`); 1,103 hold cells | sign-off clocks, `doc/integration.rst`, `runs/r21_power_breakdown.txt` |
| Hand-off views equal a fresh build | committed views | LEF and both Liberty models equal | sign-off rebuilt |

## Closed and open

Closed: the specification, interface and review table (doc/), with review cases R17 to R19 closed; the bit-exact
reference model and its cases; the RTL with the output registers on the decision logic, the slicer split into
comparisons (S9) and selections (S10), and the waiting flag that names the forced reload; the self-checking testbench
with the `waitflag` case; the constraints for both modes; the flow from synthesis to GDS with a fixed outline, scan
chains, port buffers, SRAM pin registers, a clock tree of `sg13g2_buf_8` branches with each register leaf sized to
its load, each tap's term gate clocked above the tree's delay padding, and a post-route ECO in rounds, each timed on
a fresh extraction; the project's own checks, each seen failing once on a broken input, including the power
breakdown by class and unit; the stage table, the clone list and the power breakdown on sign-off's parasitics
(`runs/r21_stage_slack.txt`, `runs/r21_register_fanout.txt`, `runs/r21_power_breakdown.txt`, and release 1.0's
`runs/r16_power_breakdown.txt`); the hand-off views, of which the abstract and the slow and fast timing models are
committed in `views/` and compared with a fresh build by sign-off; the integration guide with the feed points of an
assumed TopMetal2 grid; release 1.0 (runs r16 and r17) and release 1.1 (runs r21 and r22) at 65.61 mW. For
release 1.2: the spare-cell plan in the specification, the interface's `ID` fields and `STATUS.output_clipped`, review
findings G1 to G5 in `doc/design_review.rst`; 100 spare groups placed after global placement and held by the
floorplan check (seen failing on nine broken databases); on the release 1.2 commit, the patches of metal revision 1 under `eco/mr1/` with the
patched bench (the `clipflag` test), coverage and mutants; the metal-only ECO stage `make mr1`; both levels judged by
`make signoff`; the record run r23 (`SIGNOFF PASS veq: 29 passed`, `SIGNOFF PASS veq_mr1: 31 passed`, both with
`--record`); and the release run r24, one `make release` at fe3ac01 from an empty `build/` (`SIGNOFF PASS veq: 30
passed`, `SIGNOFF PASS veq_mr1: 32 passed`, both with `--release`), each level with every own check passing.
`make ci` runs the function checks and the flow through global placement.

For release 1.3 (the 150 MHz grade), closed: metal revision 1 folded into the RTL, model, testbench, cases and
design description, which equal the locked bench and cases, with `eco/mr1/`, its flow stage and its sign-off
configuration left on the release 1.2 commit; the 6.6667 ns core period in the constraints and the grade's goals in
`signoff/veq.toml`; the 150 MHz power budget by class in the specification, held by `make power-breakdown`; the stage
table and power estimate of a placed database (`make placed-stages`, `make placed-power`); the trial at 6.6667 ns
before any RTL change (run r25); the update loop restructured with prefix adders and parallel saturation, and the
slicer's error sign taken in parallel, each proven equal to release 1.2's module (`make module-equivalence`); delay
mapping of the tightest stages' input cones; the review rows H1 to H5 and K1; ECO rounds that remove buffer chains
inside their margin, upsize slow clock leaves and the buffers ahead of slow SRAM inputs; `make lef-compare`, which
holds the grade's abstract to release 1.2's outline, pins and port layers (passed on the views of runs r29, r32 and
r35); three of the register tree's root delay buffers kept, for port skew (0.460 ns in run r32); merged sibling
leaves below the clock gates and no dummy loads (the tree's estimate after the tree 8.37 mW against 10.43 mW, and
12.29 mW routed in run r32 against 14.72 mW in run r29); the basis generator's S2 and S3 gates clocked three and two
buffers later (useful skew; S2 from -0.186 ns to +0.139 ns in run r32); ECO steps that put delay cells ahead of the
hold endpoints that the hold repair leaves, hold SRAM inputs within 90% of their slew limit and route again the nets
that the extraction reads open; RTL freeze; the record run r35 from an empty `build/` in 2 h 34 min (build time,
review H4), with the grade's slow and fast timing models committed and held by `rebuilt` (review H5), its record in
`runs/signoff.csv`, its unit and spares pictures, stage table, fanout list, power breakdown, LEF comparison and
clock reports, and the integration guide's figures of the grade; and the release run r36, one `make release` at
d7d0a98 from an empty `build/` in 2 h 04 min (`SIGNOFF PASS veq: 31 passed`, every own check passing, every figure
and the final database equal to r35's).

After release 1.3, closed: the `STATUS` read across a core reset (3521a6b), with the locked testbench's sweep; eight
corrections of the interface, specification and integration guide (c230486); the skew buffers at six and four
(41bdc44); the record run r41 with its views, record, unit and spares pictures, stage table, fanout list and power
breakdown; the clones of every datapath register bit over the fanout limit after global placement, with the rule's
register list and load count shared by the flow and `fanout-check` (8653a7a; r41's report unchanged by the move);
a fifth ECO round (8968c99); run r42 (`runs/r42_signoff.txt`, `runs/r42_register_fanout.txt`) and the record run
r43 with its views, record, unit and spares pictures, stage table, fanout list, power breakdown and LEF comparison.

Open: a release run of main, one `make release` from an empty `build/`, which also judges the figures against
r43's record; until then release 1.3 (d7d0a98), with the `STATUS` fault, is the last released hand-off. Every script
of the flow, the ECO included, builds r43 (from r42's build); none is left that only release 1.3's layout needs, and
release 1.3's tree of three and two skew buffers is rebuilt at d7d0a98.

Open, each a listed weakness rather than a failed check (see also `doc/release.rst`):
- Release 1.2: the SRAM pin registers in the south rows of the middle band are about 150 um from a spare group,
  beyond the plan's 120 um (the floorplan check allows 160 um).
- Release 1.2: antenna repair of a metal change uses spare diodes only, because layer jumps
  (`repair_antennas -jumper_only`) left 12,086 routing violations on a trial block.
- Release 1.2: the netlist resynthesized from the patched RTL has 38,487 logic cells against the base's 38,173;
  it serves only `equiv` and `rtl`. `frozen` counts 2 cells removed, taken to be the two tie cells left with no net,
  while its base-layer item passes. The change logic `eco/mr1/delta.sv` is proved only as part of the whole by
  `equiv` and `rtl`.
- Mutant survivors 23 and 26 (all) are equivalent, and `tests/test_mutant_equivalence.py` checks both exhaustively
  at the function level. Release 1.2's draw also left 1 (all) and 104 (control), whose tests stay; the new update
  loop removed the code of 1, and the draw of the folded RTL no longer picks 104.
- Release 1.3: the testbench runs `clk` at 6.65 ns, not 6.6667 ns, because at a 3 to 1 ratio with `cfg_clk` its
  request planner finds no launch edge 1 ns clear of `clk` (see the specification, Clocks and modes). The workload's
  power then reads about 0.25% high.
- Release 1.3: port skew stands at 0.454 ns against 0.5 ns, so the S1 port registers cannot take an earlier clock,
  and S2, which captures from them, is the worst stage (+0.160 ns). With six and four skew buffers, port skew is
  0.216 ns in r43 and S3 the worst stage (+0.116 ns).
- r43's setup of +0.116 ns is under the ECO's own target of 0.12 ns after its fifth and last round; its second round
  read -0.132 ns, worse than its first (+0.050 ns), in r42 and r43 alike, and the cause was not looked into.
- `flow/fanout_clone.tcl` numbers its messages FLW 910 to 915, and `flow/macro_place.tcl` also uses FLW 912 and 915,
  so a log line's number alone does not name its script.
- The fanout clones are cut by place alone, not by the timing of their loads, and the clone list's before figures are
  still those of the clone-free placement that the RTL copies were judged on.
- Release 1.3: with the release bars, sign-off ran 590 rules of the DRC deck in run r36, with its note that the kit's
  extra rules are not run for a release of over 10,000 cells; all 862 ran, with no marker, in the record run r35 on
  the same layout.
- Release 1.3: `duplicates` lists two pairs of repeated code in the flow, left unrefactored so that the release run
  built with the record run's scripts: the upward tree walks of `veq_ungated_from_root` and
  `veq_below_clock_gate` in `flow/post_cts.tcl` (11 lines), and a driver lookup in `flow/eco.tcl` (8 lines).
- The switch state, the waiting flag and the sticky `STATUS` bits take the core reset synchronously, so a reset
  pulse in test mode with the clocks stopped does not clear them. The bench does not read STATUS after such a pulse alone.
- `base_kernel` in the case generator was written for three linear taps, so at two the fifth-order tap of the older
  cases gets a near-zero coefficient. The tap sweep and the fifth-order ring section of `bringup` cover every tap.
- Tap 1's term gate had no delay padding to remove, so its error signs still launch after its coefficients capture;
  its update path was the worst setup path of release 1.1 (+0.146 ns in run r21).
- The clone sets hold 504 registers more than `ceil(loads / 16)` copies would need, 360 of them in the coefficient
  sets that the RTL copies once per multiply, roughly 4 mW on the workload. Release 1.1 leaves the RTL as it is.
- The gated nets are built as H-trees below their gates without clustering; from release 1.3 on, sibling leaves
  with 8 sinks or fewer together are merged after the tree, but the levels above them stay as the tree builder
  made them.
- `clock_tree_synthesis -delay_buffer_derate` is dropped without a message by the command's own Tcl (it tests
  `[info exists info exists keys(...)]`), and `set_cts_config -delay_buffer_derate` changed nothing in the trials of
  `runs/r18_clock_tree_trials.rst`.
- Sign-off's `rtl` check rests some compare points on 20,000 random cycles rather than a proof: 15 of 16,012 on
  the base and 12 of 16,015 on metal revision 1 in runs r23 and r24 (23 in run r21, 17 in run r16), and 28 of
  16,003 in runs r35 and r36.
- Not checked at block level: timing across the boundary and flat timing of the modem, capture in test mode and
  ATPG, the top level's own grid, dynamic drop and current density, metal density, antennas on nets that cross the
  block edge. The SRAMs are the kit's black boxes to DRC and LVS.

## Using the repository

You need the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts), OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout (with its Python
module in `$PYTHON_EXE`), the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make ci` | the test command: model unit tests, case regeneration check, bench, coverage and mutants, the module equivalence proofs, beside the flow through global placement with its checks and the early sign-off |
| `make signoff` | everything from a clean checkout to the GDS after the ECO in `build/veq/`, then the views, `signoff run signoff/veq.toml` and every own check |
| `make release` | as `make signoff`, with the release bars (`--release`), which allow nothing open and compare the figures with `runs/signoff.csv`; run r36 (release 1.3) took 2 h 04 min from an empty `build/`, and run r24 (release 1.2, with metal revision 1) 3 h 34 min |
| `make module-equivalence` | proves the restructured tap and slicer equal to release 1.2's, register by register |
| `make placed-stages`, `make placed-power` | the stage table at the slow corner and the power by class of a placed database (`PLACED_ODB`, default `3_place.odb`) |
| `make spares-picture` | the spare groups over the final block |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make bench` | `signoff run signoff/veq.toml --only lock,design,bench,coverage,mutants` |
| `make place`, `make cts`, `make route`, `make finish`, `make eco` | the flow up to each stage; `finish` ends with the GDS of the routed block, `eco` with the GDS after the post-route ECO, whose rounds each read the previous round's extraction |
| `make check-floorplan` | floorplan, pin, macro and scan targets on the placed database |
| `make stage-check`, `make reset-check`, `make scan-check`, `make fanout-check`, `make outline-check`, `make lef-compare`, `make power-sources-check`, `make power-breakdown` | the own checks on the final database, netlist, views or GDS; the stage table, the fanout list and the power breakdown read sign-off's parasitics, and the breakdown also its workload activity and the power budget; `lef-compare` holds the built abstract to release 1.2's (`git show fe3ac01:views/veq.lef`) |
| `make views` | hand-off views of the block after the ECO (GDS, LEF, Liberty per corner, netlists, SPEF, SDC, pin orders) and their consistency check |
| `make integration-figures`, `make units-picture` | the measured figures and the unit picture of the integration guide |

A run in another work folder is built with `make eco WORK_HOME=build/NAME` and judged with
`signoff run signoff/veq.toml -D work=build/NAME -D routed=eco` (`routed=base` judges the block before the ECO).

`build/` may be a link to a cache folder. Every stage keeps its database, and make restarts from the stage whose
inputs changed in content.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration guide |
| `model/` | reference model and case generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `tests/` | model unit tests and generated cases |
| `constraints/` | SDC for `func` and `shift` |
| `flow/`, `scripts/` | flow settings and scripts, own checks |
| `pins/` | west and east pin orders (hand-off) |
| `views/` | abstract, slow and fast timing models of run r43's block (generated by `make views`); release 1.3's released views are at d7d0a98 |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |
