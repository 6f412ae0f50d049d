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

![Top level after routing: the west region with the two history SRAMs, and u_chan0 to u_chan3](runs/tda_top_final.png)

The routed partition is shown in `runs/tda_chan_final.png`.

## Targets and Results

The table gives each target of the specification against the latest
measured figure and the run or check that gave it. The figures come from one
build from an empty build folder at commit `0e28ba5` (RTL) with the flow of
`cd55ce3`: the partition rebuilt (partition run 19, equal in function to run
18 but placed again), its ECO, and top run 7. The checks were run by
`make signoff SIGNOFF_RECORD=--record` on that build.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, strips whose updates all reach the grid | at least 200 per 1,000 cycles | 200 | bench run `test=workload` |
| Pixel to its last grid update, `u_chan3` | at most 12 cycles | 11 | `make latency` |
| Bench runs on the RTL | all pass | 16 of 16 items | `signoff run --only bench` |
| Mutants caught, all modules | at least 26 of 30 | 22 of 30 (open) | top run 7 sign-off |
| Top's own logic, synthesized | at most 51,000 cells | pass (48,354 cells with buffers) | top run 7 sign-off, size |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | partition run 19 |
| Partition ECO sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | partition ECO on run 19 |
| Top setup, slow, extracted | WNS 0 | -1.497 ns (open) | top run 7 sign-off |
| Top hold, fast, extracted | WNS 0 | -0.010 ns on scan_in[5] (open) | top run 7 sign-off |
| Top DRC after routing | no marker | 0 markers | top run 7, final stage |
| Static IR drop, both levels added | at most 3% per rail | 0.202% (VDD) | `make ir-share`, run 7 |
| Top power, sustained workload | none | 221 mW | top run 7 sign-off |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 26 checks pass (open) | top run 7 sign-off |
| Closed-loop tracking | error bounded | not bounded, 12.7 cells in 200 turns (open) | `make track-loop` |

## State

The position path was redesigned after the RTL freeze of `633c6ff`, with the
reasons in the synthesis record (sections 5 and 6) and a review of the
changed sections (review findings DR-26 to DR-38): the CORDIC rotates a unit
vector alone in pipelined stages and forms position and step by products,
and the spiral unit spreads its product over two edges. The RTL is frozen
again at commit `0e28ba5`.

The late change (full-scale pixels add nothing) is a patch in `eco/` and a
metal-only ECO on the partition's database (`flow/eco/`, 13 spare cells, no
cell added), signed off by `signoff/tda_chan_eco.toml`.

Not signed off: the top misses setup by 1.497 ns in the CORDIC's last
stage, hold by 10 ps on one scan input, two SRAM pin limits by small
amounts, and the mutant bar. A timing ECO on the top's routed database was
tried three times and left the detailed router with DRT-1010 or with
801,376 violations, so the top has none. The closed-loop tracker error is
not bounded (DR-18). The top with the ECO partition was not signed off on
run 7. `signoff/pending` lists each open item with its figure and cause.
Release 1.0 is not declared.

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
