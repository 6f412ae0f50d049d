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

![Top level at placement: the west region with the two history SRAMs, and u_chan0 to u_chan3](runs/tda_top_place.png)

The routed partition is shown in `runs/tda_chan_final.png`.

## Targets and Results

The table gives each target of the specification against the latest
measured figure and the run or check that gave it. The bench, coverage,
mutant and latency figures come from commit `d5c30f1`, the partition's
sign-off figures from `6f7b3b8` (partition run 14), and the top's placement
figures from top run 3 on the RTL of `dc63c8e`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, strips whose updates all reach the grid | at least 200 per 1,000 cycles | 200 | bench run `test=workload` |
| Pixel to its last grid update, `u_chan3` | at most 12 cycles | 11 | `make latency` |
| Bench runs on the RTL | all pass | 12 of 12 | `signoff run --only bench` |
| RTL line and branch coverage | at least 90% | pass | `signoff run --only coverage` |
| Mutants caught, all modules | at least 26 of 30 | 22 of 30 (open) | `signoff run --only mutants` |
| Mutants caught, control logic | at least 14 of 20 | pass | `signoff run --only mutants` |
| Top's own logic, synthesized | at most 51,000 cells | 73,139 (open) | top run 3 |
| Partition, synthesized | at most 48,000 cells | 10,473 | first synthesis |
| Setup at placement, slow corner, 5% OCV | WNS at least -0.43 ns | partition -0.041, top -0.315 | partition run 5, top run 3 |
| Partition outline and utilization | about 1:1.4 at 52% | 1.305 at 52.8% | partition run 5 |
| Channels between partitions | at most 40 um | 39.84 um | top run 3 |
| Partition setup after routing, slow, extracted | WNS 0 | -0.256 ns, 11 of 440 lane outputs (open) | partition run 14, sign-off |
| Partition hold after routing, fast, extracted | WNS 0 | -0.090 ns, 3 of 440 lane outputs (open) | partition run 14, sign-off |
| Partition clock insertion and skew | 1.7 ns and 0.3 ns | 1.659 ns and 0.253 ns | partition run 14, sign-off |
| Partition DRC, LVS, routing | no marker | 0, clean, 0 | partition run 14, sign-off |
| Partition static IR drop, worst rail | 1.5% | 0.076% | partition run 14, sign-off |
| Top clock insertion and skew across both levels | 5.1 ns and 0.7 ns | not measured, no top clock tree | open |
| Top static IR drop, DRC and LVS | 1.5%, no marker | not run, top not routed | open |

## State

Closed: the specification and its review table, the Murphi model of the bank
pipeline, the bit-exact reference model with its drain coverage sweep, the
RTL of both levels, the self-checking testbench and two unit testbenches,
constraints by mode for both levels, the flow through placement at both
levels and through GDS for the partition, and CI.

Open: the top's size is above its ceiling, the mutant bar over all modules
is not met, the partition's lane outputs miss their 2.4 ns window by up to
0.26 ns after the second route (every other item of the partition's sign-off
run passes), and the top has no clock tree, routing, flat timing or sign-off
run yet. The scan shift simulation and the four-state simulation of the top
are not written. The RTL is not frozen. `signoff/pending`
lists each open item with its figure.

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
| `make chan-final`, `make top-place` | the partition to GDS, the top to placement |
| `make chan-views` | the partition's abstract and timing views for the top |
| `make model` | the Murphi model of the bank pipeline (outside CI) |
| `make latency` | the pixel latency probe |
| `make signoff` | every level and the sign-off command (outside CI, hours) |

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
