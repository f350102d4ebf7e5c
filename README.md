# Oloron-VEQ

Oloron-VEQ (`veq`) is the decision-directed Volterra equalizer of a 1024-QAM microwave backhaul modem, hardened as
one flat IHP SG13G2 block at 137.5 MHz. It takes one complex symbol per cycle from carrier recovery on the west edge,
multiplies two linear taps, two third-order and one fifth-order memory tap, slices the sum for QPSK through
1024-QAM (square and cross), adapts every coefficient by sign-error LMS, and passes equalized samples and hard
decisions to the LDPC demapper on the east edge. Kernels for 16 profiles sit in four 64x64 single-port SRAMs and are
swapped at frame boundaries.

**Release 1.1 is commit cd3e4d1, judged by the release run r22: SIGNOFF PASS veq: 31 passed (with `--release`; frozen, levels and faults not applicable; record passed against r21).** It draws 65.61 mW per instance on
the sustained workload, against 87.65 mW for release 1.0, with every target of release 1.0 held. The sign-off of
record is run r21, **SIGNOFF PASS veq: 30 passed**, with every own check passing. Both runs are fresh clones placed beside this
checkout, so that the locked limits apply, with an empty `build/`; the release note `doc/release.rst` says how each
was run, including the ECO that both reran after the ECO targets changed. The integration guide is
`doc/integration.rst`.

| Release | Commit | Sign-off of record | Release run | Power on the workload | Worst setup, functional, slow | Worst hold |
|---|---|---|---|---|---|---|
| 1.1 | cd3e4d1 | r21 | r22 | 65.61 mW | +0.146 ns | +0.055 ns |
| 1.0 | c382462 | r16 (commit d540dbe) | r17 | 87.65 mW | +0.150 ns | +0.033 ns |

Release 1.0 can be rebuilt from a fresh clone beside this checkout with `git checkout c382462` and
`make release SIGNOFF_JOBS=14`, whose `release` target of that commit builds the views before sign-off.

![Block by unit](doc/images/units.png)

The picture shows the routed block of run r21 coloured by unit: the four SRAMs along the south and north edges, the
centre gap between the north pair under the control pins, and the taps filling the middle band.

## Targets and results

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
assumed TopMetal2 grid; release 1.0 (runs r16 and r17) and release 1.1 (runs r21 and r22) at 65.61 mW.
`make ci` runs the function checks beside the flow through global placement.

Open, each a listed weakness rather than a failed check (see also `doc/release.rst`):
- Mutant survivors 1, 23, 26 (all) and 104 (control) are equivalent. `tests/test_mutant_equivalence.py` checks 1, 23
  and 26 exhaustively at the function level, and 104 partly, the rest of its argument being a reading of the RTL.
- The switch state and the waiting flag take the core reset synchronously, so a reset pulse in test mode with the
  clocks stopped does not clear them. The bench does not read STATUS after such a pulse alone.
- `base_kernel` in the case generator was written for three linear taps, so at two the fifth-order tap of the older
  cases gets a near-zero coefficient. The tap sweep and the fifth-order ring section of `bringup` cover every tap.
- Tap 1's term gate had no delay padding to remove, so its error signs still launch after its coefficients capture;
  its update path is the worst setup path of the block (+0.146 ns in run r21).
- The clone sets hold 504 registers more than `ceil(loads / 16)` copies would need, 360 of them in the coefficient
  sets that the RTL copies once per multiply, roughly 4 mW on the workload. Release 1.1 leaves the RTL as it is.
- The gated nets are built as H-trees below their gates without clustering, so they hold more levels and buffers
  than their 20 to 132 sinks need. The tree builder's 233 dummy loads (0.33 mW) are kept.
- `clock_tree_synthesis -delay_buffer_derate` is dropped without a message by the command's own Tcl (it tests
  `[info exists info exists keys(...)]`), and `set_cts_config -delay_buffer_derate` changed nothing in the trials of
  `runs/r18_clock_tree_trials.rst`.
- Sign-off's `rtl` check rests 23 of 16,012 compare points on 20,000 random cycles rather than a proof (run r21;
  17 in run r16).
- Not checked at block level: timing across the boundary and flat timing of the modem, capture in test mode and
  ATPG, the top level's own grid, dynamic drop and current density, metal density, antennas on nets that cross the
  block edge. The SRAMs are the kit's black boxes to DRC and LVS.

## Using the repository

You need the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts), OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout (with its Python
module in `$PYTHON_EXE`), the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make ci` | the test command: model unit tests, case regeneration check, bench, coverage and mutants, beside the flow through global placement with its checks and the early sign-off |
| `make signoff` | everything from a clean checkout to the ECO's GDS in `build/veq/`, then the views, the full `signoff run` on them and every own check |
| `make release` | as `make signoff`, with the release bars (`--release`), which allow nothing open and compare the figures with `runs/signoff.csv`; run r16 took 103 minutes from an empty `build/` to the ECO's GDS, 5 for the views and 36 for sign-off at 14 jobs, and run r21's `make signoff` took 39 minutes once the block was built |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make bench` | `signoff run signoff/veq.toml --only lock,design,bench,coverage,mutants` |
| `make place`, `make cts`, `make route`, `make finish`, `make eco` | the flow up to each stage; `finish` ends with the GDS of the routed block, `eco` with the GDS after the post-route ECO, whose rounds each read the previous round's extraction |
| `make check-floorplan` | floorplan, pin, macro and scan targets on the placed database |
| `make stage-check`, `make reset-check`, `make scan-check`, `make fanout-check`, `make outline-check`, `make power-sources-check`, `make power-breakdown` | the own checks on the final database, netlist or GDS; the stage table, the fanout list and the power breakdown read sign-off's parasitics, and the breakdown also its workload activity |
| `make views` | hand-off views of the final block (GDS, LEF, Liberty per corner, netlists, SPEF, SDC, pin orders) and their consistency check |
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
| `views/` | committed hand-off views: abstract, slow and fast timing models (generated by `make views`) |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |
