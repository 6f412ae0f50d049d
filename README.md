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

![Top level after routing (top run 24, on the RTL with the seven mends at the ports): the west region with the two history SRAMs, and u_chan0 to u_chan3](runs/tda_top_24_final.png)

The routed partition is shown in `runs/tda_chan_final.png`. Both pictures
are written by `flow/common/image.tcl` from the final database at 4 um a
pixel.

## Targets and Results

The table gives each target of the specification against top run 24, the
build of the RTL at `c67fca9`, and top run 23, the layout of the RTL frozen
at `2724117` before the mends. Run 24's folder started empty. The partition
was built there at `7bb463f`, whose partition files and flow are those of
`c67fca9`, and `make signoff SIGNOFF_LEVELS="tda_top tda_top_eco"` then
built the top from its synthesis at `c67fca9`. `make signoff
SIGNOFF_RECORD=--record` in the same folder at `6ab4aa9`, whose design
files are those of `c67fca9` with later tests, found every stage up to date
and signed off all four levels (run record of top run 24). Run 23 is a
copied folder with the top built from its global route on (run record of
top run 23). `runs/signoff.csv`, written by the sign-off command's
`--record`, holds the figures of run 24 at every level.

| Target | Limit | Run 24 (`c67fca9`) | Run 23 (`2724117`) | Source |
|---|---|---|---|---|
| Throughput, strips whose updates all reach the grid | at least 200 per 1,000 cycles | 200 | 200 | bench run `test=workload` |
| Pixel to its last grid update, `u_chan3` | at most 12 cycles | 11 | 11 | `make latency` |
| Closed-loop tracking, 200 turns | within 0.5 cell | 0.030 cell at zero drift, 0.054 cell at 1/4 lag per turn, 0.057 cell when that drift stops (texture linear between pixels); 2.3 cells behind 1/4 lag per turn on texture that bends between pixels (fails, row `track_loop_between`) | 0.056 cell at zero drift, 0.054 cell at 1/4 lag per turn; a drift that stops is tracked on the old rate | `make track-loop`, `make track-loop-between`, `make track-loop-unit`; bench run `test=tracker` |
| Bench runs on the RTL | all pass | 16 of 16 | 16 of 16 | sign-off, bench |
| Mutants caught, all modules | at least 26 of 30 | 24 of 30 (open), the same six survivors | 24 of 30 (open), the same six survivors | sign-off, mutants |
| Mutants caught, control logic | at least 14 of 20 | 17 of 20 | 17 of 20 | sign-off, mutants |
| Top's own logic, synthesized | at most 51,000 cells | passes (size 2 of 2) | passes (size 2 of 2) | sign-off, size |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | run 20's partition, not run again | sign-off of `tda_chan` |
| Partition ECO sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | run 20's partition ECO, not run again | sign-off of `tda_chan_eco` |
| Top setup, slow, extracted | WNS 0 | pass, +0.180 ns on the final database and in flat timing; sign-off slack 42 of 42 | pass, +0.050 ns | sign-off, slack |
| Top hold, every corner, extracted | WNS 0 | pass, least +0.038 ns (fast) | pass, least +0.037 ns (fast) | sign-off, slack; flat timing |
| Top electrical items | all pass | 19 of 19 | 19 of 19 | sign-off, electrical |
| Top clock items | all pass | 16 of 16 | 16 of 16 | sign-off, clocks |
| Top DRC and LVS | clean | DRC 3 of 3, LVS 11 of 11 | LVS 11 of 11 with the partition's report copied in; DRC unfinished | sign-off |
| Clock insertion, both levels | at most 5.1 ns | 3.247 ns slow, 1.440 ns fast | 3.413 ns slow, 1.526 ns fast | `make clock-insertion` |
| Clock skew, both levels | at most 0.7 ns | 0.384 ns slow, 0.136 ns fast | 0.541 ns slow, 0.221 ns fast | `make clock-insertion` |
| Static IR drop, both levels added | at most 3% per rail | 0.1974% (VDD), 0.1712% (VSS) | not in | `make ir-share` |
| Power, sustained workload | none | top 228.0 mW, each partition 44.1 mW | not in | sign-off, power |
| Top floorplan check | all pass | 85 of 85, west region at 65.21% | 84 of 85, west region at 63.50% (fails) | `make top-check-floorplan` |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass, mutants open | unfinished | sign-off of `tda_top` |
| Top with the ECO partition | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass, mutants open (power 228.2 mW) | failed on the missing partition reports | sign-off of `tda_top_eco` |
| Flat timing across both levels | every path passes | passes in both modes at both corners; least setup 0.180 ns, least hold 0.038 ns, least hop setup 0.402 ns and hold 0.438 ns; with the ECO partition each session's worst within 1 ps | passes; least setup 0.050 ns, least hold 0.037 ns, least hop setup 0.329 ns and hold 0.437 ns | `make flat-timing`, `make flat-timing-eco` |
| Scan shift and four-state simulation | pass | pass, 7 chains | pass, 7 chains | `make scan-shift`, `make four-state` |
| Build from an empty folder | every level signs off | partitions pass; both top levels SIGNOFF OPEN on mutants alone, every project check passing; the partition was built at an earlier commit with the same partition files (row `clean_build`) | not one | `make signoff` |

## State

The design is not signed off, and release 1.0 is not declared. The open
items are listed in `signoff/pending`:

- At the top, 24 of 30 mutants over all modules are caught against 26. No
  stimulus within the interface specification tells the six survivors apart
  at the ports (row `tda_top:mutants:all`).
- On texture that bends between pixels the drift tracker falls behind the
  drift, 2.3 cells in 200 turns at 1/4 lag per turn with knots one pixel
  apart (row `track_loop_between`, specification, section 4.4.1). Samples
  one pixel apart cannot tell the texture between pixels, so the measurement
  reads a fraction of each turn's shift, and the tracker adds the shortfall
  of every turn. On texture that is linear between pixels the tracker holds
  0.057 cell (`make track-loop`).
- No `make signoff` from an empty folder at one commit holds this RTL
  (row `clean_build`). Top run 24 is the nearest: its folder started empty,
  and its partition levels were built at an earlier commit with the same
  partition files.

The RTL was frozen at `2724117` and changed after the freeze to mend seven
defects found at the ports. Each change has a test that fails on the RTL of
`7bb463f` and passes now, and the reference model follows it bit for bit:

| Unit | Behaviour now | Interface | Test |
|---|---|---|---|
| `tda_peak`, `tda_tracker` | a turn whose two concave sides give no rise is at rest and leaves M as it is, so that a drift that stops is no longer tracked on the old rate | 13.7, 13.8 | `tda_track_loop_tb` (stopping drift), `tda_correlator_tb` cases `fit_zero`, `fit_rest` |
| `tda_enc_queue`, `tda_ingress` | arrivals judged after the removals of their cycle, every stale entry discarded in its cycle, a strip matched behind stale entries | 6.2 | bench run `test=encoder` |
| `tda_spiral` | a sample takes the PITCH of its capture cycle in both terms of its radius | 8.4, 13.2 | bench run `test=geometry`, `make restructure-compare` (`spiral_radius_tb`) |
| `tda_drain_point` | a strip accepted one or two cycles before the input closes is checked for overspeed | 13.4 | bench run `test=flush` |
| `tda_scan_ctrl` | flush_busy stays 1 from a fall of enable to the end of a second flush that follows it | 8.3, 10 | bench run `test=flush` |
| `tda_copy_cdc` | a word staged while its source is in reset is dropped, so no copy mixed from two words lands | 9.2 | `make copy-cdc`, bench run `test=resets` |

The RTL is frozen again at `c67fca9`, which top run 24 holds.

The measurement of the peak itself was reviewed again before the RTL
(design review findings, section 11). The rule of rest holds a drift that
stops, and over long runs it misses a very slow drift: at 1/128 lag per turn
the model passed half a cell after about 1,200 turns (DR-81, open).

A sample in the cycle after a wrap sample took the turn count before the
wrap, where the interface lets samples come in any cycle (section 13.2).
Its base now adds PITCH once more (`tda_spiral`, specification, section
2.5). The bench run `test=geometry` places eight such samples, every second
one a wrap itself, and fails on the RTL of `f1c899f`; `spiral_radius_tb`
in `make restructure-compare` now places samples in any cycle and fails on
the earlier unit.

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
| `make restructure-compare` | each restructured unit of `07b60a3` against the frozen RTL of `0e28ba5` by random simulation, the CORDIC's carry-select first stage proven equal to the unit of `21476cf` register by register, the configuration copy with CORDIC and the lag matrix against those of `db11f3d` and `f30a91d` cycle by cycle, the spiral unit against that of `db11f3d` on the inputs where both agree and its radius against interface section 13.2 on every input, and an altered copy of each that must fail (needs the repository's history) |
| `make cordic-accuracy`, `make track-loop` | the CORDIC's position error over every angle, and the tracker in closed loop on the reference model, steady and stopping drifts |
| `make track-loop-between`, `make track-loop-unit` | the closed loop on texture that bends between pixels, on the reference model and on the RTL's `tda_track`; both fail (row `track_loop_between`) |
| `make track-candidates`, `make track-candidates-review`, `make track-candidates-bins` | tables of the peak measurements studied for the revised tracker (a study on the model, not a check); the review run also stops when the reference model's measurement differs from the study's `segment-mean` other than by the rules that the design review, section 10, added, which was not shown failing on a bad input |
| `make eco-check`, `make chan-eco`, `make top-eco` | the late change: patched benches, the partition ECO and the top reassembled with it |
| `make signoff` | every level to GDS, the sign-off command at every level and the checks above (outside CI, hours) |

Each check above, the study tables and the two closed-loop targets on
texture between pixels aside, has a target with the suffix `-fault` that
shows it failing on a bad input. Those two fail on the design itself, and
the default run of `tda_track_loop_tb` in `ci-units` failed on the peak of
`7bb463f` (1.351 cells with a drift that stops).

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
