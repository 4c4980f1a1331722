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

The picture is the routed top of build `r21` (the Release 1.3 candidate): the
top region at the west end, with the votes on its north edge, the descriptors on its south
edge and the labels, pixel buffer and class table standing on its west and
east edges, and the four partitions in a 2x2 array around the spine.

## Status

Release 1.2 (build `r19`, commit `a32fb9a`) is the released design: **SIGNOFF
PASS** at both levels, also under `signoff run --release`, with one release
target missed (the top's register spread, 0.500 ns at the slow corner).

Release 1.3 removes that miss at its cause and is built but **not yet
released**. Build `r21`, one `make signoff` at commit `eabcca0` in a fresh
clone with an empty build folder, passed 14 of its 15 steps, including every
Release 1.3 target below, and the partition's sign-off (**SIGNOFF PASS**). The
top's sign-off failed on its configuration only: the power sources named strap
ends of `r19`'s die, 3.36 um wider, and the sign-off record held `r18`'s
slack. Commit `51f3f49` regenerated the sources and renewed the record from
`r21`, and with them `signoff run` on `r21` gave **SIGNOFF PASS** for the
top, and `--release` gave **SIGNOFF PASS** at both levels (`runs/releases.rst`).
After `r21` the top's flow gained SRAM pin margins before routing (trial
`t23`: no patch repair, top setup +0.380 ns), so the release build must come
from the commit that holds them. The release itself needs one more `make signoff` and the
two `--release` runs at a commit that holds `51f3f49`. `signoff/pending` is
empty.

The figures below come from build `r21` at commit `eabcca0` unless the run
column names another run. The partition's final DEF equals `r19`'s byte for
byte.

The RTL is frozen at `3abaf0e` (the squarer split on the sample's halves and
the descriptor join's parallel compares, from build `r19`'s reports; six
columns from `5485625`, the labeler's lookup from `16fd6b7`). A later RTL
change needs a reason from a report, a review or a failing test.

## Targets

Measured on build `r21` at commit `eabcca0` (the Release 1.3 candidate), except
where the run column names another build or record.

| target | required | measured | run |
|---|---|---|---|
| throughput | 2,090 lines/s (65,550 cycles a line or fewer) | 65,536 cycles a line, 2,090.5 lines/s | `r21`, workload run of the top's sign-off |
| setup, slow corner, 137 MHz, 5% OCV, 220 ps | WNS >= 0; Release 1.3: top at least +0.20 ns, flat at least +0.088 ns | partition +0.090 ns; top +0.349 ns (`r19` +0.090 ns); flat +0.178 ns | `r21`, sign-off slack, flat-timing and release-targets steps |
| hold, 50 ps, both corners | >= 0; Release 1.3: top and flat at least +0.030 ns at the fast corner | partition +0.024 ns (fast); top +0.206 ns slow, +0.069 ns fast; flat +0.206 ns slow, +0.065 ns fast | `r21`, sign-off slack, flat-timing and release-targets steps |
| recovery and removal | >= 0 | flat +2.591 / +0.912 ns slow, +5.417 / +0.321 ns fast | `r21`, flat-timing step |
| clock insertion, slow | partition 2.0 ns, top 3.0 ns | partition 1.680 ns (its own run, Release 1.0 build) and 1.217 to 1.444 ns in its view; top registers mean 2.289 ns | `r21`, clock-arrivals step (`doc/integration.rst`, Clocks) |
| top registers on `clk`, spread (Release 1.2 and 1.3) | within 0.25 ns at both corners | 0.159 ns slow, 0.080 ns fast (`r19`: 0.500 ns slow, missed, from the squarer's useful skew) | `r21`, clock-arrivals step (`runs/top_closure.rst`) |
| partition clock pins, both corners | within 0.1 ns | 0.029 ns apart (slow), 0.036 ns (fast) | `r21`, clock-arrivals step |
| clock and crossing nets (Release 1.2 and 1.3) | none longer than twice its half-perimeter plus 100 um; at most 1 net across an SRAM | 0; none across an SRAM (1 in `r19`) | `r21`, net-detours step (`scripts/net_detours.py`) |
| clock cells of the patch stage (Release 1.2 and 1.3) | none; other repairs listed, the aim none | none; 4 `sg13g2_buf_8` on SRAM pins inside the stage's 15% guard band, none over a limit (`r19`: 5); none at all in trial `t23` with the SRAM pin margins | `r21`, `t23`, release-targets step, patch logs (`runs/top_closure.rst`) |
| slew, capacitance, fanout | library and constraint limits | partition PASS; top PASS | `r21`, sign-off electrical |
| port skew at port registers | at most 0.5 ns in func, 1.2 ns in shift | top 0.015 ns; partition as in `r18` (func 0.080 ns, shift 0.101 ns) | `r21`, sign-off clocks check |
| latency, broadcast and merge | at most 5 and 6 cycles | 4 and 6 cycles on every pixel, RTL and routed netlist | `r21`, latency-rtl and latency-final steps (`runs/latency_checks.rst`) |
| DRC, LVS, antennas | clean | partition PASS, PASS, PASS; top PASS, PASS, PASS | `r21`, sign-off |
| static IR drop | 1.5% a level (3% a rail) | partition 0.050%; top 0.399% (VDD) and 0.389% (VSS), fed at the TopMetal2 strap ends | `r21` with the power sources of `51f3f49` (`runs/releases.rst`); `r21`'s own sign-off stopped on the old sources |
| power, typical | none set | 34.7 mW a partition on its own full-rate pixel stream; 166.9 mW for the block, counting each partition at 34.7 mW (167.1 mW in `r19`) | `r21`, sign-off |
| partition outline | 2:1 at 56%, at most 860,000 um2 | 1,262.88 x 631.26 um (2.001:1), 797,206 um2, 56.1% at sizing | `r21`, partition-floorplan step (`scripts/floorplan_check.py`) |
| partition ports | one long edge | every port on the north edge, x 165 to 200 um | `r21`, partition-floorplan step |
| channels between partitions | plain, at most 20 um | 20.00 um (spine) and 19.68 um, no cells or rows | `r21`, top-floorplan step |
| signal layers | partition Metal1 to Metal5, top Metal1 to TopMetal1, TopMetal2 power | as required; wire 0.861 m (partition), 1.203 m (top) | `r21`, sign-off routing |
| TopMetal2 spacing | 5 um beside a line over 5 um wide | PASS on the top's GDS | `r21`, tm2-spacing step (`make tm2-spacing`) |
| port budgets, all four instances | every port within its budget | 143 of 148 before the rebudget (eight columns), 148 of 148 after it | `r6` before the rebudget (`runs/port_budgets.rst`); `r21` after it (`runs/port_budgets_after.rst`); `doc/budgets.rst` |
| cells | partition about 16,000, top about 13,000, chip about 77,000 | 16,196 and 15,069 synthesized (15,321 in `r19`, before the squarer split), 79,853 for the chip | `r21`, sign-off size check (`runs/first_synthesis.rst`, `runs/cell_growth.rst`) |
| testbench | self-checking, runs under 40 s together | top: 10 runs pass, about 25 s of simulation; partition: 7 runs at its own ports pass, about 0.5 s | `r21`, sign-off bench and gatesim at both levels |
| mutants | 85% of 30, 70% of 20 in control | partition 26 of 30, 18 of 20 by its own bench; top 28 of 30, 17 of 20 | `r21`, sign-off (`runs/mutants.rst`) |
| coverage | 90% of lines and branches | top 99.8% of lines, 98.4% of branches; partition 100% and 97.4% | `r21`, sign-off coverage |
| scan | full scan, chains within a clock domain | 6 chains of 97 to 2,237 flops flushed on the final netlists | `r21`, scan-flush step (`make scan-flush`) |
| four-state reset simulation | no unknown control output after reset | PASS on the final netlists | `r21`, reset-xcheck step (`make reset-xcheck`) |
| sign-off (`signoff run`, both levels) | SIGNOFF PASS, also under the release bars | Release 1.2 (`r19`): SIGNOFF PASS at both levels, also with `--release`. `r21`: partition SIGNOFF PASS; top SIGNOFF FAIL on ir and record under `make signoff`; with the configuration of `51f3f49`, top SIGNOFF PASS and both levels SIGNOFF PASS with `--release` | `r19`, `r21` (`runs/releases.rst`) |

## Open

- Release 1.3 is not released yet. Build `r21` at `eabcca0` met every
  Release 1.3 target, but the top's sign-off failed on two configuration
  items that the squarer split moved: the power sources (the die is 3.36 um
  narrower) and the sign-off record (setup +0.349 ns against `r18`'s
  +0.088 ns). Both are renewed from `r21` in `51f3f49`. One `make signoff`
  and the `--release` runs at the current commit, which also holds the SRAM
  pin margins of trial `t23`, remain to be done. `t23` ran the top alone
  from `r21`'s clock stage; its layout has not had the full sign-off.
- The top's power sources are fixed points at the strap ends, generated by
  `scripts/power_sources.py` from one build's grid. A change that moves the
  die size needs them generated again.
- The patch stage added four buffers on SRAM pins inside its 15% guard band
  in `r21`. With the margins of 30% on capacitance and 25% on slew before
  routing it added none in trial `t23`; a full build with them is still to
  come. Placing the capture flops at the SRAM pins was not tried.
- The thinnest setup margins are the broadcast's product stage
  (+0.349 ns at the top) and, inside the partition, +0.090 ns. Fast-corner
  hold is +0.069 ns at the top and +0.024 ns in the partition.
- The standing SRAMs are checked by the command's drc, lvs, antenna and grid
  checks on the top; no other run of a rotated SRAM exists here.
- Six partition mutants survive its own bench (5, 8, 18, 20, 95 and 102).
  Each shows only where the interface specification leaves the outcome
  undefined: configuration beats 2 or 3 edges after a read beat, or
  `bc_valid` falling inside a pixel (`runs/mutants.rst`).
- The partition rules checker of the top's testbench runs in the probe runs
  of CI and `make signoff`, not in the command's own bench runs, because the
  sign-off bench may not bind into the design.
- The partition's rows of `runs/signoff.csv` are still build `r18`'s; its
  layout is unchanged since, and `r21`'s partition passed the record check.

## Releases

- Release 1.3: not released; candidate build `r21` at `eabcca0`, with the
  sign-off configuration renewed in `51f3f49` (`runs/releases.rst`).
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
arrivals, net detours and release slack against the Release 1.3 targets, the
floorplan and scan targets on both final layouts, and `make views`. Each step prints one
line, and the target fails if any step failed. `build/` is the build folder;
everything in it is rebuilt from the committed files.
