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

The picture is the routed top of build `r22` (Release 1.3): the top region
at the west end, with the votes on its north edge, the descriptors on its
south edge and the labels, pixel buffer and class table standing on its west
and east edges, and the four partitions in a 2x2 array around the spine.

## Status

Release 1.3 (build `r22`, commit `54e4288`) is still the released design:
**SIGNOFF PASS** at both levels under `make signoff` and `signoff run
--release`, every Release 1.3 target met. Check out `54e4288` to rebuild it.

`main` holds the Release 1.4 work: spare cell clusters at both levels, the
`ID` register's metal revision in tie cells, a metal-only ECO stage with its
own sign-off configurations and a rehearsal at each level, a repeatable place
and clock stage, and two closure fixes (the broadcast's shift after the
multiplier, the partition's output registers at its port buffers). Its
candidate build `r23` (one `make signoff` at `357adb3` in a fresh clone) is
not released. Both levels failed only the sign-off record in `make signoff`
(cell area 3.5% and 3.8% over `r22`'s record from the spares, and the top's
setup), and with it the top's `levels` check. With the record renewed from
`r23`, `signoff run --release` gives SIGNOFF PASS at both levels. Three
Release 1.4 targets are missed on `r23`: top setup +0.123 ns against
+0.20 ns, one patch-stage buffer on a pixel buffer read data net, and top
branch coverage 98.26% against `r22`'s 98.41%. The top's metal-only
rehearsal fails sign-off (Open).

The figures below come from build `r22` at commit `54e4288` (Release 1.3)
unless a row names `r23` or another run. The RTL is frozen at `02a2938` for
Release 1.4 (the revision field `8a74ef3`, the broadcast's product stage
`02a2938`); Release 1.3's freeze was `3abaf0e`. A later RTL change needs a
reason from a report, a review or a failing test.

## Targets

Measured on build `r22` at commit `54e4288` (Release 1.3), except where the
run column names another build or record.

| target | required | measured | run |
|---|---|---|---|
| throughput | 2,090 lines/s (65,550 cycles a line or fewer) | 65,536 cycles a line, 2,090.5 lines/s | `r22`, workload run of the top's sign-off |
| setup, slow corner, 137 MHz, 5% OCV, 220 ps | WNS >= 0; Release 1.3: top at least +0.20 ns, flat at least +0.088 ns | partition +0.090 ns; top +0.380 ns (`r19` +0.090 ns); flat +0.179 ns | `r22`, sign-off slack, flat-timing and release-targets steps |
| hold, 50 ps, both corners | >= 0; Release 1.3: top and flat at least +0.030 ns at the fast corner | partition +0.024 ns (fast); top +0.188 ns slow, +0.064 ns fast; flat +0.188 ns slow, +0.064 ns fast | `r22`, sign-off slack, flat-timing and release-targets steps |
| recovery and removal | >= 0 | flat +2.451 / +0.913 ns slow, +5.394 / +0.321 ns fast | `r22`, flat-timing step |
| clock insertion, slow | partition 2.0 ns, top 3.0 ns | partition 1.680 ns (its own run, Release 1.0 build) and 1.217 to 1.444 ns in its view; top registers mean 2.289 ns | `r22`, clock-arrivals step (`doc/integration.rst`, Clocks) |
| top registers on `clk`, spread (Release 1.2 and 1.3) | within 0.25 ns at both corners | 0.154 ns slow, 0.080 ns fast (`r19`: 0.500 ns slow, missed, from the squarer's useful skew) | `r22`, clock-arrivals step (`runs/top_closure.rst`) |
| partition clock pins, both corners | within 0.1 ns | 0.040 ns apart (slow), 0.038 ns (fast) | `r22`, clock-arrivals step |
| clock and crossing nets (Release 1.2 and 1.3) | none longer than twice its half-perimeter plus 100 um; at most 1 net across an SRAM | 0; none across an SRAM (1 in `r19`) | `r22`, net-detours step (`scripts/net_detours.py`) |
| clock cells of the patch stage (Release 1.2 and 1.3) | none; other repairs listed, the aim none | none, and no other repair in any of its three rounds (`r19`: 5 buffers on the pixel buffer's read data; `r21`: 4 on SRAM pins) | `r22`, release-targets step, patch log (`runs/top_closure.rst`) |
| slew, capacitance, fanout | library and constraint limits | partition PASS; top PASS (worst SRAM output 52.6 fF of 64 fF) | `r22`, sign-off electrical |
| port skew at port registers | at most 0.5 ns in func, 1.2 ns in shift | top 0.016 ns; partition as in `r18` (func 0.080 ns, shift 0.101 ns) | `r22`, sign-off clocks check |
| latency, broadcast and merge | at most 5 and 6 cycles | 4 and 6 cycles on every pixel, RTL and routed netlist | `r22`, latency-rtl and latency-final steps (`runs/latency_checks.rst`) |
| DRC, LVS, antennas | clean | partition PASS, PASS, PASS; top PASS, PASS, PASS | `r22`, sign-off |
| static IR drop | 1.5% a level (3% a rail) | partition 0.050%; top 0.399% (VDD) and 0.389% (VSS), fed at the TopMetal2 strap ends | `r22`, sign-off ir |
| power, typical | none set | 34.7 mW a partition on its own full-rate pixel stream; 166.9 mW for the block, counting each partition at 34.7 mW (167.1 mW in `r19`) | `r22`, sign-off |
| partition outline | 2:1 at 56%, at most 860,000 um2 | 1,262.88 x 631.26 um (2.001:1), 797,206 um2, 56.1% at sizing | `r22`, partition-floorplan step (`scripts/floorplan_check.py`) |
| partition ports | one long edge | every port on the north edge, x 165 to 200 um | `r22`, partition-floorplan step |
| channels between partitions | plain, at most 20 um | 20.00 um (spine) and 19.68 um, no cells or rows | `r22`, top-floorplan step |
| signal layers | partition Metal1 to Metal5, top Metal1 to TopMetal1, TopMetal2 power | as required; wire 0.861 m (partition), 1.202 m (top) | `r22`, sign-off routing |
| TopMetal2 spacing | 5 um beside a line over 5 um wide | PASS on the top's GDS | `r22`, tm2-spacing step (`make tm2-spacing`) |
| port budgets, all four instances | every port within its budget | 143 of 148 before the rebudget (eight columns), 148 of 148 after it | `r6` before the rebudget (`runs/port_budgets.rst`); `r22` after it (`runs/port_budgets_after.rst`); `doc/budgets.rst` |
| cells | partition about 16,000, top about 13,000, chip about 77,000 | 16,196 and 15,069 synthesized (15,321 in `r19`, before the squarer split), 79,853 for the chip | `r22`, sign-off size check (`runs/first_synthesis.rst`, `runs/cell_growth.rst`) |
| testbench | self-checking, runs under 40 s together | top: 10 runs pass, about 25 s of simulation; partition: 7 runs at its own ports pass, about 0.5 s | `r22`, sign-off bench and gatesim at both levels |
| mutants | 85% of 30, 70% of 20 in control | partition 26 of 30, 18 of 20 by its own bench; top 28 of 30, 17 of 20 | `r22`, sign-off (`runs/mutants.rst`) |
| coverage | 90% of lines and branches | top 99.8% of lines, 98.4% of branches; partition 100% and 97.4% | `r22`, sign-off coverage |
| scan | full scan, chains within a clock domain | 6 chains of 97 to 2,237 flops flushed on the final netlists | `r22`, scan-flush step (`make scan-flush`) |
| four-state reset simulation | no unknown control output after reset | PASS on the final netlists | `r22`, reset-xcheck step (`make reset-xcheck`) |
| sign-off (`signoff run`, both levels) | SIGNOFF PASS, also under the release bars | Release 1.3 (`r22`): SIGNOFF PASS at both levels under `make signoff` and with `--release` | `r22` (`runs/releases.rst`) |

### Release 1.4 targets on candidate `r23`

Measured on build `r23` at commit `357adb3`, except where the run column
names another run.

| target | required | measured | run |
|---|---|---|---|
| sign-off at both levels | SIGNOFF PASS under `make signoff` and `--release` | `make signoff`: SIGNOFF FAIL at both levels on the record only (the top also on `levels`); `--release` with the record renewed from `r23`: SIGNOFF PASS at both levels | `r23` (`runs/releases.rst`) |
| spare cells | at least 1% of synthesized cells; every register within 250 um of a whole cluster on its clock | partition 420 (2.6%), farthest register 224.0 um; top 540 (3.6%), farthest 227.1 um; ID revision 0x01 from its ties | `r23`, spare-cells step (`scripts/spare_cells.py`) |
| partition setup, fast hold | at least +0.060 and +0.020 ns | +0.163 ns and +0.039 ns | `r23`, release-targets step |
| top setup | at least +0.20 ns | **+0.123 ns, missed** (vote capture into the class argmax, and the broadcast's rounding stage) | `r23`, release-targets step |
| top and flat hold, fast | at least +0.030 ns | +0.055 ns and +0.055 ns | `r23`, release-targets and flat-timing steps |
| flat setup | at least +0.060 ns | +0.123 ns | `r23`, flat-timing step |
| register spread, partition clock pins | 0.25 ns, 0.1 ns | 0.167 / 0.082 ns; 0.042 / 0.043 ns | `r23`, clock-arrivals step |
| patch stage | no clock cells, no other repair | no clock cell; **one buffer on a pixel buffer read data net, missed** | `r23`, patch log |
| net detours, crossing nets | none; at most 1 | 0; 1 (label SRAM) | `r23`, net-detours step |
| port budgets | 148 of 148 at both corners | 148 of 148 | `r23`, port-budgets step |
| outlines | die and core equal `r22`'s | partition 1,262.88 x 631.26 um, top 3,418.08 x 1,300.32 um, as `r22` | `r23`, floorplan steps |
| top mutants, coverage | no lower than `r22` | 28 of 30, 17 of 20; 99.80% lines, **98.26% branches against 98.41%, missed** | `r23`, sign-off |
| cells, power, IR against `r22` | change over 5% explained | cells 16,196 and 15,073; cell area +3.5% and +3.8% (spares); 169.5 mW (+1.5%); IR 0.405% | `r23` (`runs/releases.rst`) |
| rehearsal at both levels | frozen, routing, antenna, drc, lvs, timing passing | partition: 17 of 17 checks pass; top: see Open | rehearsal runs on `r23` (`runs/metal_eco_rehearsal.rst`) |

## Open

- Release 1.4 is not released. Its candidate `r23` failed the sign-off
  record at both levels in `make signoff` (the record was `r22`'s, before the
  spare cells), and passes both levels under `--release` with the record
  renewed from it. A clean `make signoff` from the commit with the renewed
  record is the next build.
- Top setup +0.123 ns against the Release 1.4 target of +0.20 ns (`r23`,
  listed in `signoff/pending`). The worst paths are the labeler's vote
  capture into the class argmax and the broadcast's rounding stage, which now
  holds the shift's choice. The top's netlist changed with the revision
  field, which cost the old product stage 0.5 ns (trials t28 to t32,
  `runs/release_1_4_closure.rst`).
- The patch stage of `r23` buffered one pixel buffer read data net, against
  the target of no repair.
- Top branch coverage 98.26% against `r22`'s 98.41%: the rounding stage's
  saturation for a shift of k = 1 is never reached by the locked testbench.
- The top's metal-only rehearsal fails sign-off: the stage's detailed route
  rewired the partition clock branch `clk_u_part1` at the spine's mouth and
  left it open at `u_part1/clk`, with a minimum-area violation, so routing,
  lvs, drc and parasitics failed (`runs/metal_eco_rehearsal.rst`). The
  partition's rehearsal passes. The stage does not yet hold the wires of
  untouched nets.
- The kit's extra DRC rules, which the top's release run leaves out for its
  size, found 6,144 `metal1_pin_Offgrid` shapes in the top's rehearsal GDS;
  the released top GDS was not checked for them.
- A metal revision patch (raising `ID[7:0]`) has not been run; it needs the
  RTL's new value and the testbench's expected `ID` as patches in `eco/`.
  A change in both levels also needs the partition's views written in its
  patched folder (design review, E1 and E3).
- `make metal-eco` itself was not run; the rehearsals ran its stage and
  sign-off commands by hand in a scratch folder.
- The thinnest margins of Release 1.3 were inside the partition (+0.090 ns of
  setup, +0.024 ns of fast hold); in `r23` they are +0.163 ns and +0.039 ns,
  with the output registers at the port buffers.
- The top's power sources are fixed points at the strap ends, generated by
  `scripts/power_sources.py` from one build's grid. The top's region width is
  now frozen, so the die stays; a change of it needs the sources generated
  again.
- The clock stage's repeatability rests on its last legalization running in
  a session of its own (`runs/repeatable_base.rst`); the changed stage was
  not repeated several times from one placed database.
- The standing SRAMs are checked by the command's drc, lvs, antenna and grid
  checks on the top; no other run of a rotated SRAM exists here.
- Six partition mutants survive its own bench (5, 8, 18, 20, 95 and 102).
  Each shows only where the interface specification leaves the outcome
  undefined: configuration beats 2 or 3 edges after a read beat, or
  `bc_valid` falling inside a pixel (`runs/mutants.rst`). Five top mutants
  survive the top's bench (4, 21, 99, 107, 110).
- The partition rules checker of the top's testbench runs in the probe runs
  of CI and `make signoff`, not in the command's own bench runs, because the
  sign-off bench may not bind into the design.

## Releases

- Release 1.4 candidate, commit `357adb3`, build `r23`: not released; 13 of
  16 steps of `make signoff` (the stale record at both levels, top setup),
  SIGNOFF PASS at both levels under `--release` after the record was renewed
  (`runs/releases.rst`).
- Release 1.3, commit `54e4288`, build `r22`: SIGNOFF PASS at both levels,
  also under the release bars, every target met, 15 of 15 steps of `make
  signoff` (`runs/releases.rst`). Build `r21` at `eabcca0` was its
  candidate, not released.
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
    make metal-eco      # the patches in eco/ on the released databases, and their sign-off
    make normalize-check   # the broadcast's two forms of normalization, every input
    python3 tests/gen_cases.py   # regenerate tests/cases from the model

`make signoff` runs, after both levels are built: `signoff run` on the
partition and then the top, the latency checks on the RTL and the final
netlist, the scan flush, the four-state reset simulation, flat timing at both
corners, the port budget table, the TopMetal2 spacing check, the top's clock
arrivals, net detours, release slack of both levels against the Release 1.4
targets, the spare cells of both levels, the floorplan and scan targets on
both final layouts, and `make views`. Each step prints one
line, and the target fails if any step failed. `build/` is the build folder;
everything in it is rebuilt from the committed files.
