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
The block holds 18 SRAMs. Every level gives SIGNOFF PASS in top run 26,
one `make signoff` at one commit. The closed-loop target on texture that
bends between pixels is not met, so release 1.0 is not declared (section
State and `signoff/pending`).

![Top level after routing (top run 26): the west region with the two history SRAMs, and u_chan0 to u_chan3](runs/tda_top_26_final.png)

The routed partition is shown in `runs/tda_chan_final.png`. Both pictures
are written by `flow/common/image.tcl` from the final database at 4 um a
pixel.

## Targets and Results

The table gives each target of the specification against top runs 26 and
25. Run 26 is `make signoff SIGNOFF_RECORD=--record` at `9535b13` from an
empty folder, which built and signed off every level at one commit (run
record of top run 26). Run 25 built every level from an empty folder at
`b9be04c`, failed at both top levels on one clock leaf's slew and one
Metal2 notch, and signed off after the route ECO stage of `b0fe155` was run
again in the same folder (run record of top run 25). Run 26's final DEF and
netlist are those of run 25's second pass, so the two columns agree.
`runs/signoff.csv`, written by the sign-off command's `--record`, holds the
figures of run 26 at every level, which equal run 25's.

| Target | Limit | Run 26 (`9535b13`) | Run 25 (`b0fe155`) | Source |
|---|---|---|---|---|
| Throughput, strips whose updates all reach the grid | at least 200 per 1,000 cycles | 200 | 200 | bench run `test=workload` |
| Pixel to its last grid update, `u_chan3` | at most 12 cycles | 11 | 11 | `make latency` |
| Closed-loop tracking, 200 turns | within 0.5 cell | 0.030 cell at zero drift, 0.054 cell at 1/4 lag per turn, 0.057 cell when that drift stops (texture linear between pixels); 2.3 cells behind 1/4 lag per turn on texture that bends between pixels (fails, row `track_loop_between`, and no design can meet both, `make track-twin`) | the same | `make track-loop`, `make track-loop-between`, `make track-loop-unit`, `make track-twin`; bench run `test=tracker` |
| Bench runs on the RTL | all pass | 16 of 16 | 16 of 16 | sign-off, bench |
| Mutants caught, all modules | at least 26 of 30 | 26 of 30, four survivors | 26 of 30, four survivors | sign-off, mutants |
| Mutants caught, control logic | at least 14 of 20 | 17 of 20 | 17 of 20 | sign-off, mutants |
| Top's own logic, synthesized | at most 51,000 cells, buffers and ties aside | 49,040 | 49,040 | sign-off, size |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | sign-off of `tda_chan` |
| Partition ECO sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | sign-off of `tda_chan_eco` |
| Top setup, slow, extracted | WNS 0 | pass, +0.250 ns on the final database and in flat timing; sign-off slack 42 of 42 | pass, +0.250 ns on the final database and in flat timing; sign-off slack 42 of 42 | sign-off, slack |
| Top hold, every corner, extracted | WNS 0 | pass, least +0.032 ns (fast) | pass, least +0.032 ns (fast) | sign-off, slack; flat timing |
| Top electrical items | all pass | 19 of 19 | 19 of 19 | sign-off, electrical |
| Top clock items | all pass | 16 of 16 | 16 of 16 | sign-off, clocks |
| Top DRC and LVS | clean | DRC 3 of 3, LVS 11 of 11 | DRC 3 of 3, LVS 11 of 11 | sign-off |
| Clock insertion, both levels | at most 5.1 ns | 3.325 ns slow, 1.464 ns fast | 3.325 ns slow, 1.464 ns fast | `make clock-insertion` |
| Clock skew, both levels | at most 0.7 ns | 0.462 ns slow, 0.158 ns fast | 0.462 ns slow, 0.158 ns fast | `make clock-insertion` |
| Static IR drop, both levels added | at most 3% per rail | 0.2114% (VDD), 0.1948% (VSS) | 0.2114% (VDD), 0.1948% (VSS) | `make ir-share` |
| Power, sustained workload | none | top 227.9 mW, each partition 44.1 mW | top 227.9 mW, each partition 44.1 mW | sign-off, power |
| Top floorplan check | all pass | 85 of 85, west region at 64.82% | 85 of 85, west region at 64.82% | `make top-check-floorplan` |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | sign-off of `tda_top` |
| Top with the ECO partition | SIGNOFF PASS | SIGNOFF PASS, 30 checks (power 228.1 mW) | SIGNOFF PASS, 30 checks (power 228.1 mW) | sign-off of `tda_top_eco` |
| Flat timing across both levels | every path passes | passes in both modes at both corners; least setup 0.250 ns, least hold 0.032 ns, least hop setup 0.322 ns and hold 0.421 ns; the same with the ECO partition | passes in both modes at both corners; least setup 0.250 ns, least hold 0.032 ns, least hop setup 0.322 ns and hold 0.421 ns; the same with the ECO partition | `make flat-timing`, `make flat-timing-eco` |
| Scan shift and four-state simulation | pass | pass, 7 chains | pass, 7 chains | `make scan-shift`, `make four-state` |
| Build from an empty folder | every level signs off | SIGNOFF PASS at every level and every check passes, one `make signoff` at `9535b13` | every level and check passes in one folder, the route ECO stage and top sign-offs redone at `b0fe155` | `make signoff` |

## State

Every level gives SIGNOFF PASS in top run 26, one `make signoff` at one
commit from an empty folder, and every check of `make signoff` passes.
Release 1.0 is not declared, because one target of the specification is
not met (`signoff/pending`, row `track_loop_between`).

On texture that bends between pixels the drift tracker falls behind the
drift, 2.3 cells in 200 turns at 1/4 lag per turn with knots one pixel
apart on the model and 2.8 cells on the RTL (specification, section 4.4.1).
On texture that is linear between pixels it holds 0.057 cell (`make
track-loop`). No measurement of these samples can hold both kinds of
texture. `make track-twin` builds a second wafer whose texture bends
between the stored samples and whose drift is half as fast, with the same
level in each pixel of each strip, so any design sets the same correction
on both while their offsets part by 3.141 cells in 200 turns. The section
was reviewed against the runs (design review findings, section 12). A gain
taken from the correlation sums could serve the two textures of the checks
but must assume the family of the wafer's texture, and it was not tried.
Advancing M by the rate in turns at rest falls behind less on bending
texture but still misses the target, and leaves M moving after a drift
stops, so the rule of rest is kept.

The correlation uses new pixel 0 alone, where the requirements name the
overlapping half (specification, section 4.2).

At the top 26 of 30 mutants are caught, the bar. The four survivors are
believed equivalent at the ports, though no proof was run. Survivors 4 and
25 lose the reset of `read_update` (`u_chan3`, bank 3) and `pix_out`
(`u_chan2`); each loads a value that is itself held at 0 in the partition's
reset, which spans at least four `clk` edges. Survivor 14 loses the reset of
`phase_reg` (`u_chan0`): every accepted strip sets the phase to 0, and before
the first one the zero sweep has cleared every cell, so a drain in another
cycle emits nothing. Survivor 27 reads bank 3 of `u_chan0` in every cycle,
and the extra reads reach only registers that the output queue loads with
`emit_valid` alone.

The RTL was frozen at `2724117` and changed after the freeze to mend seven
defects found at the ports and one found later. Each change has a test that
fails on the RTL before it and passes now, and the reference model follows
it bit for bit:

| Unit | Behaviour now | Interface | Test |
|---|---|---|---|
| `tda_peak`, `tda_tracker` | a turn whose two concave sides give no rise is at rest and leaves M as it is, so that a drift that stops is no longer tracked on the old rate | 13.7, 13.8 | `tda_track_loop_tb` (stopping drift), `tda_correlator_tb` cases `fit_zero`, `fit_rest` |
| `tda_enc_queue`, `tda_ingress` | arrivals judged after the removals of their cycle, every stale entry discarded in its cycle, a strip matched behind stale entries | 6.2 | bench run `test=encoder` |
| `tda_spiral` | a sample takes the PITCH of its capture cycle in both terms of its radius | 8.4, 13.2 | bench run `test=geometry`, `make restructure-compare` (`spiral_radius_tb`) |
| `tda_drain_point` | a strip accepted one or two cycles before the input closes is checked for overspeed | 13.4 | bench run `test=flush` |
| `tda_scan_ctrl` | flush_busy stays 1 from a fall of enable to the end of a second flush that follows it | 8.3, 10 | bench run `test=flush` |
| `tda_copy_cdc` | a word staged while its source is in reset is dropped, so no copy mixed from two words lands | 9.2 | `make copy-cdc`, bench run `test=resets` |
| `tda_spiral` | a sample in the cycle after a wrap sample takes the new turn count (`de8647d`) | 13.2 | bench run `test=geometry` (fails on `f1c899f`), `make restructure-compare` (`spiral_radius_tb`, samples in any cycle) |

The RTL is frozen again at `de8647d`, which top runs 25 and 26 hold. The handshake
bench run also checks that a write which finds no copy in flight lands
within one `pclk` period and seven `clk` periods (interface, section 8.4);
a copy of `tda_cfg_cdc` whose copies run back to back fails it.

The measurement of the peak itself was reviewed again before the RTL
(design review findings, section 11). The rule of rest holds a drift that
stops, and over long runs it misses a very slow drift: at 1/128 lag per turn
the model passed half a cell after about 1,200 turns (DR-81, open).

The stricter copy of the kit's antenna deck marks two gates of `tda_chan` at
cumulative ratios of 210.2 and 202.5 against 200, on the partition's GDS and
on the top's GDS of runs 25 and 26, and nothing in the top's own logic (run
record of top run 26, section 4). They are left, since ratios up to 220
may stand by the kit's notes. `make views` wrote the hand-off views of run
26's final databases.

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
| `make track-twin`, `make track-twin-fault` | two wafers, one of them with texture bending between the stored samples, that give the same samples and drift apart, run on the reference model; the fault run drops the warp and must see the samples differ |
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
