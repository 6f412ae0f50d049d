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

![Top level after routing (top run 20, a build from an empty folder on the revised tracker RTL): the west region with the two history SRAMs, and u_chan0 to u_chan3](runs/tda_top_20_final.png)

Run 21's layout, which misses setup and the skew limit, is in `runs/tda_top_21_final.png`.

The routed partition is shown in `runs/tda_chan_final.png`. The picture is
written by `flow/common/image.tcl` from run 20's final database at 4 um a
pixel.

## Targets and Results

The table gives each target of the specification against two builds of
every level from an empty folder by `make signoff SIGNOFF_RECORD=--record`,
each on a fresh clone. Top run 20 at `ce8d0fc` holds the revised tracker
RTL, which is frozen again at `ae32c13`. Top run 18 at
`5be79ca` holds the RTL before the revised tracker. Run 18's top sign-off
was stopped by the end of a session during DRC and run again by hand in the
same folder. `runs/signoff.csv`, written by the sign-off command's
`--record`, holds the figures of run 20 at every level, the partition's equal
to run 18's. Top run 21 at `44a7024` is not such a build: it is run 20's
folder, copied, with the top built again from its floorplan on the flow's
fixes for run 20's two failed checks (run record of top run 21). Its top
sign-off was still running when these records were written.

| Target | Limit | Run 20 (`ce8d0fc`) | Run 21 (`44a7024`) | Run 18 (`5be79ca`) | Source |
|---|---|---|---|---|---|
| Throughput, strips whose updates all reach the grid | at least 200 per 1,000 cycles | 200 | as run 20 (same RTL) | 200 | bench run `test=workload` |
| Pixel to its last grid update, `u_chan3` | at most 12 cycles | 11 | as run 20 (same RTL) | 11 | `make latency` |
| Closed-loop tracking, 200 turns | within 0.5 cell | 0.056 cell at zero drift, 0.054 cell at 1/4 lag per turn, ascending and descending scans alike (reference model, matched bit for bit by the RTL in bench run `test=tracker`) | as run 20 (same RTL) | 12.7 cells (fails) | `make track-loop`; bench run `test=tracker` |
| Bench runs on the RTL | all pass | 16 of 16 | as run 20 (same RTL) | 16 of 16 | sign-off, bench |
| Mutants caught, all modules | at least 26 of 30 | 24 of 30 (open) | as run 20 (same RTL) | 24 of 30 (open) | sign-off, mutants |
| Mutants caught, control logic | at least 14 of 20 | 16 of 20; 17 of 20 on the bench at HEAD | as run 20 (same RTL) | 16 of 20 | sign-off, mutants |
| Top's own logic, synthesized | at most 51,000 cells | 49,380 logic cells | as run 20 (same synthesis) | 50,754 logic cells | sign-off, size; synthesis record 9 and 10 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | run 20's partition, not run again | SIGNOFF PASS, 29 checks; 30 with `--release` | sign-off of `tda_chan` |
| Partition ECO sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | run 20's partition ECO, not run again | SIGNOFF PASS, 30 checks; 31 with `--release` | sign-off of `tda_chan_eco` |
| Top setup, slow, extracted | WNS 0 | pass, +0.093 ns (func slow), TNS 0 | fails, -0.351 ns (TNS -1.364 ns) on the final database and in flat timing | pass, +0.038 ns (func slow), TNS 0 | sign-off, slack |
| Top hold, every corner, extracted | WNS 0 | pass, least +0.034 ns (fast) | pass in flat timing, least +0.045 ns (fast) | pass, least +0.050 ns (fast) | sign-off, slack; flat timing |
| Top electrical items | all pass | 19 of 19 | 19 of 19 | 19 of 19 | sign-off, electrical |
| Top clock items | all pass | 16 of 16 | 16 of 16 | 16 of 16 | sign-off, clocks |
| Top DRC and LVS | clean | DRC 3 of 3, LVS 11 of 11 | still running at landing; routing 5 of 6, one net of the route ECO open | DRC 3 of 3, LVS 11 of 11 | sign-off |
| Clock insertion, both levels | at most 5.1 ns | 3.790 ns slow, 1.682 ns fast | 3.611 ns slow, 1.591 ns fast | 3.504 ns slow, 1.544 ns fast | `make clock-insertion` |
| Clock skew, both levels | at most 0.7 ns | 0.846 ns slow (fails), 0.373 ns fast | 0.731 ns slow (fails), 0.282 ns fast | 0.636 ns slow, 0.240 ns fast | `make clock-insertion` |
| Static IR drop, both levels added | at most 3% per rail | 0.2096% (VDD), 0.1828% (VSS) | not in at landing | 0.189% (VDD), 0.173% (VSS) | `make ir-share` |
| Power, sustained workload | none | top 226.0 mW, each partition 44.1 mW | not in at landing | top 222.8 mW, each partition 44.1 mW | sign-off, power |
| Top floorplan check | all pass | 84 of 85, west region at 62.93% against 66% +/- 2 (fails) | 85 of 85, west region at 65.03% | 85 of 85, west region at 65.88% | `make top-check-floorplan` |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass, mutants open | running at landing; slack, routing and parasitics failed | SIGNOFF OPEN, 29 checks pass, mutants open | sign-off of `tda_top` |
| Top with the ECO partition | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass, mutants open (power 226.2 mW) | running at landing; slack, routing and parasitics failed | SIGNOFF OPEN, 29 checks pass, mutants open (power 223.0 mW) | sign-off of `tda_top_eco` |
| Flat timing across both levels | every path passes | passes in both modes at both corners; least setup 0.093 ns, least hold 0.034 ns, least hop setup 0.376 ns and hold 0.521 ns; with the ECO partition each session's worst within 1 ps | fails in func slow on the top's setup (-0.351 ns); every hop passes, least hop setup 0.332 ns and hold 0.491 ns | passes in both modes at both corners; least setup 0.038 ns, least hold 0.050 ns, least hop setup 0.357 ns and hold 0.472 ns; with the ECO partition every group within 17 ps | `make flat-timing`, `make flat-timing-eco` |
| Scan shift and four-state simulation | pass | pass, 7 chains | pass, 7 chains | pass, 7 chains | `make scan-shift`, `make four-state` |
| Build from an empty folder | every level signs off | partitions pass; both top levels SIGNOFF OPEN on mutants alone; `make signoff` fails on the top's floorplan check and clock skew | not one: run 20's folder copied, the top rebuilt from its floorplan | partitions pass, also with `--release`; both top levels SIGNOFF OPEN on mutants alone | `make signoff` |

## State

The design is not signed off, and release 1.0 is not declared. Three
items keep it from sign-off. At the top, 24 of 30 mutants over all modules
are caught against 26, and no stimulus within the interface specification
tells the six survivors apart at the ports (`signoff/pending`, row
`tda_top:mutants:all`). Three rounds of better tests reached this figure,
and the draw and the design stay as they are. On top run 20, the clock skew
across both levels and the west region's utilization miss their limits
(below). Top run 21 fixed the region (65.03%) and bounded the route ECO's
clock delays by the skew limit, and then missed both setup (-0.351 ns on
the CORDIC's step rounding) and, by 0.031 ns, the skew (0.731 ns), so on
the revised tracker RTL the top has not met setup and the skew limit in
one layout (`signoff/pending`, rows `top_setup` and `clock_skew`).

Top run 20 is a build of every level from an empty folder at `ce8d0fc`
on the revised tracker RTL, run without a change of checkout (run record of
top run 20). The partition and its ECO give SIGNOFF PASS and repeat run 18's
layout. The top's west region was sized for 17% placed growth. Its first
repair round routed two nets of the CORDIC's rounding around a crowded
area and fell to -1.715 ns, the later rounds sized it back to -0.553 ns, and
the route ECO stage closed setup with five clock buffers on three flops and
nine launch moves. At sign-off, setup meets by 0.093 ns at slow and hold by
0.034 ns at fast, every electrical and clock item passes, and DRC and LVS
are clean. The top and the top with the ECO partition give SIGNOFF OPEN
with 29 checks passed and only mutants open. Two project checks fail on
this layout. The clock skew across both
levels is 0.846 ns at slow against the 0.7 ns limit, because the route
ECO's clock delays are bounded from the latest top register and not from
the earliest register of either level, on a balanced tree already at
0.688 ns. The west region holds 62.93% against the specification's
66% +/- 2, because the cells grew by 12% and not by 17%.
Run 18, on the earlier RTL, passed both. The floorplan check reads the
region after global placement (`4_2_scan.odb`), where it holds 62.93%; on
run 20's final database it holds 66.40%.

Top run 21 is run 20's folder, copied, with the top built again from its
floorplan at `44a7024` (run record of top run 21). The west region is
sized for 14% placed growth and holds 65.03%, so the top floorplan check
passes 85 of 85. The top's tree target is moved earlier by 0.15 ns, and
the route ECO holds its clock delays within 0.68 ns of the earliest
register of either level, measured without derates. The tree clocked the
step rounding's capture flop 0.3 ns before its launching flops, the first
route read -1.074 ns, the four repair rounds held -0.739 ns, and the ECO's
window stopped the capture clock's delay short: setup misses by 0.351 ns
on the final database and in flat timing, where every partition hop
passes. The skew is 0.731 ns at slow, because the ECO timed its new clock
buffers before they were placed and routed and put the latest delayed
flop 0.087 ns early; the window's margin is now 0.11 ns, which no build
has run. The route ECO also left one of its new clock nets unrouted,
which sign-off's routing and parasitics groups found and the flow's own
checks did not. The top's sign-off runs of run 21 were still running in
DRC, LVS and mutants when these records were written; slack, routing and
parasitics had failed, and 20 groups had passed. Meeting setup within the skew limit needs the step
rounding's path shortened in the datapath, an RTL change after the freeze
that was not started.

The RTL was frozen at commit `21476cf`, and changed after the freeze twice.
Commit `07b60a3` restructured the CORDIC's first stage alone, and `make
restructure-compare` proves the changed unit equal to the unit of
`21476cf` register by register. Commits `ab20568`, `718f5a6` and `ae32c13`
revised the tracker (DR-18), because the tracker of the earlier RTL was not
bounded in closed loop (12.7 cells in 200 turns). It now forms one product
per lag into 35-bit sums, fits a least-squares parabola on each side of lag
0 with its vertex at 1/64 lag for the choice and 1/4096 lag for the
tracker, lets turns without a measured vertex coast on a rate held to 1/4
cell per turn, and takes the spiral's mean advance off (specification,
sections 4.2 to 4.5). The changed sections were reviewed before the RTL
(design review findings, section 10), and the reference model follows them
bit for bit. The RTL was frozen again at `ae32c13`, which top runs 20 and 21
hold. Two later changes keep every output the same in every cycle and move
a path that missed setup out of its cycle: `67936e6` copies the triple of
`PIXEL_STEP` with it from the APB side and registers the spiral's products
`PITCH` x turns in carry-save form (the two paths of run 21 before its route
ECO), and `2724117` registers the lag matrix's pair differences beside its
samples (the correlator's path of run 22). `make restructure-compare`
compares each changed unit with the one before it cycle by cycle and fails
on an altered copy, and the bench passes 16 of 16 runs. The RTL is frozen
again at `2724117`, which top run 23 holds.

On the RTL every bench run passes. The tracker run holds 33 closed-loop
updates at 1/4 lag per turn on an ascending scan and 13 on a descending one
(DR-74), each compared with the reference model after every update. The
unit testbench of the tracker (313 checks, expected values computed from the
formulas apart from the model) passes. The correlation uses new pixel 0
alone, where the requirements name the overlapping half (pixels 0 and 1),
because pixel 1 could score only the negative lags (DR-61). On low-contrast
and gradient texture of 1 to 3 LSB per pixel, a bias of about 0.05 lag per
turn at a drift of 1/4 lag per turn remains, which probes traced to the
noise and the half-LSB rounding of the held samples (specification, section
4.5).

The late change (full-scale pixels add nothing) is a patch in `eco/` and a
metal-only ECO on the partition's database (`flow/eco/`, 13 spare cells, no
cell added), signed off by `signoff/tda_chan_eco.toml`. A stricter copy of
the kit's antenna deck, which counts a diode only from the layer that joins
it, was written by hand outside the repository and run on run 20's top
layout (run 19r's GDS, whose DEF is the same). It took 41 minutes and marks
three gates of the top's west region at cumulative ratios of 210.2, 202.5
and 200.6 against 200. The sign-off antenna check passes on the same GDS,
and no repair was made. On top run 17e's GDS the same deck marked two gates,
at 210.2 and 202.5.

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
| `make restructure-compare` | each restructured unit of `07b60a3` (the RTL of top runs 17 to 18) against the frozen RTL of `0e28ba5` by random simulation, the CORDIC's carry-select first stage proven equal to the unit of `21476cf` register by register, the checkout's spiral unit, configuration copy with CORDIC, and lag matrix against those of `db11f3d` and `f30a91d` cycle by cycle, and an altered copy of each that must fail (needs the repository's history) |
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
