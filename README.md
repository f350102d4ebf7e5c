# Oloron-VEQ

Oloron-VEQ (`veq`) is the decision-directed Volterra equalizer of a 1024-QAM microwave backhaul modem, hardened as
one flat IHP SG13G2 block at 137.5 MHz. It takes one complex symbol per cycle from carrier recovery on the west edge,
multiplies two linear taps, two third-order and one fifth-order memory tap, slices the sum for QPSK through
1024-QAM (square and cross), adapts every coefficient by sign-error LMS, and passes equalized samples and hard
decisions to the LDPC demapper on the east edge. Kernels for 16 profiles sit in four 64x64 single-port SRAMs and are
swapped at frame boundaries. The block is routed to GDS. It is **not signed off**: run r11, `make signoff` from an
empty `build/` in a fresh clone of commit dfb9b16 beside the locked limits, ends in SIGNOFF FAIL with 28 checks
passed and one failed, setup in functional mode at the slow corner (-0.082 ns on 10 update-loop endpoints). The last
passing sign-off, run r08, was of the earlier design with the bare-copy output stage.

![Routed block](doc/images/routed.png)

The picture shows the routed block of run r11: the four SRAMs along the south and north edges, the centre gap between
the north pair under the control pins, and the logic in the middle band. doc/images/units.png colours the same block
by unit.

## Targets and results

Figures are from run r11 at commit dfb9b16 unless the row says otherwise: `make signoff SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record` in a fresh clone placed beside this checkout, with an empty `build/`, so that the lock
applies. It built synthesis to the ECO's GDS in 94 minutes and then ran the full `signoff run` and every own check.
The block is one level with no partition, so the sign-off's flat timing is the block's flat timing. Commits after
dfb9b16 change only the clock-tree step (6906185, not yet routed) and the records.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 1 symbol per cycle | 1.0 | bench workload, `FIGURE symbols_per_cycle` |
| Forward latency | at most 13 cycles, constant | 10 for every symbol | bench, checked on every symbol |
| Update delay | at most 14 cycles | 11 | specification and model, bench runs against the model |
| Bench against the model | every run passes | 12 of 12 runs, 16 of 16 items | sign-off bench |
| Coverage | 90% of lines and branches | 100% of 961 lines, 100% of 276 branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | sign-off mutants |
| Logic cells | about 38,500 at `LINEAR_TAPS` = 2 (first estimate 33,000), 66,000 ceiling | 38,173 (4,721 flip-flops) | sign-off size |
| Die area | at most 1,707,600 um2 | 1,707,552 um2 (1848.00 x 924.00 um, fixed outline) | sign-off goals |
| Starting utilization | 54% | 53.7% | floorplan step, `scripts/check_floorplan.tcl` (CI) |
| TopMetal2 in the block | none | none | `scripts/check_outline.py` |
| Setup, every mode and corner | no negative slack | **func: slow -0.082 ns (10 endpoints)**, typ +2.007, fast +2.778; shift: slow +1.121, typ +3.618, fast +5.001 | sign-off slack |
| Hold, every mode and corner | no negative slack | func: slow +0.136 ns, typ +0.078, fast +0.034; shift: slow +0.162, typ +0.093, fast +0.034 | sign-off slack |
| Electrical (slew, capacitance, fanout, port buffers) | Liberty and SDC limits | 0 pins over in every mode and corner (worst SRAM input slew 0.586 ns against 0.5952) | sign-off electrical |
| DRC, LVS | no violation | DRC 0 (862 KLayout rules), LVS clean | sign-off drc, lvs |
| Static IR drop | at most 3% | 0.147% VDD, 0.151% VSS, fed at the 216 crossings of an assumed TopMetal2 grid | sign-off ir, `doc/integration.rst` |
| Power on the workload | reported | 87.7 mW at 137.5 MHz | sign-off power |
| Register fanout, forward path and update loop | at most 16 | at most 16 (0 over); 448 clone sets, 1,311 registers | `scripts/register_fanout.tcl`, `runs/r11_register_fanout.txt` |
| Stage slack spread, sign-off parasitics | within 1.8 ns | 1.276 ns (forward S10 +1.194, update S11 -0.082) | `scripts/stage_slack.tcl`, `runs/r11_stage_slack.txt` |
| Scan chains | 8, chain 0 on `cfg_clk`, each shifts its length | 8 chains pass, 0 mismatches | `scripts/scan_check.py` |
| Control outputs after reset | none unknown | 6 of 6 known | `scripts/reset_check.sh` |
| Clock slew | only if the SDC limits it | sign-off's clock check reads 83.9 ps at typical | sign-off clocks |

## Closed and open

Closed: the specification, interface and review table (doc/), with review cases R17 to R19 closed; the bit-exact
reference model and its cases; the RTL with the output registers on the decision logic, the slicer split into
comparisons (S9) and selections (S10), and the waiting flag that names the forced reload; the self-checking testbench
with the `waitflag` case; the constraints for both modes; the flow from synthesis to GDS with a fixed outline, scan
chains, port buffers, SRAM pin registers, a post-route ECO stage and the project's own checks, each seen failing once
on a broken input. The stage table and the clone list read sign-off's own parasitics, and their tables from run r11
are committed. `make ci` runs the function checks beside the flow through global placement (17.5 minutes on
dfb9b16). The integration guide (`doc/integration.rst`), the feed points of an assumed TopMetal2 grid in sign-off's
`[power]` table, and `make views` with `scripts/check_views.py` are in place.

Open:
- Setup in functional mode at the slow corner: run r11 misses by 0.082 ns on 10 endpoints, all from the error-sign
  registers to the coefficients and accumulators of the update loop. The clock tree pads each tap's term gate with
  delay buffers, so the error signs launch after the coefficients capture (0.39 ns in run r10). Commit 6906185 clocks
  those gates from above the padding, which took the worst such path after the tree from -0.234 to -0.024 ns on the
  r10 placement (run r12), but it has not been routed or signed off. Tap 3 has no padding and still launches
  0.12 ns late. `signoff/pending` is empty, so the verdict is FAIL rather than OPEN.
- The post-route ECO times rerouted nets with placement estimates. On r10 it read its own result as -0.24 ns where
  sign-off then read -1.050 ns.
- No run has been signed off since the R17 and R18 changes, so there is no sign-off of record and no release. The
  hand-off views are built by `make views` but are not yet committed or listed under `[[rebuilt]]`.
- Mutant survivors 1, 23, 26 (all) and 104 (control) are equivalent. `tests/test_mutant_equivalence.py` checks 1, 23
  and 26 exhaustively at the function level, and 104 partly, the rest of its argument being a reading of the RTL.
- The switch state and the waiting flag take the core reset synchronously, so a reset pulse in test mode with the
  clocks stopped does not clear them. The bench does not read STATUS after such a pulse alone.
- `base_kernel` in the case generator was written for three linear taps, so at two the fifth-order tap of the older
  cases gets a near-zero coefficient. The tap sweep and the fifth-order ring section of `bringup` cover every tap.

## Using the repository

You need the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts), OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout (with its Python
module in `$PYTHON_EXE`), the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make ci` | the test command: model unit tests, case regeneration check, bench, coverage and mutants, beside the flow through global placement with its checks and the early sign-off |
| `make signoff` | everything from a clean checkout to the ECO's GDS in `build/veq/`, then the full `signoff run` on it and every own check; about three hours at 8 threads |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make bench` | `signoff run signoff/veq.toml --only lock,design,bench,coverage,mutants` |
| `make place`, `make cts`, `make route`, `make finish`, `make eco` | the flow up to each stage; `finish` ends with the GDS of the routed block, `eco` with the GDS after the post-route ECO |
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
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |
