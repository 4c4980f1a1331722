# Tropea-SAM

Tropea-SAM is the spectral-angle classifier of a hyperspectral nut and grain
sorter. It takes calibrated reflectance from a line-scan camera (64 bands of
12 bits a pixel, 256 pixels a line), normalizes each pixel, scores it against
96 unit-length reference spectra, applies the winner's class and angle
threshold, groups the classified pixels into 8-connected objects and sends one
64-bit record for each closed object to the ejector scheduler. It is built in
IHP SG13G2 at 137 MHz as the top `tropea_sam` with four copies of one hardened
partition, `sam_partition` (six MAC columns of four templates), and 13 SRAMs.

<img src="runs/pictures/tropea_sam_routed.png" alt="Routed top: the top region with its five SRAMs on its edges at the west end, and the four partitions in a 2x2 array around the spine" width="480">

The picture is the routed top of build `r19` (Release 1.2): the top region at
the west end, with the votes on its north edge, the descriptors on its south
edge and the labels, pixel buffer and class table standing on its west and
east edges, and the four partitions in a 2x2 array around the spine.

## Status

Release 1.2 is **signed off** at both levels, with one release target
missed. Build `r19`, one `make signoff` at commit `a32fb9a` in a fresh clone
with an empty build folder and the locked files in reach, gave **SIGNOFF
PASS** at both levels (`sam_partition` and `tropea_sam`) and passed 14 of its
15 steps, and `signoff run --release` on the same build gave **SIGNOFF PASS**
at both levels. `signoff/pending` is empty. The missed
target is the spread of the top's register clocks at the slow corner (0.500 ns
against 0.25 ns), which the useful skew of the squarer takes (see Open). The
figures below come from build `r19` unless the run column names another run.
The partition's final DEF equals build `r18`'s byte for byte.

The RTL is frozen at `16fd6b7` (six columns from `5485625`, the labeler's
lookup from `16fd6b7`). A later RTL change needs a reason from a report, a
review or a failing test.

## Targets

Measured on build `r19` at commit `a32fb9a` (Release 1.2), except where the
run column names an earlier build or record.

| target | required | measured | run |
|---|---|---|---|
| throughput | 2,090 lines/s (65,550 cycles a line or fewer) | 65,536 cycles a line, 2,090.5 lines/s | `r19`, workload run of the top's sign-off |
| setup, slow corner, 137 MHz, 5% OCV, 220 ps | WNS >= 0; Release 1.2: top and flat at least +0.088 ns | partition +0.090 ns; top +0.090 ns; flat +0.090 ns | `r19`, sign-off slack, flat-timing and release-targets steps |
| hold, 50 ps, both corners | >= 0; Release 1.2: top and flat at least +0.030 ns at the fast corner | partition +0.024 ns (fast); top +0.182 ns slow, +0.042 ns fast; flat the same as the top | `r19`, sign-off slack, flat-timing and release-targets steps |
| recovery and removal | >= 0 | flat +2.118 / +0.947 ns slow, +5.271 / +0.328 ns fast | `r19`, flat-timing step |
| clock insertion, slow | partition 2.0 ns, top 3.0 ns | partition 1.680 ns (its own run, Release 1.0 build) and 1.217 to 1.444 ns in its view; top registers mean 2.268 ns | `r19`, clock-arrivals step (`doc/integration.rst`, Clocks) |
| top registers on `clk`, spread (Release 1.2) | within 0.25 ns at both corners | **0.500 ns slow (missed)**, 0.215 ns fast; 0.156 ns and 0.082 ns without the squarer's skew (`r19a`) | `r19`, clock-arrivals step (`runs/top_arrangement.rst`) |
| partition clock pins, both corners | within 0.1 ns | 0.028 ns apart (slow), 0.038 ns (fast) | `r19`, clock-arrivals step |
| clock and crossing nets (Release 1.2) | none longer than twice its half-perimeter plus 100 um | 0 (25 in `r18`); 1 net with pins on both sides of an SRAM (129 in `r18`) | `r19`, net-detours step (`scripts/net_detours.py`) |
| clock cells of the patch stage (Release 1.2) | none | none; its other repairs: 5 buffers on the pixel buffer's read data (slew) | `r19`, release-targets step, patch logs (`runs/top_arrangement.rst`) |
| slew, capacitance, fanout | library and constraint limits | partition PASS; top PASS | `r19`, sign-off electrical |
| port skew at port registers | at most 0.5 ns in func, 1.2 ns in shift | top 0.031 ns; partition as in `r18` (func 0.080 ns, shift 0.101 ns) | `r19`, sign-off clocks check |
| latency, broadcast and merge | at most 5 and 6 cycles | 4 and 6 cycles on every pixel, RTL and routed netlist | `r19`, latency-rtl and latency-final steps (`runs/latency_checks.rst`) |
| DRC, LVS, antennas | clean | partition PASS, PASS, PASS; top PASS, PASS, PASS | `r19`, sign-off |
| static IR drop | 1.5% a level (3% a rail) | partition 0.050%; top 0.402% (VDD) and 0.392% (VSS), fed at the TopMetal2 strap ends | `r19`, sign-off |
| power, typical | none set | 34.7 mW a partition on its own full-rate pixel stream; 167.1 mW for the block, counting each partition at 34.7 mW (167.8 mW in `r18`) | `r19`, sign-off |
| partition outline | 2:1 at 56%, at most 860,000 um2 | 1,262.88 x 631.26 um (2.001:1), 797,206 um2, 56.1% at sizing | `r19`, partition-floorplan step (`scripts/floorplan_check.py`) |
| partition ports | one long edge | every port on the north edge, x 165 to 200 um | `r19`, partition-floorplan step |
| channels between partitions | plain, at most 20 um | 20.00 um (spine) and 19.68 um, no cells or rows | `r19`, top-floorplan step |
| signal layers | partition Metal1 to Metal5, top Metal1 to TopMetal1, TopMetal2 power | as required; wire 0.861 m (partition), 1.209 m (top) | `r19`, sign-off routing |
| TopMetal2 spacing | 5 um beside a line over 5 um wide | PASS on the top's GDS | `r19`, tm2-spacing step (`make tm2-spacing`) |
| port budgets, all four instances | every port within its budget | 143 of 148 before the rebudget (eight columns), 148 of 148 after it | `r6` before the rebudget (`runs/port_budgets.rst`); `r19` after it (`runs/port_budgets_after.rst`); `doc/budgets.rst` |
| cells | partition about 16,000, top about 13,000, chip about 77,000 | 16,196 and 15,321 synthesized, 80,084 for the chip | `r19`, sign-off size check (`runs/first_synthesis.rst`, `runs/cell_growth.rst`) |
| testbench | self-checking, runs under 40 s together | top: 10 runs pass, about 25 s of simulation; partition: 7 runs at its own ports pass, about 0.5 s | `r19`, sign-off bench and gatesim at both levels |
| mutants | 85% of 30, 70% of 20 in control | partition 26 of 30, 18 of 20 by its own bench; top 28 of 30, 17 of 20 | `r19`, sign-off (`runs/mutants.rst`) |
| coverage | 90% of lines and branches | top 99.8% of lines, 98.4% of branches; partition 100% and 97.4% | `r19`, sign-off coverage |
| scan | full scan, chains within a clock domain | 6 chains of 97 to 2,226 flops flushed on the final netlists | `r19`, scan-flush step (`make scan-flush`) |
| four-state reset simulation | no unknown control output after reset | PASS on the final netlists | `r19`, reset-xcheck step (`make reset-xcheck`) |
| sign-off (`signoff run`, both levels) | SIGNOFF PASS, also under the release bars | partition SIGNOFF PASS; top SIGNOFF PASS; both again with `--release` | `r19` (`runs/releases.rst`) |

## Open

- The top's registers on `clk` spread 0.500 ns at the slow corner, against
  the Release 1.2 target of 0.25 ns. The 54 registers of the pixel input's
  squarer and the sum that it feeds are clocked about 0.3 ns late on purpose,
  because without it the squarer missed setup by 0.194 ns (build `r19a`,
  spread 0.156 ns). Two attempts were run to the end; a third (`r20`, a
  higher setup margin in the ECO stage) was stopped for time. Meeting both needs a
  balanced fanout tree on the squarer's 12 `in_data` nets or a second
  pipeline stage in the squarer (`runs/top_arrangement.rst`).
- Setup at the top is +0.090 ns, on the labeler's descriptor accumulate, and
  fast-corner hold +0.042 ns, at the pixel buffer's write data.
- The standing SRAMs are checked by the command's drc, lvs, antenna and grid
  checks on the top; no other run of a rotated SRAM exists here.
- Six partition mutants survive its own bench (5, 8, 18, 20, 95 and 102).
  Each shows only where the interface specification leaves the outcome
  undefined: configuration beats 2 or 3 edges after a read beat, or
  `bc_valid` falling inside a pixel (`runs/mutants.rst`).
- The partition rules checker of the top's testbench runs in the probe runs
  of CI and `make signoff`, not in the command's own bench runs, because the
  sign-off bench may not bind into the design.
- `runs/signoff.csv` still holds build `r18`'s figures; `r19`'s are within
  the record check's tolerances of them.
- A third attempt at the spread and setup together, commit `514813c` (the
  top's setup repaired to 0.3 ns in the ECO stage), was built as `r20` only up
  to the top's detailed route and then stopped; it is reverted on `main`, whose
  flow is Release 1.2's (`a32fb9a`).

## Releases

- Release 1.2, commit `a32fb9a`, build `r19`: SIGNOFF PASS at both levels,
  also under the release bars, one target missed (clock spread at the slow
  corner) (`runs/releases.rst`).
- Release 1.1, commit `ea866c7`, build `r18`: SIGNOFF PASS at both levels,
  also under the release bars (`runs/releases.rst`).
- Release 1.0, commit `ac52a89`, not signed off (`runs/releases.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sam_pkg.sv` holds `COLUMNS` and the fixed latencies |
| `tb/` | self-checking top-level testbench, the partition bench at its own ports, and the latency probes |
| `model/` | bit-accurate Python model |
| `tests/` | case generator and generated cases, model tests, scan and reset simulation harnesses |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and the SDC by level (`flow/sdc/`) |
| `scripts/` | measurements and the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | plan, interface specification, units, budgets, floorplan note, design review, integration notes |
| `runs/` | run table, run records, the release record and layout pictures |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3, the IHP SG13G2 PDK under `$PDK_ROOT` and
the flow platform under `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off. `.ci/run` installs the distribution's packages that are
missing and stops with a tool's name when a flow tool is not there.

## Use

    make place          # both levels through placement, in build/
    make final          # both levels to GDS, with the partition's views
    make signoff        # every level to GDS, then signoff run and our own scripts
    make views          # hand-off views of both levels into build/views/
    make ci             # the checks that CI runs (.ci/run)
    python3 tests/gen_cases.py   # regenerate tests/cases from the model

`make signoff` runs, after both levels are built: `signoff run` on the
partition and then the top, the latency checks on the RTL and the final
netlist, the scan flush, the four-state reset simulation, flat timing at both
corners, the port budget table, the TopMetal2 spacing check, the top's clock
arrivals, net detours and release slack against the Release 1.2 targets, the
floorplan and scan targets on both final layouts, and `make views`. Each step prints one
line, and the target fails if any step failed. `build/` is the build folder;
everything in it is rebuilt from the committed files.
