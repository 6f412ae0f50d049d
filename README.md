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

Run 23's layout, on the RTL frozen at `2724117` in a copied folder, is in `runs/tda_top_23_final.png`.

The routed partition is shown in `runs/tda_chan_final.png`. The picture is
written by `flow/common/image.tcl` from run 20's final database at 4 um a
pixel.

## Targets and Results

The table gives each target of the specification against two builds of
every level from an empty folder by `make signoff SIGNOFF_RECORD=--record`,
each on a fresh clone. Top run 20 at `ce8d0fc` holds the revised tracker
RTL, which was frozen again at `ae32c13`. Top run 18 at
`5be79ca` holds the RTL before the revised tracker. Run 18's top sign-off
was stopped by the end of a session during DRC and run again by hand in the
same folder. `runs/signoff.csv`, written by the sign-off command's
`--record`, holds the figures of run 20 at every level, the partition's equal
to run 18's. Top run 23 at `2724117` is not such a build: it is the folder
of trial 22d, which built the top through its clock tree on the RTL frozen
again at `2724117`, with the top built from its global route on (run
record of top run 23). Its top sign-off was still running in DRC when
these records were written, and its figures are those of its final stage,
of the project's checks and of the sign-off groups that had ended.

| Target | Limit | Run 20 (`ce8d0fc`) | Run 23 (`2724117`) | Run 18 (`5be79ca`) | Source |
|---|---|---|---|---|---|
| Throughput, strips whose updates all reach the grid | at least 200 per 1,000 cycles | 200 | 200 | 200 | bench run `test=workload` |
| Pixel to its last grid update, `u_chan3` | at most 12 cycles | 11 | 11 | 11 | `make latency` |
| Closed-loop tracking, 200 turns | within 0.5 cell | 0.056 cell at zero drift, 0.054 cell at 1/4 lag per turn, ascending and descending scans alike (reference model, matched bit for bit by the RTL in bench run `test=tracker`) | as run 20 (the tracker's RTL is unchanged) | 12.7 cells (fails) | `make track-loop`; bench run `test=tracker` |
| Bench runs on the RTL | all pass | 16 of 16 | 16 of 16 | 16 of 16 | sign-off, bench |
| Mutants caught, all modules | at least 26 of 30 | 24 of 30 (open) | 24 of 30 (open), the same six survivors | 24 of 30 (open) | sign-off, mutants |
| Mutants caught, control logic | at least 14 of 20 | 16 of 20; 17 of 20 on the bench at HEAD | 17 of 20 | 16 of 20 | sign-off, mutants |
| Top's own logic, synthesized | at most 51,000 cells | 49,380 logic cells | passes (size 2 of 2) | 50,754 logic cells | sign-off, size; synthesis record 9 and 10 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | run 20's partition, not run again | SIGNOFF PASS, 29 checks; 30 with `--release` | sign-off of `tda_chan` |
| Partition ECO sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | run 20's partition ECO (same DEF), not run again | SIGNOFF PASS, 30 checks; 31 with `--release` | sign-off of `tda_chan_eco` |
| Top setup, slow, extracted | WNS 0 | pass, +0.093 ns (func slow), TNS 0 | pass, +0.050 ns on the final database and in flat timing; sign-off slack 42 of 42 | pass, +0.038 ns (func slow), TNS 0 | sign-off, slack |
| Top hold, every corner, extracted | WNS 0 | pass, least +0.034 ns (fast) | pass, least +0.037 ns (fast) | pass, least +0.050 ns (fast) | sign-off, slack; flat timing |
| Top electrical items | all pass | 19 of 19 | 19 of 19 | 19 of 19 | sign-off, electrical |
| Top clock items | all pass | 16 of 16 | 16 of 16 | 16 of 16 | sign-off, clocks |
| Top DRC and LVS | clean | DRC 3 of 3, LVS 11 of 11 | routing 6 of 6; LVS 11 of 12 with the partition's sign-off report missing from the folder, 11 of 11 run again with it; DRC still running at landing | DRC 3 of 3, LVS 11 of 11 | sign-off |
| Clock insertion, both levels | at most 5.1 ns | 3.790 ns slow, 1.682 ns fast | 3.413 ns slow, 1.526 ns fast | 3.504 ns slow, 1.544 ns fast | `make clock-insertion` |
| Clock skew, both levels | at most 0.7 ns | 0.846 ns slow (fails), 0.373 ns fast | 0.541 ns slow, 0.221 ns fast; level means 0.177 ns apart | 0.636 ns slow, 0.240 ns fast | `make clock-insertion` |
| Static IR drop, both levels added | at most 3% per rail | 0.2096% (VDD), 0.1828% (VSS) | not in at landing (sign-off IR group 2 of 2) | 0.189% (VDD), 0.173% (VSS) | `make ir-share` |
| Power, sustained workload | none | top 226.0 mW, each partition 44.1 mW | not in at landing (sign-off power 4 of 4) | top 222.8 mW, each partition 44.1 mW | sign-off, power |
| Top floorplan check | all pass | 84 of 85, west region at 62.93% against 66% +/- 2 (fails) | 84 of 85, west region at 63.50% against 66% +/- 2 (fails) | 85 of 85, west region at 65.88% | `make top-check-floorplan` |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass, mutants open | running in DRC at landing; 26 groups passed, mutants open, LVS failed on the missing partition report | SIGNOFF OPEN, 29 checks pass, mutants open | sign-off of `tda_top` |
| Top with the ECO partition | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass, mutants open (power 226.2 mW) | SIGNOFF FAIL: 24 groups passed, mutants open, DRC, LVS, power, IR and levels failed on the missing partition reports | SIGNOFF OPEN, 29 checks pass, mutants open (power 223.0 mW) | sign-off of `tda_top_eco` |
| Flat timing across both levels | every path passes | passes in both modes at both corners; least setup 0.093 ns, least hold 0.034 ns, least hop setup 0.376 ns and hold 0.521 ns; with the ECO partition each session's worst within 1 ps | passes in both modes at both corners; least setup 0.050 ns, least hold 0.037 ns, least hop setup 0.329 ns and hold 0.437 ns; with the ECO partition each session's worst within 1 ps | passes in both modes at both corners; least setup 0.038 ns, least hold 0.050 ns, least hop setup 0.357 ns and hold 0.472 ns; with the ECO partition every group within 17 ps | `make flat-timing`, `make flat-timing-eco` |
| Scan shift and four-state simulation | pass | pass, 7 chains | pass, 7 chains | pass, 7 chains | `make scan-shift`, `make four-state` |
| Build from an empty folder | every level signs off | partitions pass; both top levels SIGNOFF OPEN on mutants alone; `make signoff` fails on the top's floorplan check and clock skew | not one: trial 22d's folder, the top built from its global route on | partitions pass, also with `--release`; both top levels SIGNOFF OPEN on mutants alone | `make signoff` |

## State

The design is not signed off, and release 1.0 is not declared. At the top,
24 of 30 mutants over all modules are caught against 26, and no stimulus
within the interface specification tells the six survivors apart at the
ports (`signoff/pending`, row `tda_top:mutants:all`). Three rounds of better
tests reached this figure, and the draw and the design stay as they are;
the draw of the RTL at `2724117` has the same six survivors. No build from
an empty folder holds the RTL and the flow at HEAD (row `clean_build`). On
top run 20, the last such build, the clock skew across both levels and the
west region's utilization miss their limits (below). Top run 23, on the
RTL at `2724117` in a copied folder, meets setup and hold on its final
database and in flat timing, passes the clock insertion check (skew
0.541 ns) and fails the top floorplan check (63.50%); its sign-off is in
the run record of top run 23 as far as it had run when these records were
written.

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
floorplan at `44a7024` (run record of top run 21). Its west region holds
65.03% and passes the top floorplan check, and its route ECO holds the
clock delays within the skew window. It missed setup by 0.351 ns on the
CORDIC's step rounding, the skew by 0.031 ns (0.731 ns), and its route ECO
left one clock net without wires, which sign-off's routing, parasitics and
LVS groups found.

Top run 22 is run 21's folder, copied, with the top built again from its
synthesis at `67936e6`, and run 21's two configuration paths no longer
appear (run record of top run 22). The triple of `PIXEL_STEP` is copied
with it from the APB side, and the spiral's products `PITCH` x turns are
registered in carry-save form. The correlator's cycle, from the lag
matrix's copy of the old samples through the interpolation, the step's
select and 4n - w, then missed by 2.742 ns at global route and 5.813 ns at
the first route, where three of its nets took detours of 101 to 172 fF
beside the north history SRAM. The run was stopped in its first repair
round. Of three trials judged at placement and after the clock tree, the
one that registers the lag matrix's pair differences beside its samples
placed with no setup miss and read +0.024 ns after the tree, and it is in
`2724117`. The route ECO stage now checks every signal net for wires and
routes a net without wires again as a new net, which on run 21's database
routes the open clock net with no DRC marker.

Top run 23 is trial 22d's folder with the top built from its global route
on at `2724117`, the RTL frozen again, and the flow of `f30a91d` (run record
of top run 23). The first route read -0.435 ns (run 21: -1.074 ns), the
repair rounds came to -0.109 ns on the peak finder's work register, and the
route ECO delayed five of its flops with six clock buffers, within a skew
window that it measured at 0.502 ns before its changes; no net was left
without wires. The final database meets setup by 0.050 ns at slow and hold
by 0.037 ns at fast, with no DRC marker. The west region holds 63.50%
after global placement, below the floorplan check's 66% +/- 2, because the
cells grew by 8.4% against the 14% that the region was sized for; the flow
at HEAD sizes it for 10%, which no build has run. Flat timing passes in both modes at both corners, with
every hop (least hop setup 0.329 ns, hold 0.437 ns), and the clock
insertion check passes: skew 0.541 ns at slow against 0.7 ns, the level
means 0.177 ns apart, within the 0.2 ns budget. Scan shift, four-state
simulation and the pixel latency pass. The top's sign-off passed 26
groups, slack, clocks, electrical, routing, power and IR among them, and
was still in DRC when these records were written; mutants are open at 24
of 30 with the same six survivors. One LVS item of the top and five groups
of the top with the ECO partition (DRC, LVS, power, IR, levels) failed
because the copied folder lacked the partition levels' sign-off reports;
with run 20's partition reports copied in, the top's LVS passes 11 of 11
(run record of top run 23, section 3).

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
bench, coverage, mutants) and of the partition, the unit testbenches, the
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
| `make copy-cdc`, `make copy-cdc-fault` | the copy between the clocks with a reset of one domain just before the capturing edge, and the same bench on the copy of `7bb463f`, which must fail (needs the repository's history) |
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
