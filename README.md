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

![Top level after routing (top run 13e): the west region with the two history SRAMs, and u_chan0 to u_chan3](runs/tda_top_13e_final.png)

The routed partition is shown in `runs/tda_chan_final.png`.

## Targets and Results

The table gives each target of the specification against the latest
measured figure and the run or check that gave it. The top's figures come
from top run 13e: the routed database of top run 13 with the sizing round of
the route stage run on it, in a copy of run 13's build folder, with the
partition and its ECO of the same build. The partition's figures come from
that build too. How it was run is given under State. `runs/signoff.csv`
holds the recorded figures of all four levels.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, strips whose updates all reach the grid | at least 200 per 1,000 cycles | 200 | bench run `test=workload` |
| Pixel to its last grid update, `u_chan3` | at most 12 cycles | 11 | `make latency`, run 13e |
| Bench runs on the RTL | all pass | 16 of 16 items | top run 13e sign-off, bench |
| Mutants caught, all modules | at least 26 of 30 | 23 of 30 (open) | top run 13e sign-off, mutants |
| Top's own logic, synthesized | at most 51,000 cells | 50,964 logic cells | top run 13e sign-off, size |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | partition in run 13's build |
| Partition ECO sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | partition ECO in run 13's build |
| Top setup, slow, extracted | WNS 0 | +0.032 ns | top run 13e sign-off |
| Top hold, every corner, extracted | WNS 0 | pass, least +0.037 ns (fast) | top run 13e sign-off |
| Top electrical items | all pass | 19 of 19 | top run 13e sign-off |
| Top DRC and LVS | clean | pass (DRC 3 of 3, LVS 11 of 11) | top run 13e sign-off |
| Clock insertion, both levels | at most 5.1 ns | 3.511 ns (slow), 1.576 ns (fast) | `make clock-insertion`, run 13e |
| Clock skew, both levels | at most 0.7 ns | 0.656 ns slow, 0.275 ns fast | `make clock-insertion`, run 13e |
| Static IR drop, both levels added | at most 3% per rail | 0.207% (VDD), 0.193% (VSS) | `make ir-share`, run 13e |
| Power, sustained workload | none | top 221.0 mW with each partition at 44.0 mW | run 13e sign-off |
| Top floorplan check | all pass | 85 of 85, west region at 65.40% | `make top-check-floorplan`, run 13 (placement unchanged in 13e) |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass, mutants open | top run 13e sign-off |
| Top with the ECO partition | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass, mutants open | top run 13e with partition ECO |
| Flat timing across both levels | every path passes | passes in both modes at both corners, least setup 0.032 ns (the top's own path); least hop setup 0.242 ns and hold 0.523 ns | `make flat-timing`, run 13e |
| Build from an empty folder | every level signs off | partitions pass; the top was stopped at -1.791 ns after its first repair round (open) | `make signoff`, top run 14 |
| Closed-loop tracking | error bounded | not bounded, 12.7 cells in 200 turns (open) | `make track-loop` |

## State

The design is not signed off. Top run 13e meets setup and hold at every
corner in both modes in the sign-off command (setup +0.032 ns at slow, hold
+0.037 ns at fast), and flat timing across both levels passes. Its sign-off
stays open on mutants alone: the check catches 23 of 30 against 26, and no
stimulus within the interface specification tells the seven survivors apart
(`signoff/pending`). The closed-loop tracker error is not bounded (DR-18),
and the correlator change that would bound it was not made. The clock skew
across both levels holds its 0.7 ns limit with 0.044 ns to spare at slow,
because the top's registers arrive 0.4 ns after the partitions'; the cause
was traced to the estimates that the top's tree is balanced on (run record
of top runs 13d, 13e and 14, section 5). A build from an empty folder does
not reproduce the top's timing (top run 14, below). Release 1.0 is not
declared.

The RTL is frozen at commit `21476cf`. Since then only the flow and the
tests changed. The top's synthesis maps the lag accumulators' cones first
with ABC's structural choices (synthesis record, section 8). The west region
is sized for the measured 7% repair growth. The clock-tree repair times the
accumulators and the spiral's products against 0.4 ns more setup
uncertainty. After routing a first repair and a second round work with every
resizer move on the route's own extraction, and a third round, with a fourth
only if the third leaves a miss, sizes cells alone. The run records of top
runs 12 and 13 and of top runs 13d, 13e and 14 give the figures.

Run 13 started from an empty build folder at commit `a7f5c3f`, with the
partition first. The partition and its ECO gave SIGNOFF PASS there. The
top's global placement did not converge with the settings of the
experiments (run 13a), so the top was placed again from its floorplan
without timing-driven resizing at `5ec33a2` (run 13b). The folder was then
copied once, and the copy placed the top at density 0.76 at `1adacdb`
(run 13c), which led at global route and was carried on. In the copy the
partition's views were written again from the same database, the top was
placed from its floorplan, and the route stage ran at `e21cda4`, ending at
-0.078 ns after two repair rounds. Each stage was redone when the content
of its inputs changed, and the partitions were signed off in the copy at
`1adacdb`, whose partition inputs are those of `e21cda4`.

Run 13e is that routed database, copied once more, with the sizing round
that is now the route stage's third round (`flow/tda_top/config.tcl`,
`repair_round_sizing`) run on it by hand with the scripts of `a49d5c3`, and
the final stage and the reassembly with the ECO partition run by hand. The
sign-off command ran on it at both top levels with `--record`, and the
project's checks ran on it, at `3fcb591`, whose flow files are those of
`a49d5c3` but for a fourth round that is skipped when the third meets
timing. The floorplan check was not run again, as the sizing round leaves
the placement as it was.

Top run 14 ran `make signoff SIGNOFF_RECORD=--record` from an empty folder
at `3fcb591`. The partition and its ECO gave SIGNOFF PASS. The top's global
placement stopped near 0.2 overflow before its second timing-driven pass had
taken its buffers back, with 67,033 cells after placement against run
13's 60,060, and the
first route read -2.034 ns. The first repair round left -1.791 ns, and the
build was stopped. Run again by hand with sizing alone, the first repair
took that route to -0.426 ns (run 14s); the flow was not changed to it. Its partition figures are not those of `runs/signoff.csv`,
which holds run 13's build. A `make signoff` from a clean checkout therefore
does not give the top's figures above (`signoff/pending`, `clean_build`).

The late change (full-scale pixels add nothing) is a patch in `eco/` and a
metal-only ECO on the partition's database (`flow/eco/`, 13 spare cells, no
cell added), signed off by `signoff/tda_chan_eco.toml`. A stricter copy of
the kit's antenna deck, which counts a diode only from the layer that joins
it, was written again by hand outside the repository and run on top run
13e's GDS. It marks two gates at cumulative ratios of 200.7 and 210.2
against 200, one in the top and one in the partition; the sign-off antenna
check passes on the same GDS. `signoff/pending` lists each open item with
its figure and cause.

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
