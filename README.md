<!-- ========================================================================
     README.md
     Tiang-TDA block overview and results
     ======================================================================== -->

# Tiang-TDA

Tiang-TDA is the drift-tracking TDI aligner of a darkfield wafer inspector's
detection ASIC, in IHP SG13G2 at 117.5 MHz (8.51 ns). Four collection
channels deliver radial strips of four 12-bit pixels while the wafer spins
under a spiral scan. The top level `tda_top` turns the encoder angle and the
tracked spiral radius into a grid position with a CORDIC, correlates each new
strip against the previous turn to track the radial drift, and holds the APB
registers. Four instances of the hardened channel partition `tda_chan` split
every pixel bilinearly over four grid cells, accumulate intensity and weight
in four two-port bank SRAMs each, and drain finished cells on the east edge.
The block holds 18 SRAMs. It is not signed off: the open items are listed
below and in `signoff/pending`.

![Top level after routing (top run 10): the west region with the two history SRAMs, and u_chan0 to u_chan3](runs/tda_top_10_final.png)

The routed partition is shown in `runs/tda_chan_final.png`.

## Targets and Results

The table gives each target of the specification against the latest
measured figure and the run or check that gave it. The figures come from one
build from an empty build folder at commit `912d295`: the partition rebuilt
(partition run 20, equal in function to run 18 but placed again), its ECO,
and top run 10. The checks were run by `make signoff SIGNOFF_RECORD=--record`
on that build, and `runs/signoff.csv` holds the recorded figures of all four
levels.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, strips whose updates all reach the grid | at least 200 per 1,000 cycles | 200 | bench run `test=workload` |
| Pixel to its last grid update, `u_chan3` | at most 12 cycles | 11 | `make latency` |
| Bench runs on the RTL | all pass | 16 of 16 items | top run 10 sign-off, bench |
| Mutants caught, all modules | at least 26 of 30 | 23 of 30 (open), 22 in run 10 | `signoff run --only design,bench,mutants` on commit `a7f5c3f` |
| Top's own logic, synthesized | at most 51,000 cells | 50,238 logic cells | top run 10 sign-off, size |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | partition run 20 |
| Partition ECO sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | partition ECO on run 20 |
| Top setup, slow, extracted | WNS 0 | -0.519 ns (open), -0.634 ns in run 10 | top run 11 sign-off |
| Top hold, every corner, extracted | WNS 0 | pass, -0.037 ns in run 10 | top run 11 sign-off |
| Top electrical items | all pass | pass, 349 ports without a buffer in run 10 | top run 11 sign-off |
| Top DRC and LVS | clean | pass | top run 10 sign-off |
| Clock insertion, both levels | at most 5.1 ns | 3.390 ns (slow) | `make clock-insertion`, run 10 |
| Clock skew, both levels | at most 0.7 ns | 0.460 ns slow, 0.196 ns fast | `make clock-insertion`, run 10 |
| Static IR drop, both levels added | at most 3% per rail | 0.183% (VDD), 0.158% (VSS) | `make ir-share`, run 10 |
| Power, sustained workload | none | top 221.1 mW, partition 44.0 mW | run 10 and partition run 20 sign-off |
| Top floorplan check | all pass | 84 of 85, west region at 62.1% against 66% (open) | `make top-check-floorplan`, run 10 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks pass (open) | top run 10 sign-off |
| Top with the ECO partition | SIGNOFF PASS | SIGNOFF OPEN on the top's own misses (open) | top run 10 with partition ECO |
| Closed-loop tracking | error bounded | not bounded, 12.7 cells in 200 turns (open) | `make track-loop` |

## State

The top's long paths were restructured after top run 7 with the same
results bit for bit (synthesis record, section 7, review findings DR-39 to
DR-43): the CORDIC stages add their two rotations as one carry-save sum, the
spiral's wrap test and radius bases and the MAC column's square and lag
select lost their chained carries. `make restructure-compare` runs each
changed unit against the frozen RTL of `0e28ba5`. The RTL is frozen again at
commit `21476cf`. Setup at sign-off went from -1.497 ns to -0.634 ns, and
the top's logic stays within the size check.

The late change (full-scale pixels add nothing) is a patch in `eco/` and a
metal-only ECO on the partition's database (`flow/eco/`, 13 spare cells, no
cell added), signed off by `signoff/tda_chan_eco.toml`.

Not signed off: the top misses setup into the correlator's lag accumulators
and the mutant bar, and the floorplan check fails on the west region's
utilization. Top run 11 restarted from run 10's scan database with a buffer
at every port and the repair stage after routing (`flow/common/route_repair.tcl`,
incremental routing of the changed nets, in the flow since `39f5394`). Its
sign-off, without the DRC and mutant checks, passes every electrical item and
hold at every corner and leaves setup at -0.519 ns (run record of top runs 8
to 10, section 7). Run 11 is not part of the clean build, and its figures
were not recorded in `runs/signoff.csv`. A stricter copy
of the kit's antenna deck, run by hand on top run 10's GDS, marks three
gates at cumulative ratios of 200.9 to 209.5 against 200 (one in the top, two
in the partition), which are left as a listed weakness. The closed-loop tracker error is not
bounded (DR-18). `signoff/pending` lists each open item with its figure and
cause. Release 1.0 is not declared.

## Building and Testing

The test command is `bash .ci/run`, which installs what it needs and runs
`make ci`: the sign-off command on the function group of the top (design,
bench, coverage, mutants) and of the partition, the two unit testbenches, the
partition's flow through global placement with its checks, the early
constraint checks of both levels, the floorplan and scan check, and the pixel
latency probe. Each of the project's own checks has a target that shows it
failing on a bad input.

| Target | What it does |
|---|---|
| `make ci` | the CI steps above |
| `make chan-final`, `make top-final` | the partition or the top to GDS |
| `make chan-views` | the partition's abstract and timing views for the top, one corner per session |
| `make views` | the top's hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make model` | the Murphi model of the bank pipeline (outside CI) |
| `make latency` | the pixel latency probe |
| `make scan-shift`, `make four-state` | scan shift through every chain, four-state simulation of the top |
| `make flat-timing`, `make clock-insertion`, `make ir-share` | flat timing, clock insertion and skew, and the IR-drop share over both levels |
| `make chan-check-floorplan`, `make top-check-floorplan` | the floorplan and scan check of each level |
| `make restructure-compare` | each restructured unit against the frozen RTL of `0e28ba5`, and an altered copy of each that must fail (needs the repository's history) |
| `make cordic-accuracy`, `make track-loop` | the CORDIC's position error over every angle, and the tracker in closed loop |
| `make eco-check`, `make chan-eco`, `make top-eco` | the late change: patched benches, the partition ECO and the top reassembled with it |
| `make signoff` | every level to GDS, the sign-off command at every level and the checks above (outside CI, hours) |

Each check above has a target with the suffix `-fault` that shows it failing
on a bad input.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, together with OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK under
`$PDK_ROOT`. `make model` also needs Debian's `rumur`.

## Layout of the Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `tests/` | top-level testbench, unit testbenches, latency probe, cases and their generator |
| `model/` | reference model, geometry model, drain sweep, Murphi model |
| `constraints/` | SDC by level and mode |
| `flow/`, `flow.mk`, `flow_top.mk` | the OpenROAD stages and their settings by level |
| `signoff/`, `design.json`, `designs/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface datasheet, review findings, integration notes |
| `runs/` | run table and run records |
| `scripts/` | the project's own checks |
