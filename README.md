# Moffat-BSE

Moffat-BSE is the barycentric sample evaluator of one shader core of a mobile
GPU. It takes plane records and 2x2-pixel quads of a 32x32-pixel tile from the
rasterizer on its west edge, selects the covered sample nearest each pixel
center, evaluates the 1/w, b0/w and b1/w planes there, and returns
perspective-correct b0 and b1 in FP32 on two credit links on its east edge.
It is one flat block on ASAP7 at 1.0 GHz with two quad pipes (`PIPES` = 2),
about 58,000 placed standard cells and six SRAM macros (four 64x256 plane
banks, two 256x32 quad buffers).

![Layout of run main after detailed routing](runs/layout.png)

The picture shows the final database of run main (fourth pass): plane banks
and quad buffers in dark grey, pipe 0 registers in blue (north), pipe 1 in
green (south), the bank crossbar and read data registers in red in the
central channel, the setup and quad ports in orange and purple on the west
edge. Unnamed logic is light grey. It is drawn by `scripts/layout_picture.py`.
The global-route congestion of the same run is drawn in
`runs/congestion_m6.png` (M6, over the banks) and `runs/congestion_all.png`
(M1 to M7) by `scripts/congestion_picture.py`.

## Release 1.0

Release 1.0 is commit `4b65206`; its release notes are
`doc/release.rst`. `make signoff THREADS=8 FLOW_RUN=main` from a clean
checkout of `4b65206` with an empty build folder exited 0 with SIGNOFF PASS
(28 passed, six not applicable) and all own checks passed; its databases and
its 17 recorded figures equal those of the fourth pass below, so every
figure in this file holds for the release (`runs/main_release.rst`).
`make views` wrote and read back the hand-off views from that run (MANIFEST
in the release notes), `signoff run --release` passed on its database (29
passed, five not applicable), and `make ci` passed in a clean checkout of
`4b65206`. A clean checkout of that commit rebuilds it with the same
command. Later commits change documents and run records, the sign-off
limits and pending list (the locked planned count, see the status below)
and the thread count of `.ci/run`; none changes RTL, constraints, flow or
bench.

On a replaced machine with an empty build cache, the same `make signoff`
from a clean checkout of `e4f18c2` (documents only after `4b65206`) gave
the same final database (equal SHA-256), the same 17 recorded figures and
SIGNOFF PASS in 101 minutes; `make views`, `signoff run --release` and the
test command passed again there (`runs/main_rebuild.rst`).

## Status

The block is **signed off**. `make signoff THREADS=8 FLOW_RUN=main` ran in
one piece from a clean checkout of commit `e1b5d99` with an empty build
folder, through synthesis, placement, the tree, routing, the ECO, fill and
the GDS, and its `signoff run signoff/bse.toml --record` ended in SIGNOFF
PASS in both modes at SS, TT and FF, with 28 checks passed and six not
applicable (frozen, antenna, rebuilt, levels, faults, record). The own
checks of the targets that the command does not measure pass too, the idle
clock-gate simulation among them (`runs/main_fourth_pass.rst`).
`signoff/pending` holds no row. The locked limits give the specification's
planned count, 52,000 cells, so the size check's bar is 78,000 synthesized
cells (plan, section 2.1). The same `make signoff` from a clean checkout of
`212f8ee`, the first commit with these limits, gave SIGNOFF PASS with the
same final database and all 17 recorded figures equal, and its size check
counted 46,585 cells against that bar (run main, fifth pass,
`runs/main_fifth_pass.rst`).

The figures below are those of the fourth pass of run main, the first
with the designed pin order. Its commit is the source of every figure
in this file unless a row names another run. The commits after `e1b5d99`
add the routing-marker record and its count script, patches of three more
planted mutants for the idle clock-gate simulation, standalone SDC views,
a LEF check and a comparison of the timing views with flat timing in the
view scripts, the locked sign-off limits with the planned count of 52,000,
the thread count of `.ci/run`, and documents; none changes RTL,
constraints or flow, and the fifth pass rebuilt the same database. The
third pass (`runs/main_third_pass.rst`, commit `a27ee5e`), with the pins
where the pin placer put them, is the comparison for the fourth. The test command (`make ci`) passed in another
clean checkout of `e1b5d99` with an empty `HOME`, on 6 threads, and again
as `.ci/run` in a clean checkout of `1c256fc` (15 minutes), and
`make idle-gates-planted` caught all nine planted gate mutants of the
current commit.

The table below gives each target of the specification against the measured
result.

| Target                          | Limit                    | Measured                                   | Run                               |
|---------------------------------|--------------------------|--------------------------------------------|-----------------------------------|
| Setup, `clk` 1.0 GHz, SS, OCV   | >= 0                     | +11.6 ps `func` SS; shift +422.2 ps        | main, sign-off `slack`            |
| Hold, SS, TT and FF, both modes | >= 0                     | +4.8 ps (FF), +16.9 ps (TT), +36.3 ps (SS) | main, sign-off `slack`            |
| Slew, capacitance               | Liberty and SDC limits   | met at SS, TT and FF; worst slew 306.9 ps at SS (limit 320) | main, sign-off `electrical` |
| Port register skew              | 5% of period or 30 ps    | 20.3 ps SS, 17.1 ps TT, 16.0 ps FF (at most 50 ps), 0 of 467 port registers over; register skew 51 ps SS, 37 ps FF | main, sign-off `clocks`, `scripts/clock_report.tcl` |
| Static IR drop                  | <= 2% per rail           | 0.99% VDD (6.9 mV), 1.15% VSS (8.1 mV)     | main, sign-off `ir`               |
| DRC, LVS, routing               | clean                    | clean (LVS traces metal to cell pins only; the deck ran on 65 of 325 windows) | main, sign-off `drc`, `lvs`, `routing` |
| Fixed latency                   | <= 28 cycles             | 23 cycles, RTL and final netlist           | bench `workload` and `latency`; sign-off `gatesim` on the final netlist |
| Sustained quad rate             | >= 0.45 per cycle        | 0.481 RTL; 0.481 to 0.484 final netlist    | bench `workload`; sign-off `gatesim` on the final netlist |
| Synthesized cells               | 1.5 times the planned 52,000 | 46,585 of 78,000 by the size check's count (50,723 with buffers and ties) | main, fifth pass, sign-off `size` |
| Placed standard cells           | about 52,000             | 57,973 after routing                       | main, sign-off `placement`        |
| Utilization                     | 54%                      | 54.22%                                     | main, `scripts/targets/utilization.tcl` |
| SLVT share                      | <= 32% of cells          | 7.64%                                      | main, `scripts/targets/vt_mix.tcl` |
| Outline                         | 2:1, long side east-west | die 241.92 x 120.96 um, core 237.60 x 116.64 um, frozen | main, sign-off `goals` |
| Pin order                       | bit order, by interface  | 420 of 420 pins at the sites of the pin plan (plan, section 7.4) | main, floorplan check |
| Routing layers                  | M1 to M7                 | M2 to M7, no marker                        | main                              |
| Idle power                      | <= 15% of full load      | 4.60% of 28.93 mW                          | main, `scripts/targets/power_ratio.sh` |
| Quarter-rate power              | <= 40% of full load      | 33.25%                                     | main, `scripts/targets/power_ratio.sh` |
| Idle clock gates                | closed while idle (plan, section 9) | 149 of 153 gates checked closed; the 2 quad staging gates open by design; 9 planted gate mutants caught | main, `make idle-gates`, `make idle-gates-planted` |
| Mutants                         | 85% of 30, 70% of 20     | 29 of 30, 17 of 20 (draw of seed 2: 29 of 30, 13 of 20, `runs/m2_mutants_seed2.rst`) | main, sign-off `mutants`; m2 |
| Coverage                        | 90% lines and branches   | 100% of 453 lines and 167 branches         | main, sign-off `coverage`         |
| Scan chains                     | 8, balanced              | 7 of 920 to 921 registers on `clk`, 1 of 75 on `cfg_clk`, all flush | main, `scripts/scan_shift/run.sh` |
| Leaf clock-gate load            | <= 64 flops a gate       | largest 64; 151 leaf gates on 53 enable cells, 2 root gates | main, `scripts/targets/gate_loads.tcl` |
| Routing congestion (review R11) | no overflow              | none; M6 at 11.07%, 17.44% on M2 to M7     | main, global route                |

Power ratios count standard cells only, from the routed netlist with its
extracted SPEF. Timing paths through the fakeram macros rest on their
typical-only views with a 10% derate. The latency and rate of the final
netlist come from the sign-off command's netlist runs of the testbench, from
three random starts and from all ones (`runs/main_fourth_pass.rst`).

## RTL freeze and outline

The RTL is frozen as it stands in this commit. It has not changed since
commit `383612f`, and all four passes of run main were synthesized from it. The
outline was fixed at freeze from the cell area of the first pass after
global routing (8,066 um2 of cells and taps, 6,926.64 um2 of macros): die
241.92 x 120.96 um, core 237.60 x 116.64 um, 54.1%. The floorplan check in
CI fails on any other die (`runs/main_first_pass.rst`).

## Closed and open

Closed: the specification (interface datasheet with bit-exact arithmetic,
plan, design review table, integration notes), the reference model, the RTL
of every unit at full size with `PIPES` = 2, the self-checking testbench
with eleven runs, mutants and coverage in CI, constraints for `func` and
`shift`, floorplan, the pin plan with every bus in bit order (plan,
section 7.4; integration notes, section 2), power grid with rail vias
beside the macros, scan swap and stitching, placement at 1.0 GHz with
repair margins, the clock tree with its branch balance
(`runs/x6_clock_balance.rst`) and SRAM clock buffers, global and detailed
routing with no marker, the threshold-swap ECO on the routed database, fill
and GDS, the global-route congestion pictures of review finding R11, and
the own checks (floorplan with the pin plan, frozen outline and scan
targets in CI, four-state reset simulation, idle clock-gate simulation,
scan shift simulation, utilization, SLVT share, leaf clock-gate loads,
power ratios), each seen to fail on a planted fault. Sign-off passes every
check that applies. The first-pass routing markers were traced to their
cells (`runs/r5_route_markers.rst`), and survivor 26 of the seed-2 mutant
draw was traced to a change that reaches no output
(`runs/m2_mutants_seed2.rst`). The hand-off views are written and read back
from the release run, the Liberty views compared with flat timing at every
data port (integration notes, sections 8 and 9; `runs/v1_views.rst`,
`runs/v2_model_compare.rst`), and release 1.0 is out (see above). The
size check runs under the locked planned count of 52,000 and passes (run
main, fifth pass). The release notes of 1.0 list it as open
(`planned_cells`), as it stood at that commit.

Open:

- Detailed routing time (160 minutes in the fourth pass), which bounds every
  run to GDS at about four and a half hours. Run r5 found no fix that its
  cause justifies.
- The ECO can only swap threshold flavours (see the weaknesses below).

Known weaknesses:

- The ECO repairs only by threshold swaps, which need no new wires. Sizing
  or buffering on the routed database would need the detailed router to
  route only the changed nets, and in the first pass it redrew all 426,774
  wires after a one-cell change. A miss that a swap cannot mend would stay
  open until a new run from an earlier stage.
- Detailed routing takes 160 minutes on 8 threads, mostly in its first
  three passes on M2 end-of-line markers between neighbouring input pins of
  `AO221`, `AO21`, `AO32` and `OA22` cells and on shorts at the scan flop's
  enable bar. Barring `AO221x1` and `AO32x1` moved the markers to their x2
  twins and cost 24.8 ps of setup (`runs/r5_route_markers.rst`).
- Fast-corner hold is +4.8 ps at sign-off, on an input path of the setup
  port, the smallest margin of the block (sign-off `slack`). A GPU top that
  times the block flat may read a few ps less; paths between the block's
  own registers and macros keep +11.4 ps at FF (integration notes,
  section 9; `runs/main_rebuild.rst`).
- The worst slew at SS is 306.9 ps against the 320 ps limit.
- Mutants: four survive the default draw (22 over all modules; 101, 107
  and 108 in control logic) and eight the draw of `--seed 2` (26; 90, 93,
  97, 98, 99, 107, 108), which fails the control bar at 13 of 20. The
  control survivors of both draws but 90 hold a clock gate's enable or a
  pipe's root gate open. They change `pix_data` only in cycles where
  `pix_valid` is low, which the interface datasheet (section 7.6) leaves
  undefined, so the sign-off bench cannot see them. The idle clock-gate
  simulation catches all nine when they are planted in a copy of the RTL
  (`tests/cases/idle_gates/`), but the sign-off command's mutant runs use
  its own bench only, so its figures stay as they are. Survivor 90 changes
  the reset value of a pixel count that the first quad after any reset
  overwrites, survivor 22 was shown equivalent by a SAT proof of its logic,
  and survivor 26 changes only the magnitude of a negative 1/w sum, which
  the reciprocal's special case discards (`runs/m2_mutants_seed2.rst`).
- In functional mode `scan_out` follows the last register of its chain and is
  unknown after reset; the interface datasheet leaves it undefined.
- Flat synthesis merges equal gate-enable replicas, so up to 7 leaf gates
  share one enable cell. Each gate still carries at most 64 flops
  (`scripts/targets/gate_loads.tcl`).
- The quad staging register of each pipe (32 flops) is clocked in every
  idle cycle, since its gate is open whenever the pipe may admit a quad
  (plan, section 9). The idle power figure includes it, and the idle
  clock-gate simulation names it as its one exception.
- The floorplan check stops with an error on a routed database, in its
  check of wires above M7 (a method that this OpenROAD's wire objects lack),
  so it serves unrouted databases only, as in CI.
- The idle clock-gate simulation runs on the RTL only (Verilator, two
  states), since the gate wrapper does not survive flat synthesis.
- The timing views carry no derate, and each output arc holds one
  clock-to-output, the latest. With the top's 5% on their arcs, the inputs'
  setup and hold arcs are optimistic against the block's derated timing by
  up to 41.2 ps at SS (24.9 ps at FF), and an output's earliest
  clock-to-output is up to 141.4 ps late at SS (92.6 ps at FF), so hold out
  of the block is judged flat (integration notes, section 9;
  `runs/v2_model_compare.rst`). The views also hold the constraints'
  output load (4 or 10 fF) in every table point, on top of the top's, so
  their clock-to-output is up to 28.2 ps later than the block's (safe for
  setup). Views written without that load left `pix_data[70]` 6.7 ps
  optimistic, for a reason not found, so the load stays.
- The SDC views give each clock's mean arrival, so port slack read with
  them differs from the block's own constraints by up to half the
  early-to-late spread of that arrival (34.3 ps on `clk` at SS).

## Layout of the repository

| Path            | Contents                                                        |
|-----------------|-----------------------------------------------------------------|
| `doc/`          | Interface datasheet, plan, design review table, integration notes, power note, release notes |
| `rtl/`          | SystemVerilog RTL, one module per file                          |
| `models/`       | Simulation model of the 64x256 plane bank macro                 |
| `tb/`           | Testbench and bit-exact reference model                         |
| `constraints/`  | SDC of the `func` and `shift` modes                             |
| `flow/`         | ORFS configuration and the block's own Tcl hooks                |
| `scripts/`      | Own checks, clock report, hand-off views, layout and congestion pictures |
| `tests/cases/`  | Faulty inputs that each own check must fail on                  |
| `signoff/`      | Sign-off configuration, locked limits and open items            |
| `runs/`         | Table of runs, run records, sign-off figures, layout and congestion pictures |

## Tools and commands

The project needs the `signoff` sign-off command, OpenROAD-flow-scripts with
the ASAP7 platform (`FLOW_HOME`), Yosys, OpenROAD, Verilator, Icarus Verilog
and KLayout's Python module (`PYTHON_EXE`). Only `SIGNOFF PASS` from
`signoff` counts as signed off.

| Command                    | What it does                                                 |
|----------------------------|--------------------------------------------------------------|
| `make lint`                | Verilator lint of the RTL                                    |
| `make bench`               | `signoff run` of lock, design and bench                      |
| `make mutants`, `make coverage` | Mutant and coverage checks                              |
| `make synth`, `make floorplan`, `make global-place`, `make place-repair`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | Flow stages, rebuilt when their inputs' content changes; `FLOW_RUN` names the build folder |
| `make views`               | Hand-off views of the routed run (GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC of each mode and corner, pin list), each read back, and the Liberty views compared with flat timing at every data port |
| `make fourstate`, `make idle-gates`, `make own-checks` | Four-state reset simulation; idle clock-gate simulation (`make idle-gates-planted` runs it on the planted gate mutants); all own checks of the targets on the final database |
| `make pictures`            | Layout picture of the final database and congestion pictures of the global route, into `runs/` |
| `make ci`                  | The test command: lint, four-state run, idle clock-gate simulation and its planted mutants, lock, design, bench, coverage and mutants, then the flow through global placement with the early sign-off and the floorplan check |
| `make signoff`             | The flow to GDS, then `signoff run --record` and the own checks |

CI runs `bash .ci/run`, which calls `make ci-function` and `make ci-flow`, the two halves of `make ci`.
