# Oloron-VEQ

Oloron-VEQ (`veq`) is the decision-directed Volterra equalizer of a 1024-QAM microwave backhaul modem, hardened as
one flat IHP SG13G2 block at 137.5 MHz. It takes one complex symbol per cycle from carrier recovery on the west edge,
multiplies two linear taps, two third-order and one fifth-order memory tap, slices the sum for QPSK through
1024-QAM (square and cross), adapts every coefficient by sign-error LMS, and passes equalized samples and hard
decisions to the LDPC demapper on the east edge. Kernels for 16 profiles sit in four 64x64 single-port SRAMs and are
swapped at frame boundaries.

**Release 1.0 is commit c382462, judged by the release run r17: SIGNOFF PASS veq: 31 passed (with `--release`; frozen, levels and faults not applicable; record passed against r16).** The sign-off of record is run r16,
**SIGNOFF PASS veq: 30 passed** (frozen, levels, faults and record not applicable), with every own check passing:
a fresh clone of commit d540dbe placed beside this checkout, so that the locked limits apply, with an empty `build/`,
in which the flow ran from synthesis to the ECO's GDS and the views, and then `make signoff SIGNOFF_JOBS=14
SIGNOFF_ARGS=--record`. c382462 adds only r16's record (`runs/signoff.csv`, the stage table and the clone list) and
a Makefile change to the `release` target, which builds no stage. Run r17 is `make release SIGNOFF_JOBS=14` in a
fresh clone of c382462 beside this checkout, but its `build/` is a copy of r16's rather than empty: make rebuilt the
views and reran no flow stage, since every stage's inputs are the same files, and then ran `signoff run
signoff/veq.toml --release` and every own check. A release rebuilt from an empty `build/` was not run. The release
note is `doc/release.rst`; the integration guide is `doc/integration.rst`.

![Routed block](doc/images/routed.png)

The picture shows the routed block of run r16: the four SRAMs along the south and north edges, the centre gap between
the north pair under the control pins, and the logic in the middle band. doc/images/units.png colours the same block
by unit.

## Targets and results

Every figure is from run r16 at commit d540dbe, the sign-off of record. The block is one level with no partition, so the sign-off's flat
timing is the block's flat timing. Commits after d540dbe change only the records, the documents and the `release` target.

| Target | Specification | Measured in r16 | Source |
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
| Setup, every mode and corner | no negative slack | func: slow +0.150 ns, typ +1.864, fast +2.695; shift: slow +1.097, typ +3.605, fast +4.992 | sign-off slack |
| Hold, every mode and corner | no negative slack | func: slow +0.153 ns, typ +0.091, fast +0.033; shift: slow +0.159, typ +0.091, fast +0.033 | sign-off slack |
| Electrical (slew, capacitance, fanout, port buffers) | Liberty and SDC limits | 0 pins over in every mode and corner (worst SRAM input slew 0.586 ns against 0.595, worst output load 289.6 fF against 300) | sign-off electrical |
| DRC, LVS | no violation | DRC 0 (862 KLayout rules), LVS clean (113,077 instances, 54,585 nets) | sign-off drc, lvs |
| Static IR drop | at most 3% | 0.146% VDD, 0.157% VSS, fed at the 216 crossings of an assumed TopMetal2 grid | sign-off ir, `doc/integration.rst` |
| Power on the workload | reported | 87.65 mW at 137.5 MHz | sign-off power |
| Register fanout, forward path and update loop | at most 16 | at most 16 (0 over); 448 clone sets, 1,311 registers | `scripts/register_fanout.tcl`, `runs/r16_register_fanout.txt` |
| Stage slack spread, sign-off parasitics | within 1.8 ns | 1.063 ns (forward S10 +1.212, update S11 +0.150) | `scripts/stage_slack.tcl`, `runs/r16_stage_slack.txt` |
| Scan chains | 8, chain 0 on `cfg_clk`, each shifts its length | 8 chains pass, 0 mismatches | `scripts/scan_check.py` |
| Control outputs after reset | none unknown | 6 of 6 known | `scripts/reset_check.sh` |
| Clock | insertion and skew reported for the top level | `clk` mean 1.985 ns, skew 0.350 ns (slow); 0.856 and 0.166 ns (fast); slew 95.0 ps at typical | sign-off clocks, `doc/integration.rst` |
| Hand-off views equal a fresh build | committed views | LEF and both Liberty models equal | sign-off rebuilt |

## Closed and open

Closed: the specification, interface and review table (doc/), with review cases R17 to R19 closed; the bit-exact
reference model and its cases; the RTL with the output registers on the decision logic, the slicer split into
comparisons (S9) and selections (S10), and the waiting flag that names the forced reload; the self-checking testbench
with the `waitflag` case; the constraints for both modes; the flow from synthesis to GDS with a fixed outline, scan
chains, port buffers, SRAM pin registers, each tap's term gate clocked above the tree's delay padding, and a
post-route ECO in rounds, each timed on a fresh extraction; the project's own checks, each seen failing once on a
broken input; the stage table and the clone list on sign-off's parasitics (`runs/r16_stage_slack.txt`,
`runs/r16_register_fanout.txt`); the hand-off views, of which the abstract and the slow and fast timing models are
committed in `views/` and compared with a fresh build by sign-off; the integration guide with the feed points of an
assumed TopMetal2 grid; the sign-off of record (run r16) and release 1.0 (run r17). `make ci` runs the function checks beside
the flow through global placement.

Open, each a listed weakness rather than a failed check (see also `doc/release.rst`):
- Mutant survivors 1, 23, 26 (all) and 104 (control) are equivalent. `tests/test_mutant_equivalence.py` checks 1, 23
  and 26 exhaustively at the function level, and 104 partly, the rest of its argument being a reading of the RTL.
- The switch state and the waiting flag take the core reset synchronously, so a reset pulse in test mode with the
  clocks stopped does not clear them. The bench does not read STATUS after such a pulse alone.
- `base_kernel` in the case generator was written for three linear taps, so at two the fifth-order tap of the older
  cases gets a near-zero coefficient. The tap sweep and the fifth-order ring section of `bringup` cover every tap.
- Tap 1's term gate had no delay padding to remove, so its error signs still launch after its coefficients capture
  (0.049 ns after the tree in run r14); its update path is the worst setup path of the block.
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
| `make signoff` | everything from a clean checkout to the ECO's GDS in `build/veq/`, then the full `signoff run` on it and every own check |
| `make release` | as `make signoff`, with `make views` first and the release bars (`--release`), which allow nothing open; run r16 took 103 minutes from an empty `build/` to the ECO's GDS, 5 for the views and 36 for sign-off at 14 jobs |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make bench` | `signoff run signoff/veq.toml --only lock,design,bench,coverage,mutants` |
| `make place`, `make cts`, `make route`, `make finish`, `make eco` | the flow up to each stage; `finish` ends with the GDS of the routed block, `eco` with the GDS after the post-route ECO, whose rounds each read the previous round's extraction |
| `make check-floorplan` | floorplan, pin, macro and scan targets on the placed database |
| `make stage-check`, `make reset-check`, `make scan-check`, `make fanout-check`, `make outline-check`, `make power-sources-check` | the own checks on the final database, netlist or GDS, the first and fourth on sign-off's parasitics |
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
