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

![Top level after routing (top run 17, the build from an empty folder): the west region with the two history SRAMs, and u_chan0 to u_chan3](runs/tda_top_17_final.png)

The routed partition is shown in `runs/tda_chan_final.png`. The picture is
written by `flow/common/image.tcl` from run 17's final database at 4 um a
pixel.

## Targets and Results

The table gives each target of the specification against two builds. Top
run 17 is the build of every level from an empty folder by
`make signoff SIGNOFF_RECORD=--record` on a fresh clone at `eb4c62d`, run
once without a stop; `runs/signoff.csv` holds its recorded figures at all
four levels. Its last commit that changes a build input is `0166713`; the
commits after it change records alone. Top run 13e is the best top
database: top run 13's routed database with the sizing round of the route
stage run on it by hand in a copy of run 13's build folder, signed off at
`3fcb591`. The repository does not rebuild run 13e.

| Target | Limit | Run 17 (empty folder) | Run 13e (best) | Source |
|---|---|---|---|---|
| Throughput, strips whose updates all reach the grid | at least 200 per 1,000 cycles | 200 | 200 | bench run `test=workload` |
| Pixel to its last grid update, `u_chan3` | at most 12 cycles | 11 | 11 | `make latency` |
| Bench runs on the RTL | all pass | 16 of 16 | 16 of 16 | sign-off, bench |
| Mutants caught, all modules | at least 26 of 30 | 24 of 30 (open) | 23 of 30 (open) | sign-off, mutants |
| Top's own logic, synthesized | at most 51,000 cells | 50,754 logic cells | 50,964 logic cells | sign-off, size; synthesis record 9 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | sign-off of `tda_chan` |
| Partition ECO sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | sign-off of `tda_chan_eco` |
| Top setup, slow, extracted | WNS 0 | -0.323 ns on 2 of 14,755 endpoints, TNS -0.41 ns (open) | +0.032 ns | sign-off, slack |
| Top hold, every corner, extracted | WNS 0 | pass, least +0.050 ns (fast) | pass, least +0.037 ns (fast) | sign-off, slack; flat timing |
| Top electrical items | all pass | 19 of 19 | 19 of 19 | sign-off, electrical |
| Top clock items | all pass | 14 of 16: three clock pins of one history SRAM register at 160 ps against 150 ps at the typical corner (open) | 16 of 16 | sign-off, clocks |
| Top DRC and LVS | clean | DRC 3 of 3, LVS 11 of 11 | DRC 3 of 3, LVS 11 of 11 | sign-off |
| Clock insertion, both levels | at most 5.1 ns | 3.352 ns slow, 1.488 ns fast | 3.511 ns slow, 1.576 ns fast | `make clock-insertion` |
| Clock skew, both levels | at most 0.7 ns | 0.485 ns slow, 0.184 ns fast | 0.656 ns slow, 0.275 ns fast | `make clock-insertion` |
| Static IR drop, both levels added | at most 3% per rail | 0.189% (VDD), 0.173% (VSS) | 0.207% (VDD), 0.193% (VSS) | `make ir-share` |
| Power, sustained workload | none | top 222.8 mW, each partition 44.1 mW | top 221.0 mW, each partition 44.0 mW | sign-off, power |
| Top floorplan check | all pass | 85 of 85, west region at 65.88% | 85 of 85, 65.40% (run 13) | `make top-check-floorplan` |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 26 checks pass; clocks fails, slack and mutants open, and electrical fails only on the stale pending row of run 16 (19 of 19 items pass; with the row removed, electrical passes and clocks is open) | SIGNOFF OPEN, 29 checks pass, mutants open | sign-off of `tda_top` |
| Top with the ECO partition | SIGNOFF PASS | SIGNOFF FAIL, 26 checks pass, as the top (power 222.9 mW) | SIGNOFF OPEN, 29 checks pass, mutants open | sign-off of `tda_top_eco` |
| Flat timing across both levels | every path passes | fails only on the top's own setup (-0.323 ns, func slow); every partition hop passes, least hop setup 0.356 ns and hold 0.472 ns | passes; least hop setup 0.242 ns and hold 0.523 ns | `make flat-timing` |
| Scan shift and four-state simulation | pass | pass, 7 chains | pass, 7 chains | `make scan-shift`, `make four-state` |
| Build from an empty folder | every level signs off | partitions pass; the top misses as above (open) | not built so | `make signoff` |
| Closed-loop tracking | error bounded | not bounded, 12.7 cells in 200 turns (open) | same RTL | `make track-loop` |

## State

The design is not signed off, and release 1.0 is not declared.

Top run 17 is the build of every level from an empty folder at `eb4c62d`,
started once and run to its end without a stop or a change of checkout. The
partition and its ECO give SIGNOFF PASS with the same figures as in run 16.
The CORDIC's first stage, which held the top's worst paths in runs 13 to
16, now meets setup by 2.029 ns: edge 3 forms both candidates of rotations
2 and 3 as additions of constants and selects one (specification, section
2.1; synthesis record, section 9; DR-44). Every history SRAM pin meets its
slew limit, since the first repair round sizes the drivers of macro inputs
on the extracted route, and the west region, sized for 10% growth, passes
the floorplan check at 65.88%. The top misses setup by 0.323 ns on two
endpoints, the carry of the step's rounding sum in the CORDIC's scaling,
and three clock pins of one history SRAM register are 7% over the typical
corner's clock slew limit. The run record of top run 17 gives the figures
and causes, and `signoff/pending` lists each open item with its best
figure.

Top run 13e remains the only top database that meets setup and hold at
every corner in the sign-off command (setup +0.032 ns, hold +0.037 ns), with
flat timing passing. It stays open on mutants alone. It came from run 13's
build folder, copied, with stages redone at later commits and the sizing
round, the final stage and the reassembly with the ECO partition run by
hand (run records of top runs 12 and 13 and of top runs 13d, 13e and 14).
Mutants are at 24 of 30 against 26 in run 17, and no stimulus within the
interface specification tells the six survivors apart. The closed-loop
tracker error is not bounded (DR-18), and the correlator change that would
bound it was not made.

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
run on runs 16 and 17.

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
