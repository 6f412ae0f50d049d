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

![Top level after routing (top run 18, a build from an empty folder with the route ECO stage): the west region with the two history SRAMs, and u_chan0 to u_chan3](runs/tda_top_18_final.png)

The routed partition is shown in `runs/tda_chan_final.png`. The picture is
written by `flow/common/image.tcl` from run 18's final database at 4 um a
pixel. Its layout is identical to that of top run 17e.

## Targets and Results

The table gives each target of the specification against two builds of
every level from an empty folder by `make signoff SIGNOFF_RECORD=--record`,
each on a fresh clone. Top run 18 at `5be79ca` is the first with the top's
route ECO stage (`flow/tda_top/route_eco.tcl`). The end of a session stopped
its top sign-off during DRC, and that step was run again by hand in the same
folder. Top run 17 at `eb4c62d` ended before the ECO stage existed. Run 18's
final layout is identical to that of top run 17e, which applied the same
stage by hand in a copy of run 17's folder, and `runs/signoff.csv`, written
by the sign-off command's `--record`, holds its figures at every level. Both
builds are of the RTL before the revised tracker (section State), so the
closed-loop row gives the revised RTL's figures apart.

| Target | Limit | Run 18 (`5be79ca`) | Run 17 (`eb4c62d`) | Source |
|---|---|---|---|---|
| Throughput, strips whose updates all reach the grid | at least 200 per 1,000 cycles | 200 | 200 | bench run `test=workload` |
| Pixel to its last grid update, `u_chan3` | at most 12 cycles | 11 | 11 | `make latency` |
| Bench runs on the RTL | all pass | 16 of 16 | 16 of 16 | sign-off, bench |
| Mutants caught, all modules | at least 26 of 30 | 24 of 30 (open) | 24 of 30 (open) | sign-off, mutants |
| Top's own logic, synthesized | at most 51,000 cells | 50,754 logic cells | 50,754 logic cells | sign-off, size; synthesis record 9 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; 30 with `--release` | SIGNOFF PASS, 29 checks | sign-off of `tda_chan` |
| Partition ECO sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; 31 with `--release` | SIGNOFF PASS, 30 checks | sign-off of `tda_chan_eco` |
| Top setup, slow, extracted | WNS 0 | pass, +0.038 ns (func slow), TNS 0 | -0.323 ns on 2 of 14,755 endpoints, TNS -0.41 ns (open) | sign-off, slack |
| Top hold, every corner, extracted | WNS 0 | pass, least +0.050 ns (fast) | pass, least +0.050 ns (fast) | sign-off, slack; flat timing |
| Top electrical items | all pass | 19 of 19 | 19 of 19 | sign-off, electrical |
| Top clock items | all pass | 16 of 16 | 14 of 16: three clock pins of one history SRAM register at 160 ps against 150 ps at the typical corner (open) | sign-off, clocks |
| Top DRC and LVS | clean | DRC 3 of 3, LVS 11 of 11 | DRC 3 of 3, LVS 11 of 11 | sign-off |
| Clock insertion, both levels | at most 5.1 ns | 3.504 ns slow, 1.544 ns fast | 3.352 ns slow, 1.488 ns fast | `make clock-insertion` |
| Clock skew, both levels | at most 0.7 ns | 0.636 ns slow, 0.240 ns fast | 0.485 ns slow, 0.184 ns fast | `make clock-insertion` |
| Static IR drop, both levels added | at most 3% per rail | 0.189% (VDD), 0.173% (VSS) | 0.189% (VDD), 0.173% (VSS) | `make ir-share` |
| Power, sustained workload | none | top 222.8 mW, each partition 44.1 mW | top 222.8 mW, each partition 44.1 mW | sign-off, power |
| Top floorplan check | all pass | 85 of 85, west region at 65.88% | 85 of 85, west region at 65.88% | `make top-check-floorplan` |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass, mutants open | SIGNOFF FAIL, 26 checks pass; clocks fails, slack and mutants open, and electrical fails only on the stale pending row of run 16 (19 of 19 items pass; with the row removed, electrical passes and clocks is open) | sign-off of `tda_top` |
| Top with the ECO partition | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass, mutants open (power 223.0 mW) | SIGNOFF FAIL, 26 checks pass, as the top (power 222.9 mW) | sign-off of `tda_top_eco` |
| Flat timing across both levels | every path passes | passes in both modes at both corners; least setup 0.038 ns, least hold 0.050 ns, least hop setup 0.357 ns and hold 0.472 ns; with the ECO partition every group within 17 ps | fails only on the top's own setup (-0.323 ns, func slow); every partition hop passes, least hop setup 0.356 ns and hold 0.472 ns | `make flat-timing`, `make flat-timing-eco` |
| Scan shift and four-state simulation | pass | pass, 7 chains | pass, 7 chains | `make scan-shift`, `make four-state` |
| Build from an empty folder | every level signs off | partitions pass, also with `--release`; both top levels SIGNOFF OPEN on mutants alone | partitions pass; the top misses as above (open) | `make signoff` |
| Closed-loop tracking | within 0.5 cell over 200 turns | run 18's RTL: 12.7 cells (fails); revised RTL at HEAD: 0.056 cell on the reference model, which the bench matches on the RTL | 12.7 cells (fails) | `make track-loop`; bench run `test=tracker` |
| Top's own logic, revised RTL | at most 51,000 cells | 49,380 logic cells (synthesized and placed, not routed) | | synthesis record 10 |

## State

The design is not signed off, and release 1.0 is not declared.

Top run 18 is a build of every level from an empty folder at `5be79ca`, the
first with the route ECO stage (run record of top run 18). The partition and
its ECO give SIGNOFF PASS, also with `--release`. The top repeated run 17 at
every stage up to the ECO stage, and its final DEF and netlist are identical
to those of run 17e. The end of a session stopped the top's sign-off during
DRC, and it was run again by hand in the same build folder. The top and the
top with the ECO partition give SIGNOFF OPEN with 29 checks passed: setup
meets by 0.038 ns at slow and hold by 0.050 ns at fast, all 19 electrical
items and 16 clock items pass, DRC and LVS pass, and only mutants are open.
Flat timing passes at both levels, with the frozen and with the ECO
partition, and clock skew is 0.636 ns at slow against the 0.7 ns limit,
over the specification's 0.5 ns budget. The stage sizes up a clock leaf
driver over the slew target, delays the clock of flops that still miss
setup within 0.15 ns of the latest top register, and clocks the flops that
start those paths one or two tree levels earlier (specification, section
8.2). Mutants are at 24 of 30 against 26 in runs 17, 17e and 18, and no
stimulus within the interface specification tells the six survivors apart.

The tracker of run 18's RTL is not bounded in closed loop (DR-18, 12.7
cells in 200 turns). The RTL changed after the freeze for this alone
(commits `ab20568`, `718f5a6` and `ae32c13`): one product per lag into
35-bit sums, a least-squares fit on each side of lag 0 with its vertex at
1/64 lag for the choice and 1/4096 lag for the tracker, turns without a
measured vertex coasting on a rate held to 1/4 cell per turn, and the
spiral's mean advance taken off (specification, sections 4.2 to 4.5). The
changed sections were reviewed before the RTL (design review findings,
section 10). The reference model follows them bit for bit, and `make
track-loop` passes on it (0.056 cell at zero drift and 0.054 cell at 1/4
lag per turn over 200 turns). On the RTL every bench run passes, with the
tracker run extended by 33 closed-loop updates at 1/4 lag per turn, and the
unit testbench of the tracker (313 checks, expected values computed from the
formulas apart from the model) passes. The top's own logic falls to 49,380
cells. The revised RTL was taken to a first detailed route (top run 19p): -0.412
ns placed and -0.918 ns at global route at slow, against -0.309 and
-0.582 ns in run 18, with no overflow and the failing paths outside the
tracker, but -2.846 ns on the extracted first route against -0.478 ns,
with 10% more wire and 17% cell growth in placement against the
floorplan's 10%. The run was stopped in its first repair round. Sized for
17% growth, the same netlist came to -0.655 ns at global route with 15%
less wire (top run 19q), and the flow now sizes the region so. No
signed-off layout holds the revised RTL, and the RTL is not declared frozen again. The next step is a
build from an empty folder on it. The correlation uses new pixel 0 alone,
where the requirements name the overlapping half (pixels 0 and 1), because
pixel 1 could score only the negative lags (DR-61). On low-contrast and
gradient texture of 1 to 3 LSB per pixel, a bias of about 0.05 lag per turn
at a drift of 1/4 lag per turn remains, which probes traced to the noise
and the half-LSB rounding of the held samples (specification, section 4.5).

The RTL was frozen at commit `21476cf`. Commit `07b60a3` changed it after
the freeze for the CORDIC's first stage alone, because sizing after
routing could not shorten that path and the ceiling of 51,000 cells left
no room for a delay mapping of the old chain; `make restructure-compare`
proves the changed unit equal to the unit of `21476cf` register by
register. The RTL was frozen again at `07b60a3`, which top runs 17, 17e
and 18 hold.

The late change (full-scale pixels add nothing) is a patch in `eco/` and a
metal-only ECO on the partition's database (`flow/eco/`, 13 spare cells, no
cell added), signed off by `signoff/tda_chan_eco.toml`; it gave SIGNOFF PASS
in run 17's build. A stricter copy of the kit's antenna deck, which counts a
diode only from the layer that joins it, was written by hand outside the
repository and run on top run 13e's GDS. It marks two gates at cumulative
ratios of 200.7 and 210.2 against 200, one in the top and one in the
partition; the sign-off antenna check passes on the same GDS. It was not
run on runs 16 and 17. On top run 17e's GDS the same deck, written again
by hand outside the repository, took 56 minutes and marks two gates, both
in the top's west region, at cumulative ratios of 210.2 and 202.5 against
200; the sign-off antenna check passes there too.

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
| `make restructure-compare` | each restructured unit of `07b60a3` (the RTL of top runs 17 to 18) against the frozen RTL of `0e28ba5` by random simulation, the CORDIC's carry-select first stage proven equal to the unit of `21476cf` register by register, and an altered copy of each that must fail (needs the repository's history) |
| `make cordic-accuracy`, `make track-loop` | the CORDIC's position error over every angle, and the tracker in closed loop |
| `make track-candidates`, `make track-candidates-review`, `make track-candidates-bins` | tables of the peak measurements studied for the revised tracker (a study on the model, not a check); the review run also stops when the reference model's measurement differs from the study's `segment-mean` other than by the rules that the design review, section 10, added, which was not shown failing on a bad input |
| `make eco-check`, `make chan-eco`, `make top-eco` | the late change: patched benches, the partition ECO and the top reassembled with it |
| `make signoff` | every level to GDS, the sign-off command at every level and the checks above (outside CI, hours) |

Each check above, the study tables aside, has a target with the suffix
`-fault` that shows it failing on a bad input.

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
