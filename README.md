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

The picture is the routed top of build `r24` (Release 1.4): the top region
at the west end, with the votes on its north edge, the descriptors on its
south edge and the labels, pixel buffer and class table standing on its west
and east edges, and the four partitions in a 2x2 array around the spine.

## Status

Release 1.4 (build `r24`, commit `bd13a96`) is the released design:
**SIGNOFF PASS** at both levels under `make signoff` and `signoff run
--release`. It adds spare cell clusters at both levels, the `ID` register's
metal revision in tie cells, a metal-only ECO stage with its own sign-off
configurations, and a place and clock stage that rebuilds exactly. Its
`make signoff` passed 16 of 17 steps. The clock-arrivals step failed: one
top register, `u_core.u_broadcast.recip_use[15]`, hangs on a first-level
buffer of its tree, so the top's registers on `clk` spread 0.649 ns at the
slow corner against 0.25 ns (0.152 ns without it). Every other Release 1.4
target is met except top branch coverage (98.25% against Release 1.3's
98.41%). The metal-only rehearsal passes all 17 of its checks at both
levels on the release layouts (`make metal-eco` in `r24`'s folder). Check
out `bd13a96` to rebuild Release 1.4 and `54e4288` for Release 1.3.

The figures below come from build `r24` at commit `bd13a96` (Release 1.4)
unless a row names another run. The RTL is frozen at `8b823a7` for Release
1.4 (the revision field `8a74ef3`, the broadcast's product stage `02a2938`,
the argmax and rounding stage `8b823a7`); Release 1.3's freeze was
`3abaf0e`. A later RTL change needs a reason from a report, a review or a
failing test. Commits after `bd13a96` hold records, documents and one
change of the metal-only ECO stage (`175cdae`, the patch's neighbours keep
their new wires), which `make signoff` does not run.

## Targets

Measured on build `r24` at commit `bd13a96` (Release 1.4), except where the
run column names another build or record.

| target | required | measured | run |
|---|---|---|---|
| throughput | 2,090 lines/s (65,550 cycles a line or fewer) | 65,536 cycles a line, 2,090.5 lines/s | `r24`, workload run of the top's sign-off |
| setup, slow corner, 137 MHz, 5% OCV, 220 ps | WNS >= 0; Release 1.4: partition at least +0.060 ns, top at least +0.20 ns, flat at least +0.060 ns | partition +0.163 ns; top +0.369 ns; flat +0.171 ns (inside `u_part2`) | `r24`, sign-off slack, flat-timing and release-targets steps |
| hold, 50 ps, both corners | >= 0; Release 1.4: partition at least +0.020 ns, top and flat at least +0.030 ns at the fast corner | partition +0.039 ns (fast); top +0.270 ns slow, +0.072 ns fast; flat +0.270 ns slow, +0.071 ns fast | `r24`, sign-off slack, flat-timing and release-targets steps |
| recovery and removal | >= 0 | flat +3.347 / +0.747 ns slow, +5.677 / +0.263 ns fast | `r24`, flat-timing step |
| clock insertion, slow | partition 2.0 ns, top 3.0 ns | partition 1.680 ns (its own run, Release 1.0 build); top registers mean 2.263 ns | `r24`, clock-arrivals step (`doc/integration.rst`, Clocks) |
| top registers on `clk`, spread | within 0.25 ns at both corners, no useful skew | **0.649 ns slow, 0.295 ns fast, missed**: `recip_use[15]` at 1.663 ns on a first-level tree buffer; 0.152 ns slow without it (`r22`: 0.154 / 0.080 ns) | `r24`, clock-arrivals step (`runs/releases.rst`) |
| partition clock pins, both corners | within 0.1 ns | 0.018 ns apart (slow), 0.049 ns (fast) | `r24`, clock-arrivals step |
| clock and crossing nets | none longer than twice its half-perimeter plus 100 um; at most 1 net across an SRAM | 0; 1 (label SRAM) | `r24`, net-detours step (`scripts/net_detours.py`) |
| patch stage | no clock cells and no other repair | nothing to repair at either level in its three rounds (`r23`: one buffer) | `r24`, release-targets step, patch logs |
| slew, capacitance, fanout | library and constraint limits | partition PASS; top PASS | `r24`, sign-off electrical |
| port skew at port registers | at most 0.5 ns in func, 1.2 ns in shift | top 0.023 ns; partition 0.127 ns | `r24`, sign-off clocks check |
| latency, broadcast and merge | at most 5 and 6 cycles | 4 and 6 cycles on every pixel, RTL and routed netlist | `r24`, latency-rtl and latency-final steps (`runs/latency_checks.rst`) |
| DRC, LVS, antennas | clean | partition PASS, PASS, PASS; top PASS, PASS, PASS | `r24`, sign-off |
| static IR drop | 1.5% a level (3% a rail) | partition 0.057% (VDD) and 0.044% (VSS); top 0.406% and 0.405%, fed at the TopMetal2 strap ends | `r24`, sign-off ir |
| power, typical | none set; Release 1.4: beside `r22`'s, a change over 5% explained | 35.2 mW a partition on its own full-rate pixel stream; 169.7 mW for the block, counting each partition at 35.2 mW (`r22`: 34.7 and 166.9 mW) | `r24`, sign-off (`runs/releases.rst`) |
| partition outline | 2:1 at 56%, at most 860,000 um2; Release 1.4: die, core, pins and the top's pin table as `r22` | 1,262.88 x 631.26 um (2.001:1), 797,206 um2, 56.1% at sizing, 60.7% placed (59.5% without spares); top 3,418.08 x 1,300.32 um, as `r22` | `r24`, floorplan steps (`doc/floorplan.rst`) |
| partition ports | one long edge | every port on the north edge, x 165 to 200 um | `r24`, partition-floorplan step |
| channels between partitions | plain, at most 20 um | 20.00 um (spine) and 19.68 um, no cells or rows | `r24`, top-floorplan step |
| signal layers | partition Metal1 to Metal5, top Metal1 to TopMetal1, TopMetal2 power | as required; wire 0.874 m (partition), 1.226 m (top) | `r24`, sign-off routing |
| TopMetal2 spacing | 5 um beside a line over 5 um wide | PASS on the top's GDS | `r24`, tm2-spacing step (`make tm2-spacing`) |
| port budgets, all four instances | every port within its budget | 143 of 148 before the rebudget (eight columns), 148 of 148 after it | `r6` before the rebudget (`runs/port_budgets.rst`); `r24` after it (`runs/port_budgets_after.rst`); `doc/budgets.rst` |
| cells | partition about 16,000, top about 13,000, chip about 77,000; Release 1.4: beside `r22`'s | 16,196 and 15,352 synthesized (`r22`: 16,196 and 15,069), 80,136 for the chip; cell area +3.5% and +4.3% from the spares, their ties and the restructured argmax and rounding stage | `r24`, sign-off size check (`runs/releases.rst`) |
| spare cells | at least 1% of synthesized cells; every register within 250 um of a whole cluster on its clock | partition 420 in 21 clusters (2.6%), farthest register 224.0 um; top 560 in 28 clusters (3.65%), farthest 227.8 um; `ID` revision 0x01 from its ties | `r24`, spare-cells step (`scripts/spare_cells.py`) |
| metal-only rehearsal, both levels | frozen, routing, antenna, drc, lvs and timing passing on the rehearsal configuration | 17 of 17 checks at both levels, `cells_added` 0, `nets_rerouted` 17 and 13 | `make metal-eco` on `r24`'s folder with the stage of `175cdae` (`runs/metal_eco_rehearsal.rst`) |
| testbench | self-checking, runs under 40 s together | top and partition benches pass on the RTL and the final netlists | `r24`, sign-off bench and gatesim at both levels |
| mutants | 85% of 30, 70% of 20 in control | partition 26 of 30, 18 of 20 by its own bench; top 28 of 30, 17 of 20 | `r24`, sign-off (`runs/mutants.rst`) |
| coverage | 90% of lines and branches; Release 1.4: no lower than `r22` | top 99.81% of lines, **98.25% of branches against 98.41%, missed**; partition 100% and 97.4% | `r24`, sign-off coverage |
| scan | full scan, chains within a clock domain | 6 chains of 97 to 2,230 flops flushed on the final netlists | `r24`, scan-flush step (`make scan-flush`) |
| four-state reset simulation | no unknown control output after reset | PASS on the final netlists | `r24`, reset-xcheck step (`make reset-xcheck`) |
| sign-off (`signoff run`, both levels) | SIGNOFF PASS, also under the release bars | SIGNOFF PASS at both levels under `make signoff` and with `--release` | `r24` (`runs/releases.rst`) |

## Open

- The top's registers on `clk` spread 0.649 ns at the slow corner in
  Release 1.4 against the target of 0.25 ns, from one register,
  `u_core.u_broadcast.recip_use[15]`, which the tree builder hung on the
  first-level buffer `clkbuf_1_0__f_clk_tap_net_1`. The miss was seen in the
  release build only, since no trial ran the clock-arrivals step. A fix in
  the tree stage (moving such a sink to a leaf net, as the SRAM clocks are)
  was not made. The miss stands in `signoff/pending`.
- Top branch coverage is 98.25% against Release 1.3's 98.41%: the rounding
  stage's saturation for a shift of k = 1 is never reached by the locked
  testbench.
- The metal-only ECO stage puts back the released wire of every untouched
  net that the router changed, except nets whose pins lie within 20 um of
  the touched nets' pins. That distance comes from one rehearsal; a patch
  elsewhere could meet a conflict that only the rehearsal's routing and drc
  checks would show. The stage changed after the release commit; its
  rehearsal ran on `r24`'s layouts.
- A metal revision patch (raising `ID[7:0]`) has not been run; it needs the
  RTL's new value and the testbench's expected `ID` as patches in `eco/`.
  A change in both levels also needs the partition's views written in its
  patched folder (design review, E1 and E3).
- The partition's own insertion delay (1.680 ns) and its view's figures in
  the integration notes come from earlier builds and were not measured on
  the Release 1.4 partition.
- The top's power sources are fixed points at the strap ends, generated by
  `scripts/power_sources.py` from one build's grid. The top's region width is
  frozen, so the die stays; a change of it needs the sources generated
  again.
- The clock stage's repeatability rests on its last legalization running in
  a session of its own (`runs/repeatable_base.rst`). `r24`'s partition
  repeated `r23`'s at every stage and its top repeated trial `t36`'s, but
  the stage was not repeated several times from one placed database.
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

- Release 1.4, commit `bd13a96`, build `r24`: SIGNOFF PASS at both levels,
  also under the release bars, 16 of 17 steps of `make signoff` (the top's
  register spread missed), top branch coverage below Release 1.3's
  (`runs/releases.rst`). Build `r23` at `357adb3` was its candidate, not
  released.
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
    make restructure-check # the restructured argmax and broadcast against build r23
    python3 tests/gen_cases.py   # regenerate tests/cases from the model

`make signoff` runs, after both levels are built: `signoff run` on the
partition and then the top, the latency checks on the RTL and the final
netlist, the scan flush, the four-state reset simulation, flat timing at both
corners, the port budget table, the TopMetal2 spacing check, the top's clock
arrivals, net detours, release slack of both levels against the Release 1.4
targets, the spare cells of both levels, the register proof of the
restructured argmax and broadcast, the floorplan and scan targets on both
final layouts, and `make views`. Each step prints one
line, and the target fails if any step failed. `build/` is the build folder;
everything in it is rebuilt from the committed files.
