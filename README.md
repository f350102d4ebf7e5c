# Oloron-VEQ

Oloron-VEQ (`veq`) is the decision-directed Volterra equalizer of a 1024-QAM microwave backhaul modem, hardened as
one flat IHP SG13G2 block at 137.5 MHz. It takes one complex symbol per cycle from carrier recovery on the west edge,
multiplies two linear taps, two third-order and one fifth-order memory tap, slices the sum for QPSK through
1024-QAM (square and cross), adapts every coefficient by sign-error LMS, and passes equalized samples and hard
decisions to the LDPC demapper on the east edge. Kernels for 16 profiles sit in four 64x64 single-port SRAMs and are
swapped at frame boundaries. The block is routed to GDS, and the sign-off of run r08 is **SIGNOFF PASS**: 28
checks pass, and lock, frozen, rebuilt, levels, faults and record do not apply in that clone. The lock check passes
from this checkout (`signoff run signoff/veq.toml --only lock` at commit 3fe827a).

![Routed block](doc/images/routed.png)

The picture shows the routed block of run r08: the four SRAMs along the south and north edges, the centre gap between
the north pair under the control pins, and the logic in the middle band.

## Targets and results

Figures are from run r08 unless the row says otherwise. Run r08 is `make signoff` in a clone of commit 28e5a5b,
started from the routed block of run r07 (commit cdd2cb7, itself `make signoff` from global placement on, in a fresh
clone). Make found only the new ECO stage changed, so r08 ran the ECO, its final report and GDS, the full
`signoff run signoff/veq.toml -D work=build/veq -D routed=eco --record` and the own checks. Run r06 is the whole flow
from an empty `build/` (commit 4f27afd). The block is one level with no partition, so the sign-off's flat timing is
the block's flat timing.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 1 symbol per cycle | 1.0 | bench workload, `FIGURE symbols_per_cycle` |
| Forward latency | at most 13 cycles, constant | 11 for every symbol | bench, checked on every symbol |
| Update delay | at most 14 cycles | 11 | specification and model, bench runs against the model |
| Bench against the model | every run passes | 11 of 11 runs, 15 of 15 items | sign-off bench |
| Coverage | 90% of lines and branches | 100% of 953 lines, 100% of 275 branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | sign-off mutants |
| Logic cells | 33,000 planned, 66,000 ceiling | 38,508 (4,729 flip-flops) at `LINEAR_TAPS` = 2 | sign-off size |
| Starting utilization | 54% | 53.9% | `scripts/check_floorplan.tcl` (CI) |
| Outline | 2:1, long side east-west | 1848.00 x 924.00 um, 2.000:1 | `scripts/check_outline.py` |
| TopMetal2 in the block | none | none | `scripts/check_outline.py` |
| Setup, every mode and corner | no negative slack | func: slow +0.052 ns, typ +2.003, fast +2.775; shift: slow +1.162, typ +3.606, fast +4.968 | sign-off slack |
| Hold, every mode and corner | no negative slack | func: slow +0.134 ns, typ +0.064, fast +0.020; shift: slow +0.248, typ +0.144, fast +0.069 | sign-off slack |
| Electrical (slew, capacitance, fanout, port buffers) | Liberty and SDC limits | 0 pins over slew, capacitance or fanout in every mode and corner (worst SRAM input slew 0.5952 ns against 0.5952); every switching port buffered | sign-off electrical |
| DRC, LVS | no violation | DRC 0 (862 KLayout rules), LVS clean (113,164 instances) | sign-off drc, lvs |
| Static IR drop | at most 3% | 0.15% (1.76 mV), ideal supplies on the TopMetal1 pins | sign-off ir |
| Power on the workload | reported | 87.5 mW at 137.5 MHz | sign-off power |
| Register fanout, forward path and update loop | at most 16 | at most 16 (0 over) | `scripts/register_fanout.tcl` |
| Stage slack spread (routed) | within 1.8 ns | 0.59 ns (S2 -0.017 ns, S11 -0.093 ns with the flow's extraction) | `scripts/stage_slack.tcl` |
| Scan chains | 8, chain 0 on `cfg_clk`, each shifts its length | 8 chains pass, 0 mismatches | `scripts/scan_check.py` |
| Control outputs after reset | none unknown | 6 of 6 known | `scripts/reset_check.sh` |
| Clock slew | only if the SDC limits it | the SDC sets no clock slew limit, so there is no own check; sign-off's clock check reads 75.5 ps at typical | sign-off clocks |

## Closed and open

Closed: the specification, interface and review table (doc/), the bit-exact reference model and its cases, the RTL
with the fanout clones and one Booth package, the self-checking testbench with full line and branch coverage, the
constraints for both modes with the crossings listed, and the flow from synthesis to GDS with scan chains and port
buffers, the SRAM data registers at their pins, the clock tree with the SRAMs on the register tree, rebuffer chains
removed after the tree repair, routing on Metal2 to Metal5, filler cells, a post-route ECO stage, and the project's
own checks, each seen failing once on a broken input. `make signoff` ran end to end from a clean checkout (run r06).
The RTL is frozen from commit 000dc83: a later change needs a reason from a report, a review or a failing test.

Open (`signoff/pending` is empty, since no sign-off check misses):
- The lock check was not applicable in the clones of runs r06 to r08, which had no locked limits beside them. It
  passes from this checkout.
- Run r07's sign-off was stopped during DRC to free the cores for r08, and r08's ECO ran at 6 threads instead of 8.
- Cell count: 38,508 logic cells at `LINEAR_TAPS` = 2, the lowest setting, stay 17% above the planned 33,000. The
  eleven-stage pipeline, the Booth-coded and cloned registers and the delay-oriented mapping cost cells. No function
  was cut to meet the plan.
- Mutant survivors 1, 23, 26 (all) and 104 (control) are equivalent. `tests/test_mutant_equivalence.py` checks 1, 23
  and 26 exhaustively at the function level, and 104 partly, the rest of its argument being a reading of the RTL.
  Survivor 27 is now caught by the test-mode reset check.
- `base_kernel` in the case generator was written for three linear taps, so at two the fifth-order tap of the older
  cases gets a near-zero coefficient. The tap sweep and the fifth-order ring section of `bringup` cover every tap.

## Using the repository

You need the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts), OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout (with its Python
module in `$PYTHON_EXE`), the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make ci` | the test command: model unit tests, case regeneration check, bench, coverage and mutants, flow through global placement with its checks, early sign-off |
| `make signoff` | everything from a clean checkout to the ECO's GDS in `build/veq/`, then the full `signoff run` on it and every own check; about three hours at 8 threads |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make bench` | `signoff run signoff/veq.toml --only lock,design,bench,coverage,mutants` |
| `make place`, `make cts`, `make route`, `make finish`, `make eco` | the flow up to each stage; `finish` ends with the GDS of the routed block, `eco` with the GDS after the post-route ECO |
| `make check-floorplan` | floorplan, pin, macro and scan targets on the placed database |
| `make stage-check`, `make reset-check`, `make scan-check`, `make fanout-check`, `make outline-check` | the own checks on the final database, netlist or GDS |

A run in another work folder is built with `make eco WORK_HOME=build/NAME` and judged with
`signoff run signoff/veq.toml -D work=build/NAME -D routed=eco` (`routed=base` judges the block before the ECO).

`build/` may be a link to a cache folder. Every stage keeps its database, and make restarts from the stage whose
inputs changed in content.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `model/` | reference model and case generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `tests/` | model unit tests and generated cases |
| `constraints/` | SDC for `func` and `shift` |
| `flow/`, `scripts/` | flow settings and scripts, own checks |
| `pins/` | west and east pin orders (hand-off) |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |
