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

![Top level after routing (top run 17e, the route ECO stage on run 17's build): the west region with the two history SRAMs, and u_chan0 to u_chan3](runs/tda_top_17e_final.png)

The routed partition is shown in `runs/tda_chan_final.png`. The picture is
written by `flow/common/image.tcl` from run 17e's final database at 4 um a
pixel.

## Targets and Results

The table gives each target of the specification against two top
databases. Top run 17 is the build of every level from an empty folder by
`make signoff SIGNOFF_RECORD=--record` on a fresh clone at `eb4c62d`, run
once without a stop. Top run 17e is run 17's build folder, copied, with the
top's route ECO stage (`flow/tda_top/route_eco.tcl`, commit `9acd8d0`) run
on run 17's repaired route, then the final stage, the reassembly with the
ECO partition, the sign-off command with `--record` at both top levels and
the project's checks, run by hand at `61d2009`. Run 17e is not a build from
an empty folder; its partition levels are those of run 17.
`runs/signoff.csv`, written by the sign-off command's `--record`, holds run
17e's figures at the two top levels and run 17's at the two partition
levels; run 17's top figures are in its run record.

| Target | Limit | Run 17e (ECO stage on run 17) | Run 17 (empty folder) | Source |
|---|---|---|---|---|
| Throughput, strips whose updates all reach the grid | at least 200 per 1,000 cycles | 200 | 200 | bench run `test=workload` |
| Pixel to its last grid update, `u_chan3` | at most 12 cycles | 11 | 11 | `make latency` |
| Bench runs on the RTL | all pass | 16 of 16 | 16 of 16 | sign-off, bench |
| Mutants caught, all modules | at least 26 of 30 | 24 of 30 (open) | 24 of 30 (open) | sign-off, mutants |
| Top's own logic, synthesized | at most 51,000 cells | 50,754 logic cells | 50,754 logic cells | sign-off, size; synthesis record 9 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (run 17's) | SIGNOFF PASS, 29 checks | sign-off of `tda_chan` |
| Partition ECO sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (run 17's) | SIGNOFF PASS, 30 checks | sign-off of `tda_chan_eco` |
| Top setup, slow, extracted | WNS 0 | pass, +0.038 ns (func slow), TNS 0 | -0.323 ns on 2 of 14,755 endpoints, TNS -0.41 ns (open) | sign-off, slack |
| Top hold, every corner, extracted | WNS 0 | pass, least +0.050 ns (fast) | pass, least +0.050 ns (fast) | sign-off, slack; flat timing |
| Top electrical items | all pass | 19 of 19 | 19 of 19 | sign-off, electrical |
| Top clock items | all pass | 16 of 16 | 14 of 16: three clock pins of one history SRAM register at 160 ps against 150 ps at the typical corner (open) | sign-off, clocks |
| Top DRC and LVS | clean | DRC 3 of 3, LVS 11 of 11 | DRC 3 of 3, LVS 11 of 11 | sign-off |
| Clock insertion, both levels | at most 5.1 ns | 3.504 ns slow, 1.544 ns fast | 3.352 ns slow, 1.488 ns fast | `make clock-insertion` |
| Clock skew, both levels | at most 0.7 ns | 0.636 ns slow, 0.240 ns fast | 0.485 ns slow, 0.184 ns fast | `make clock-insertion` |
| Static IR drop, both levels added | at most 3% per rail | 0.189% (VDD), 0.173% (VSS) | 0.189% (VDD), 0.173% (VSS) | `make ir-share` |
| Power, sustained workload | none | top 222.8 mW, each partition 44.1 mW | top 222.8 mW, each partition 44.1 mW | sign-off, power |
| Top floorplan check | all pass | 85 of 85, west region at 65.88% (run 17's placement) | 85 of 85, west region at 65.88% | `make top-check-floorplan` |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass, mutants open | SIGNOFF FAIL, 26 checks pass; clocks fails, slack and mutants open, and electrical fails only on the stale pending row of run 16 (19 of 19 items pass; with the row removed, electrical passes and clocks is open) | sign-off of `tda_top` |
| Top with the ECO partition | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass, mutants open (power 223.0 mW) | SIGNOFF FAIL, 26 checks pass, as the top (power 222.9 mW) | sign-off of `tda_top_eco` |
| Flat timing across both levels | every path passes | passes in both modes at both corners; least setup 0.038 ns, least hold 0.050 ns, least hop setup 0.357 ns and hold 0.472 ns; with the ECO partition every group within 17 ps | fails only on the top's own setup (-0.323 ns, func slow); every partition hop passes, least hop setup 0.356 ns and hold 0.472 ns | `make flat-timing`, `make flat-timing-eco` |
| Scan shift and four-state simulation | pass | pass, 7 chains | pass, 7 chains | `make scan-shift`, `make four-state` |
| Build from an empty folder | every level signs off | top run 18 at `5be79ca`: partitions pass, also with `--release`; the top gives run 17e's layout, and its sign-off had ended every group but DRC as run 17e when recorded (verdict not recorded) | partitions pass; the top misses as above (open) | `make signoff` |
| Closed-loop tracking | error bounded | not bounded, 12.7 cells in 200 turns (open) | same RTL | `make track-loop` |

## State

The design is not signed off, and release 1.0 is not declared.

Top run 18 is a build of every level from an empty folder at `5be79ca`, the
first with the route ECO stage, started once without a stop (run record of
top run 18). The partition and its ECO give SIGNOFF PASS, also with
`--release`. The top repeated run 17 at every stage up to the ECO stage,
and its final DEF and netlist are identical to those of run 17e. Flat
timing, clock insertion and the other project checks that had ended gave
run 17e's figures. When the records were written the top's sign-off had
ended every group but DRC with run 17e's results (mutants open, all else
passing); its DRC, verdicts and recorded figures were not yet in.

Top run 17e is the best top database. It is top run 17's build folder,
copied, with the top's route ECO stage run on run 17's repaired route and
the later stages and the sign-off run by hand at `61d2009`. The stage sizes
up a clock leaf driver over the slew target, delays the clock of flops that
still miss setup within 0.15 ns of the latest top register, and clocks the
flops that start those paths one or two tree levels earlier (specification,
section 8.2; run record of top run 17e). On run 17 it sized one leaf driver,
delayed three flops with four buffers and moved nine flops' clock pins.
The top and the top with the ECO partition give SIGNOFF OPEN with 29
checks passed: setup meets by 0.038 ns at slow and hold by 0.050 ns at
fast, every clock pin meets the slew limit (138 ps against 150 ps at the
typical corner), all 19 electrical items pass, DRC and LVS pass, and only
mutants are open. Flat timing passes at both levels, with the frozen and
with the ECO partition, and clock skew is 0.636 ns at slow against the
0.7 ns limit, over the specification's 0.5 ns budget.

Top run 17 is the last build of every level from an empty folder, at
`eb4c62d`, started once and run to its end without a stop or a change of
checkout. The partition and its ECO give SIGNOFF PASS. The top misses setup
by 0.323 ns on the carry of the step's rounding sum in the CORDIC's scaling,
and three clock pins of one history SRAM register are 7% over the typical
corner's clock slew limit; the ECO stage of run 17e was written for these
two items. No build from an empty folder has run with the ECO stage, so
`make signoff` from a clean checkout is not shown to sign off the top. Its
commit also puts the top's partition views and flow-only SDC into the
stage stamps by content (`53e9af9`), since a fresh clone on a copy of run
17's folder redid the top from its floorplan on dates alone.

Mutants are at 24 of 30 against 26 in runs 17 and 17e, and no stimulus
within the interface specification tells the six survivors apart. The
closed-loop tracker error is not bounded (DR-18). A correction of the
correlator's score and of the peak was derived on the reference model and
reviewed (specification, section 4.5, and the design review findings,
section 9). On the model it keeps the error within half a cell in the
scenarios of the bounded check over 2,000 updates at two of three seeds
(0.564 cell at the third), and at zero drift on low-contrast and gradient
texture in turns of 256 bins, but it keeps a bias of about 0.05 lag per
turn on that texture at a drift of 1/4 lag per turn. It is not in the RTL.

The RTL was frozen at commit `21476cf`. Commit `07b60a3` changed it after
the freeze for the CORDIC's first stage alone, because sizing after
routing could not shorten that path and the ceiling of 51,000 cells left
no room for a delay mapping of the old chain; `make restructure-compare`
proves the changed unit equal to the unit of `21476cf` register by
register. The RTL is frozen again at `07b60a3`. Since then only the flow
and the records changed.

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
| `make restructure-compare` | each restructured unit against the frozen RTL of `0e28ba5` by random simulation, the CORDIC's carry-select first stage proven equal to the unit of `21476cf` register by register, and an altered copy of each that must fail (needs the repository's history) |
| `make cordic-accuracy`, `make track-loop` | the CORDIC's position error over every angle, and the tracker in closed loop |
| `make track-candidates`, `make track-candidates-review` | tables of the peak measurements studied for the tracker's planned correction (a study on the model, not a check) |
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
