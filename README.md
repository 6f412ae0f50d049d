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

![Top level after routing (top run 16, the build from an empty folder): the west region with the two history SRAMs, and u_chan0 to u_chan3](runs/tda_top_16_final.png)

The routed partition is shown in `runs/tda_chan_final.png`.

## Targets and Results

The table gives each target of the specification against two builds. Top
run 16 is the build of every level from an empty folder by
`make signoff SIGNOFF_RECORD=--record`, with the flow of commit `9cf7ef0`
(how it was started is given under State); `runs/signoff.csv` holds its
recorded figures at all four levels. Top run 13e is the best top database:
top run 13's routed database with the sizing round of the route stage run
on it by hand in a copy of run 13's build folder, signed off at `3fcb591`.
The repository does not rebuild run 13e.

| Target | Limit | Run 16 (empty folder) | Run 13e (best) | Source |
|---|---|---|---|---|
| Throughput, strips whose updates all reach the grid | at least 200 per 1,000 cycles | 200 | 200 | bench run `test=workload` |
| Pixel to its last grid update, `u_chan3` | at most 12 cycles | 11 | 11 | `make latency` |
| Bench runs on the RTL | all pass | 16 of 16 | 16 of 16 | sign-off, bench |
| Mutants caught, all modules | at least 26 of 30 | 23 of 30 (open) | 23 of 30 (open) | sign-off, mutants |
| Top's own logic, synthesized | at most 51,000 cells | 50,964 logic cells | 50,964 logic cells | sign-off, size |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | sign-off of `tda_chan` |
| Partition ECO sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | sign-off of `tda_chan_eco` |
| Top setup, slow, extracted | WNS 0 | -0.663 ns on 8 of 14,755 endpoints, TNS -2.87 ns (open) | +0.032 ns | sign-off, slack |
| Top hold, every corner, extracted | WNS 0 | pass, least +0.046 ns (fast) | pass, least +0.037 ns (fast) | sign-off, slack; flat timing |
| Top electrical items | all pass | 17 of 19: three history SRAM `A_DIN` pins at up to 0.6056 ns against 0.5952 ns (open) | 19 of 19 | sign-off, electrical |
| Top DRC and LVS | clean | DRC 3 of 3, LVS 11 of 11 | DRC 3 of 3, LVS 11 of 11 | sign-off |
| Clock insertion, both levels | at most 5.1 ns | 3.398 ns slow, 1.512 ns fast | 3.511 ns slow, 1.576 ns fast | `make clock-insertion` |
| Clock skew, both levels | at most 0.7 ns | 0.531 ns slow, 0.202 ns fast | 0.656 ns slow, 0.275 ns fast | `make clock-insertion` |
| Static IR drop, both levels added | at most 3% per rail | 0.180% (VDD), 0.202% (VSS) | 0.207% (VDD), 0.193% (VSS) | `make ir-share` |
| Power, sustained workload | none | top 223.4 mW, each partition 44.1 mW | top 221.0 mW, each partition 44.0 mW | sign-off, power |
| Top floorplan check | all pass | fails on utilization: 68.04% of the west region against 66% +/- 2 (open) | 85 of 85, 65.40% (run 13) | `make top-check-floorplan` |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 27 checks pass; electrical fails, slack and mutants open | SIGNOFF OPEN, 29 checks pass, mutants open | sign-off of `tda_top` |
| Top with the ECO partition | SIGNOFF PASS | SIGNOFF FAIL, 27 checks pass; electrical fails, slack and mutants open (power 223.6 mW) | SIGNOFF OPEN, 29 checks pass, mutants open | sign-off of `tda_top_eco` |
| Flat timing across both levels | every path passes | fails only on the top's own setup (-0.663 ns, func slow); every partition hop passes, least hop setup 0.372 ns and hold 0.457 ns | passes; least hop setup 0.242 ns and hold 0.523 ns | `make flat-timing` |
| Scan shift and four-state simulation | pass | pass, 7 chains | pass, 7 chains | `make scan-shift`, `make four-state` |
| Build from an empty folder | every level signs off | partitions pass; the top misses as above (open) | not built so | `make signoff` |
| Closed-loop tracking | error bounded | not bounded, 12.7 cells in 200 turns (open) | same RTL | `make track-loop` |

## State

The design is not signed off, and release 1.0 is not declared.

The build of every level from an empty folder now repeats: two partition
builds of one commit give the same databases, netlists, DEF and views, and
their GDS files differ in date stamps alone, since the placement stage no
longer runs `optimize_mirroring`, which mirrored a different number of cells
from run to run. The top's placement database was the same in runs 15e, 16r
and 16. Run 16 gives SIGNOFF PASS at the partition and its ECO. At the top
it misses setup by 0.663 ns on the CORDIC's first stage, a path of 33 gates
that sizing after routing does not shorten, and three history SRAM data
pins are 1.7% over their slew limit. Its top placement keeps the buffers
that the second timing-driven pass adds, which puts the west region at
68.04% against the floorplan check's 66% +/- 2. The run record of top runs
15 and 16 gives the figures and causes, and `signoff/pending` lists each
open item with its best figure.

Top run 13e remains the only top database that meets setup and hold at
every corner in the sign-off command (setup +0.032 ns, hold +0.037 ns), with
flat timing passing. It stays open on mutants alone: 23 of 30 are caught
against 26, and no stimulus within the interface specification tells the
seven survivors apart. It came from run 13's build folder, copied, with
stages redone at later commits and the sizing round, the final stage and
the reassembly with the ECO partition run by hand (run records of top runs
12 and 13 and of top runs 13d, 13e and 14). The closed-loop tracker error is
not bounded (DR-18), and the correlator change that would bound it was not
made.

Run 16 was started as `make signoff SIGNOFF_RECORD=--record` in an empty
folder on a fresh clone at `c0239d1`. While its partition was being signed
off, and before any stage of the top had run, the clone was moved to
`9cf7ef0`, which changes only the top's configuration (the CORDIC's
first-stage endpoints in the clock-tree repair), and later to `1f762e1`,
which changes the pending list and the records alone. The top's sign-off and
the project's checks ran at `1f762e1`. Run 16r, run 15e's folder carried on
at `c0239d1` from the clock-tree stage, reached -0.978 ns after its first
repair round and was stopped.

The RTL is frozen at commit `21476cf`. Since then only the flow and the
tests changed. The flow's changes since run 13 are: no mirroring in
placement; the first timing-driven placement pass only weights nets, and
the second keeps its buffers; every repair round after routing sizes cells
without pin swaps or cloned gates; and the CORDIC's first stage is repaired
after the clock tree against 0.4 ns more setup uncertainty, as the
accumulators are.

The late change (full-scale pixels add nothing) is a patch in `eco/` and a
metal-only ECO on the partition's database (`flow/eco/`, 13 spare cells, no
cell added), signed off by `signoff/tda_chan_eco.toml`; it gave SIGNOFF PASS
in run 16's build. A stricter copy of the kit's antenna deck, which counts a
diode only from the layer that joins it, was written again by hand outside
the repository and run on top run 13e's GDS. It marks two gates at
cumulative ratios of 200.7 and 210.2 against 200, one in the top and one in
the partition; the sign-off antenna check passes on the same GDS. It was
not run on run 16.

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
| `make restructure-compare` | each restructured unit against the frozen RTL of `0e28ba5` by random simulation, the CORDIC's carry-select first stage proven equal to the unit of `21476cf` register by register, and an altered copy of each that must fail (needs the repository's history) |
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
