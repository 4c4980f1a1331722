# Tropea-SAM

Tropea-SAM is the spectral-angle classifier of a hyperspectral nut and grain
sorter. It takes calibrated reflectance from a line-scan camera (64 bands of
12 bits a pixel, 256 pixels a line), normalizes each pixel, scores it against
96 unit-length reference spectra, applies the winner's class and angle
threshold, groups the classified pixels into 8-connected objects and sends one
64-bit record for each closed object to the ejector scheduler. It is built in
IHP SG13G2 at 137 MHz as the top `tropea_sam` with four copies of one hardened
partition, `sam_partition`, and 13 SRAMs.

<img src="runs/pictures/tropea_sam_routed.png" alt="Routed top: top region with its five SRAMs at the west end, four partitions in a 2x2 array around the spine" width="480">

The picture is the routed top of the last build (flow `6dfb343`): the top
region with its five SRAMs at the west end and the four partition abstracts
in a 2x2 array around the spine.

## Status

The design is **not signed off**. Both levels have been built from clean
folders to GDS, rebudgeted once after the first flat run and built again,
and signed off with `signoff run` each. On the last build the partition
gives **SIGNOFF PASS** (28 checks). The top misses
setup by 0.346 ns in its labeler (an earlier route missed by 0.048 ns), port
skew by 0.014 ns at four record registers, and the slew and capacitance
limits at a few hold cells and mux selects; flat timing misses setup by
0.346 ns and hold by 0.043 ns at a record output. The RTL is frozen at
`dc6b0c0`; later RTL changes need a reason from a report, a review or a
failing test. Figures come from the commits named in each row;
`signoff/pending` lists every open item with its figure.

| target | required | measured | run, commit |
|---|---|---|---|
| throughput | 2,090 lines/s (65,550 cycles a line or fewer) | 65,536 cycles a line, 2,090.45 lines/s | `signoff run --only bench`, workload run, `1bf620e` |
| setup, slow corner, 137 MHz, 5% OCV, 220 ps | WNS >= 0 at sign-off | partition +0.056 ns; top -0.346 ns (15 endpoints), -0.048 ns on the route before; flat -0.346 ns | `runs/signoff_partition.rst`, `runs/signoff_top.rst`, `runs/flat_timing.rst`, flow `6dfb343` (earlier route `6cbf09e`) |
| hold, 50 ps, fast corner | >= 0 | partition +0.046 ns; top +0.006 ns; flat -0.043 ns (`rec_data[61]`) | same runs |
| recovery and removal of the partition reset (review finding 7) | >= 0 | partition +3.317 / +1.747 ns slow, removal +0.574 ns fast; flat +1.371 / +0.847 ns slow | same runs |
| clock insertion, slow (review finding 8) | partition 2.0 ns, top 3.0 ns | partition 1.78 ns (2.779 ns with the 1.0 ns assumed at its port); top 2.812 ns | same runs |
| DRC, LVS, antennas | clean | partition PASS, PASS, PASS; top PASS, PASS, PASS | same runs |
| static IR drop | 1.5% per level (3% per rail) | partition 0.041% at 33.10 mW; top 0.363% at 160.7 mW, fed at the TopMetal2 strap ends | same runs |
| partition outline | 2:1 at 56% utilization | 1,383.84 x 691.74 um (2.000:1), 59.5% of the core with cells and SRAMs | `runs/signoff_partition.rst` |
| partition ports | one long edge | every port on the north edge, in the field at its west end | `scripts/floorplan_check.py` in CI |
| channels between partitions | plain, at most 20 um | 20.00 um (spine) and 19.68 um, no cells or rows | `scripts/floorplan_check.py` in CI |
| signal layers | partition Metal1-Metal5, top Metal1-TopMetal1, TopMetal2 power | as required; wire 1.119 m (partition), 1.290 m (top) | sign-off routing figures |
| TopMetal2 spacing (5 um beside a line over 5 um wide) | none closer | PASS on the top's GDS | `make tm2-spacing` |
| port budgets, all four instances | every port within its budget | before the rebudget 143 of 148, after it 148 of 148 | `runs/port_budgets.rst`, `runs/port_budgets_after.rst` |
| partition cells | about 16,000 | 20,538 synthesized (26,513 placed with the tree and repair) | `runs/signoff_partition.rst` |
| top cells of its own | about 13,000 | 15,181 synthesized | `runs/signoff_top.rst` |
| testbench | self-checking, at most 12 runs, under 40 s | 10 runs pass, about 27 s of runs | `signoff run --only bench`, `1bf620e` |
| mutants | 85% of 30, 70% of 20 in control | partition 26 of 30, 18 of 20; top 28 of 30, 17 of 20 | `runs/mutants.rst`, `1bf620e` |
| coverage | 90% of lines and branches | 100% of lines, 97.4% of branches | `signoff run --only coverage`, in CI |
| scan | full scan, chains within a clock domain | 6 chains flushed on the final netlists | `make scan-flush` |
| four-state reset simulation | no unknown control output after reset | PASS on the final netlists | `make reset-xcheck` |
| sign-off (`signoff run`, both levels) | SIGNOFF PASS | partition SIGNOFF PASS; top FAIL (setup, port skew, electrical; levels from the partition's earlier report) | `runs/signoff_partition.rst`, `runs/signoff_top.rst`, flow `6dfb343` |

## Open

- The top's setup in the labeler's decode after label capture (-0.346 ns on
  the last build), which the ECO stage does not close; port skew at four
  record registers; hold delay cells of the global-route stage on the long
  scan nets, over their capacitance limit; mux selects over their slew
  limit.
- Flat hold at `rec_data[61]` (-0.043 ns against its 0 ns minimum budget).
- `make signoff` from a clean checkout has not been run as one command; the
  builds above ran its steps (`make partition-views`, `make top-final`,
  `signoff run` on each level and the project's scripts) one by one.
- The partition is 28% over its planned cell count.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sam_pkg.sv` holds `COLUMNS` and the fixed latencies |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-accurate Python model |
| `tests/` | case generator and generated cases, model tests, scan and reset simulation harnesses |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the SDC by level |
| `scripts/` | measurements and the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan, interface specification, units, budgets, design review, integration notes |
| `runs/` | run table, run records and layout pictures |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3, the IHP SG13G2 PDK under `$PDK_ROOT` and
the flow platform under `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off.

## Use

    make place          # both levels through placement, in build/
    make final          # both levels to GDS, with the partition's views
    make signoff        # every level to GDS, then signoff run and our own scripts
    make ci             # the checks that CI runs (.ci/run)
    python3 tests/gen_cases.py   # regenerate tests/cases from the model

`build/` is the build folder; everything in it is rebuilt from the committed
files.
