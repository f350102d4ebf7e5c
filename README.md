# Oloron-VEQ

Oloron-VEQ (`veq`) is the decision-directed Volterra equalizer of a 1024-QAM microwave backhaul modem, hardened as
one flat IHP SG13G2 block at 137.5 MHz. It takes one complex symbol per cycle from carrier recovery on the west edge,
multiplies three linear taps, two third-order and one fifth-order memory tap, slices the sum for QPSK through
1024-QAM (square and cross), adapts every coefficient by sign-error LMS, and passes equalized samples and hard
decisions to the LDPC demapper on the east edge. Kernels for 16 profiles sit in four 64x64 single-port SRAMs and are
swapped at frame boundaries. The block is **not signed off**: it has been placed, not yet routed.

![Placed block](doc/images/placed.png)

The picture shows the placed block of run r02: the four SRAMs in the corners, the centre gap between the north pair
under the control pins, and the standard cells in the middle band.

## Targets and results

Figures are from commit aa9aeba (RTL of commit cec758a), run r02, unless the row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 1 symbol per cycle | 1.0 | bench workload, `FIGURE symbols_per_cycle` |
| Forward latency | at most 13 cycles, constant | 11 for every symbol | bench, checked on every symbol |
| Update delay | at most 14 cycles | 11 | specification and model, bench runs against the model |
| Bench against the model | every run passes | 11 of 11 runs, 15 of 15 items | `signoff --only bench` |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 17 of 20 | `signoff --only mutants` |
| Logic cells | 33,000 planned, 66,000 ceiling | 44,235 (4,718 flip-flops) at `LINEAR_TAPS` = 3 | synthesis, r02 |
| Starting utilization | 54% | 53.92% | `scripts/check_floorplan.tcl`, r02 |
| Outline | 2:1, long side east-west | 1908.48 x 954.24 um | floorplan, r02 |
| Centre gap between north SRAMs | at least 150 um | 298.56 um between halos | `scripts/check_floorplan.tcl`, r02 |
| Placed setup slack, slow corner | at least -0.36 ns (5% of 7.27 ns) | WNS -0.24 ns, TNS -27.6 ns | one-corner session on the r02 database |
| Stage slack spread | within 1.8 ns (routed) | 1.02 ns at placement, routed not run | `scripts/stage_slack.tcl`, r02 |
| Early sign-off (SDC, both modes) | pass | lock, sdc, constrained, exceptions pass | `signoff --early` on the r02 global placement |
| Scan chains | 8, chain 0 on `cfg_clk` | 79 flops on chain 0, 662 or 663 on chains 1 to 7 | `scripts/check_floorplan.tcl`, r02 |
| Routed timing, DRC, LVS, IR drop | sign-off | not run | |

## Closed and open

Closed: the specification, interface and review table (doc/), the bit-exact reference model and its cases, the RTL
of every unit, the self-checking testbench, the constraints for both modes, and the flow through placement with
timing repair, scan flops and chains, and the floorplan checks.

Open (each sign-off miss stands in `signoff/pending` with its figure; sign-off accepts a single list, so there is no `tb/pending`):
- Clock tree, routing, GDS and the full sign-off run. Nothing past placement has been run.
- Cell count: 44,235 logic cells at `LINEAR_TAPS` = 3, against 33,000 planned. The eleven-stage pipeline, the cloned
  registers and the delay-oriented mapping cost cells. A trial synthesis at `LINEAR_TAPS` = 2 (same script, parameter
  set on the command line, commit 7c82155) gave 39,070 logic cells and 4,235 flip-flops, nearer the plan, so the
  parameter is to move to 2. That needs the model's cases regenerated and the bench and flow rerun, which has not
  been done yet.
- Register fanout: 308 register bits of the datapath drive more than 16 loads in a trial netlist (Booth-encoded
  multiplier operands, coefficient and step copies, the gain operand). They need clones from placed timing or
  pre-encoded multiplier operands. The fanout script is not written yet.
- Six mutants survive and need better tests: an accumulator saturation compare bit, a bit of the flag-target
  compare, the BIST return register's reset, the forced-flag arm, the bank-access condition of the slot pointer, and
  the save-after-write-back ordering.
- The project's own checks for the routed design (four-state reset simulation, scan shift simulation, fanout, clock
  slew, IR drop share) are not written yet. The floorplan and scan-chain check and the stage slack table run now.
- Coverage is not yet part of CI.

## Using the repository

You need the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS counts), OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`,
and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make ci` | the test command: model unit tests, case regeneration check, bench and mutants, flow through global placement with its checks, early sign-off |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make bench` | `signoff run signoff/veq.toml --only lock,design,bench,mutants` |
| `make place` | synthesis, floorplan, grid, placement and setup repair into `build/veq/` |
| `make check-floorplan` | floorplan, pin, macro and scan targets on the placed database |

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
