# Tropea-SAM

Tropea-SAM is the spectral-angle classifier of a hyperspectral nut and grain
sorter. It takes calibrated reflectance from a line-scan camera (64 bands of
12 bits a pixel, 256 pixels a line), normalizes each pixel, scores it against
128 unit-length reference spectra, applies the winner's class and angle
threshold, groups the classified pixels into 8-connected objects and sends one
64-bit record for each closed object to the ejector scheduler. It is built in
IHP SG13G2 at 137 MHz as the top `tropea_sam` with four copies of one hardened
partition, `sam_partition`, and 13 SRAMs.

<img src="runs/pictures/tropea_sam_place.png" alt="Placed top: top region with its five SRAMs at the west end, four partitions in a 2x2 array" width="480">

The picture is the placed top of commit `e5a4b00`: the top region with its
five SRAMs at the west end and the four partition abstracts in a 2x2 array
around the spine.

## Status

The design is **not signed off**. The RTL, model, testbench, constraints and
the flow are complete at full size. The partition has been routed to GDS
once; the top has not finished detailed routing. The RTL is not frozen.
Figures below come from the commits named in each row; `signoff/pending`
lists every open item.

| target | required | measured | run, commit |
|---|---|---|---|
| throughput | 2,090 lines/s (65,550 cycles a line or fewer) | 65,536 cycles a line, 2,090.45 lines/s | `signoff run --only bench`, workload run, `cdcf17e` |
| setup at the slow corner, 137 MHz, 5% OCV, 220 ps | WNS >= 0 at sign-off | partition routed: -0.540 ns (signoff, first route), -0.476 ns (flow, second route); placed: top +0.042 ns (estimate, placement parasitics) | `runs/routed_partition.rst`, `8427d1c` and `501e2ed`; `runs/placed_timing.rst`, `e5a4b00` |
| hold, 50 ps uncertainty, fast corner | >= 0 | partition routed: +0.034 ns (signoff); top not measured | `runs/routed_partition.rst`, `8427d1c` |
| partition DRC and LVS | clean | PASS, PASS (signoff) | `runs/routed_partition.rst`, `8427d1c` |
| clock insertion, slow corner | partition 2.0 ns, top 3.0 ns | partition about 1.96 ns; top not measured | `runs/routed_partition.rst`, `8427d1c` |
| partition outline | 2:1 at 56% utilization | 1,391.04 x 695.52 um (2.000:1), 53.5% placed, 60.1% routed | `scripts/floorplan_check.py`, `e5a4b00`; `8427d1c` |
| partition ports | one long edge | 37 ports on the north edge, x = 165 to 200 um | `e5a4b00` |
| channels between partitions | plain, at most 20 um | 20.00 um (spine), 19.68 um | `e5a4b00` |
| signal layers | partition Metal1-Metal5, top Metal1-TopMetal1 | flow settings as required | `e5a4b00` |
| static IR drop | 3% per rail (1.5% per level) | partition 0.072% at 31.8 mW on the workload; top not measured | `signoff run --only power,ir` on the first routed partition, `8427d1c` flow |
| partition cells | about 16,000 | 21,411 logic cells at 8 columns | `runs/first_synthesis.rst`, `de62624` |
| top cells of its own | about 13,000 | 16,174 logic cells | `runs/first_synthesis.rst`, `de62624` |
| testbench | self-checking, at most 12 runs, under 40 s | 10 runs pass, 30 s of runs | `signoff run --only bench`, `8427d1c` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | `runs/mutants.rst`, `8427d1c` |
| coverage | 90% of lines and branches | PASS (3 of 3 items) | `signoff run --only coverage`, `cdcf17e` |
| sign-off (`signoff run`, both levels) | SIGNOFF PASS | not run past `--early` | |

## Open

- The top's detailed routing, GDS and first full `signoff run`; an ECO
  stage after detailed routing for the partition's last setup misses (report
  register, -0.476 ns on the second route).
- Flat timing of both levels on routed databases, the port budget table and
  the rebudget (the first flat run, on an unrouted top, misses).
- Static IR drop at the top; the TopMetal2 spacing check, scan flush and
  four-state reset simulation on final layouts (each passes on earlier
  stages).
- Coverage joins CI at RTL freeze.
- The partition is 34% over its planned cell count, though near its planned
  area (`runs/first_synthesis.rst`).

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
    make ci             # the checks that CI runs (.ci/run)
    python3 tests/gen_cases.py   # regenerate tests/cases from the model

`build/` is the build folder; everything in it is rebuilt from the committed
files.
