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

The picture is the routed top of build `r25` (Release 1.5), whose cells,
placement and clock tree revision 0x02 keeps: the top region
at the west end, with the votes on its north edge, the descriptors on its
south edge and the labels, pixel buffer and class table standing on its west
and east edges, and the four partitions in a 2x2 array around the spine.

## Status

Release 1.6 (build `r27`, commit `553e793`) is the released design: revision
0x02 of the top on Release 1.5's layouts, with Release 1.5's partition. The
revision adds `IRQ_STATUS[2]` (`idle`) and its enable `IRQ_ENABLE[2]`, so
that software is interrupted when a flush ends, and reads `ID` = 0x5341_4D02.
It is made in metal and vias alone from ten spare cells of one cluster
beside the APB registers, with no cell added, moved, resized or removed
(`runs/revision_02.rst`). **SIGNOFF PASS** for the partition, the Release 1.5
top and the revision 0x02 top, each under `make signoff` and `signoff run
--release`, and every step of that `make signoff` passed (32 of 32). The
run rebuilt Release 1.5 byte for byte (the DEF and GDS checksums of `r25`),
judged it as before, then patched its top and judged the revision with a
sign-off configuration of its own, whose frozen check holds the base
layers, placement, pins, outline, ports and clock tree of Release 1.5. The
patched netlist is proved equal to a synthesis of the revision's RTL, and
the revision's bench passes on that RTL and on the routed netlist and fails
on revision 0x01. Every Release 1.6 target is met, with two readings to
note: top line coverage stays at 99.805% (as Release 1.5), and the
revision's bench ran on the routed netlist without delays; its timing at
both corners rests on static timing (Open).

Release 1.5 (build `r25`, commit `7c47791`) stays signed off, and `make
signoff` at `553e793` rebuilds it and its revision. Check out `7c47791` to
rebuild Release 1.5 alone, `bd13a96` for Release 1.4 and `54e4288` for
Release 1.3.

The figures below come from build `r27` at commit `553e793` unless a row
names another run; the figures of the Release 1.5 top are those of `r25`,
which `r27` equals byte for byte. The RTL is frozen at `8b823a7` for
Releases 1.4 to 1.6; revision 0x02's RTL is that RTL with
`eco/tropea_sam_revision_02_rtl.patch`. Commits after `553e793` hold records
and documents only.

## Targets

### Release 1.6: revision 0x02 of the top

Measured on build `r27` at commit `553e793`, the revision beside the
Release 1.5 top of the same build, which equals `r25`.

| target | required | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS for the partition, the Release 1.5 top and the revision 0x02 top under `make signoff` and `--release`; lock judged; every step passing | SIGNOFF PASS for all three under both; lock passing in all three; 32 of 32 steps | `r27` (`runs/releases.rst`) |
| metal only | frozen check passing, `cells_added` 0, the partition's DEF and GDS as `r25` | frozen 7 of 7 (base layers, placement, pins, pin order, outline, ports, clock tree), `cells_added` 0, removed, resized and moved 0, `nets_rerouted` 42; partition and Release 1.5 top equal to `r25` byte for byte | `r27`, revision-02-top step |
| setup, revision top | at least +0.20 ns; flat at least +0.060 ns | +0.477 ns (`r25`: +0.477 ns); flat +0.171 ns (+0.171 ns); shift mode +4.553 ns (+4.885 ns), now through the new read logic | `r27`, revision sign-off, flat-timing and targets steps (`runs/revision_02.rst`) |
| hold, fast, revision top | at least +0.030 ns, flat too | +0.056 ns (`r25`: +0.056 ns); flat +0.056 ns; through the change at least +0.191 ns | `r27`, as above |
| equivalence | the routed, patched netlist equal to a synthesis of the revision's RTL, no undecided point | 101 of 101 outputs, 2,328 of 2,328 registers, `points.txt` empty | `r27`, revision sign-off equiv |
| bench | passing on the revision's RTL and routed netlist, failing on revision 0x01 | 12 of 12 runs pass on the RTL and on the synthesized and routed netlists from four starts; 5 of 16 items fail on revision 0x01 | `r27`; the failing run in `runs/revision_02.rst` |
| scan, reset | chains flushed with the new register; four-state reset simulation passing | 6 chains, chain 5 with 98 flops; PASS | `r27`, revision-02-scan-flush and revision-02-reset-xcheck steps |
| mutants, coverage | no lower than `r25`'s top, the new lines covered | 28 of 30, 17 of 20 (as `r25`); 99.805% lines, 98.447% branches (as `r25`), every changed line of `sam_apb.sv` covered | `r27`, revision sign-off |
| layout | DRC, LVS, antennas clean; no net detour, at most 1 crossing net; 148 of 148 ports; registers on `clk` within 0.25 ns | PASS, PASS, PASS; 0 and 1; 148 of 148; 0.150 / 0.078 ns | `r27`, revision steps |
| spare cells | used spares by name and cluster; spares left | 10 of cluster `apb_0` (`sdfrbpq_1_0`, `mux2_1_0`, `mux2_1_1`, `inv_2_0`, `inv_2_1`, `nor2_1_0`, `nor2_1_1`, `a21oi_1_0`, `nand2_1_0`, `o21ai_1_0`); 550 of 560 left (3.58%); `u_apb.req_wdata[14]` now 255.1 um from a whole cluster | `r27`, revision-02-spare-cells step |
| power, IR | beside `r25`'s | 169.7 mW, 0.406% and 0.410% (as `r25`) | `r27`, revision sign-off |
| metal-only rehearsal | `make metal-eco` passing at both levels on the release build | 17 of 17 checks at both levels | `r27` |

### Release 1.5

Measured on build `r25` at commit `7c47791` (Release 1.5), except where the
run column names another build or record.

| target | required | measured | run |
|---|---|---|---|
| throughput | 2,090 lines/s (65,550 cycles a line or fewer) | 65,536 cycles a line, 2,090.5 lines/s | `r25`, workload run of the top's sign-off |
| setup, slow corner, 137 MHz, 5% OCV, 220 ps | WNS >= 0; Releases 1.4 and 1.5: partition at least +0.060 ns, top at least +0.20 ns, flat at least +0.060 ns | partition +0.163 ns; top +0.477 ns (`r24`: +0.369 ns); flat +0.171 ns (inside `u_part2`) | `r25`, sign-off slack, flat-timing and release-targets steps (`runs/releases.rst`) |
| hold, 50 ps, both corners | >= 0; Releases 1.4 and 1.5: partition at least +0.020 ns, top and flat at least +0.030 ns at the fast corner | partition +0.039 ns (fast); top +0.269 ns slow, +0.056 ns fast (`r24`: +0.072 ns); flat +0.269 ns slow, +0.056 ns fast | `r25`, sign-off slack, flat-timing and release-targets steps |
| recovery and removal | >= 0 | flat +3.314 / +0.764 ns slow, +5.666 / +0.270 ns fast | `r25`, flat-timing step |
| clock insertion, slow | partition 2.0 ns, top 3.0 ns | partition mean 1.682 ns (1.457 to 1.809 ns) from its pin; top registers mean 2.262 ns | `r25`, partition-clock and clock-arrivals steps (`doc/integration.rst`, Clocks) |
| top registers on `clk`, spread | within 0.25 ns at both corners, every register on a leaf, no useful skew | 0.150 ns slow, 0.078 ns fast (`r24`: 0.649 / 0.295 ns, one register off the leaves); the tree stage's check passes; 0.131 / 0.077 ns at the tree stage | `r25`, clock-arrivals step and tree stage (`runs/release_1_5_clock.rst`) |
| partition clock pins, both corners | within 0.1 ns | 0.015 ns apart (slow), 0.049 ns (fast) | `r25`, clock-arrivals step |
| clock and crossing nets | none longer than twice its half-perimeter plus 100 um; at most 1 net across an SRAM | 0; 1 (label SRAM) | `r25`, net-detours step (`scripts/net_detours.py`) |
| patch stage | no clock cells and no other repair | nothing to repair at either level in its three rounds | `r25`, release-targets step, patch logs |
| slew, capacitance, fanout | library and constraint limits | partition PASS; top PASS | `r25`, sign-off electrical |
| port skew at port registers | at most 0.5 ns in func, 1.2 ns in shift | top 0.023 ns; partition 0.127 ns | `r25`, sign-off clocks check |
| latency, broadcast and merge | at most 5 and 6 cycles | 4 and 6 cycles on every pixel, RTL and routed netlist | `r25`, latency-rtl and latency-final steps (`runs/latency_checks.rst`) |
| DRC, LVS, antennas | clean | partition PASS, PASS, PASS; top PASS, PASS, PASS | `r25`, sign-off |
| static IR drop | 1.5% a level (3% a rail) | partition 0.057% (VDD) and 0.044% (VSS); top 0.406% and 0.410%, fed at the TopMetal2 strap ends | `r25`, sign-off ir |
| power, typical | none set; Release 1.5: beside `r24`'s, a change over 5% explained | 35.2 mW a partition on its own full-rate pixel stream; 169.7 mW for the block, counting each partition at 35.2 mW (`r24`: the same) | `r25`, sign-off (`runs/releases.rst`) |
| partition outline | 2:1 at 56%, at most 860,000 um2; Releases 1.4 and 1.5: die, core, pins and the top's pin table as `r22` | 1,262.88 x 631.26 um (2.001:1), 797,206 um2, 56.1% at sizing, 60.7% placed (59.5% without spares); top 3,418.08 x 1,300.32 um, as `r22` | `r25`, floorplan steps (`doc/floorplan.rst`) |
| partition ports | one long edge | every port on the north edge, x 165 to 200 um | `r25`, partition-floorplan step |
| channels between partitions | plain, at most 20 um | 20.00 um (spine) and 19.68 um, no cells or rows | `r25`, top-floorplan step |
| signal layers | partition Metal1 to Metal5, top Metal1 to TopMetal1, TopMetal2 power | as required; wire 0.874 m (partition), 1.226 m (top) | `r25`, sign-off routing |
| TopMetal2 spacing | 5 um beside a line over 5 um wide | PASS on the top's GDS | `r25`, tm2-spacing step (`make tm2-spacing`) |
| port budgets, all four instances | every port within its budget, constraints unchanged | 143 of 148 before the rebudget (eight columns), 148 of 148 after it | `r6` before the rebudget (`runs/port_budgets.rst`); `r25` after it (`runs/port_budgets_after.rst`); `doc/budgets.rst` |
| cells | partition about 16,000, top about 13,000, chip about 77,000; Release 1.5: beside `r24`'s | 16,196 and 15,352 synthesized (`r24`: the same), 80,136 for the chip; top cell area 380,369 um2 (`r24`: 380,403) | `r25`, sign-off size check (`runs/releases.rst`) |
| spare cells | at least 1% of synthesized cells; every register within 250 um of a whole cluster on its clock; as Release 1.4 | partition 420 in 21 clusters (2.6%), farthest register 224.0 um; top 560 in 28 clusters (3.65%), farthest 227.8 um; `ID` revision 0x01 from its ties | `r25`, spare-cells step (`scripts/spare_cells.py`) |
| metal-only rehearsal, both levels | frozen, routing, antenna, drc, lvs and timing passing on the rehearsal configuration, start checksums from the release | 17 of 17 checks at both levels, `cells_added` 0, `nets_rerouted` 17 and 13, setup +0.162 / +0.477 ns, hold +0.051 / +0.056 ns | `make metal-eco` in `r25`'s folder (`runs/metal_eco_rehearsal.rst`) |
| testbench | self-checking, runs under 40 s together | top and partition benches pass on the RTL and the final netlists (11 top runs, with the saturation case) | `r25`, sign-off bench and gatesim at both levels |
| mutants | 85% of 30, 70% of 20 in control; Release 1.5: no lower than `r24` | partition 26 of 30, 18 of 20 by its own bench; top 28 of 30, 17 of 20 (`r24`: the same) | `r25`, sign-off (`runs/mutants.rst`) |
| coverage | 90% of lines and branches; Release 1.5: top branches at least 98.41%, lines at least 99.81%, partition no lower than `r24` | top 99.805% of lines (1,026 of 1,028, as `r24`; 99.81% rounded, an unreachable `default` arm left), 98.45% of branches (`r24`: 98.25%); partition 100% and 97.4% | `r25`, sign-off coverage (`runs/mutants.rst`, Saturation case) |
| scan | full scan, chains within a clock domain | 6 chains of 97 to 2,230 flops flushed on the final netlists | `r25`, scan-flush step (`make scan-flush`) |
| four-state reset simulation | no unknown control output after reset | PASS on the final netlists | `r25`, reset-xcheck step (`make reset-xcheck`) |
| sign-off (`signoff run`, both levels) | SIGNOFF PASS, also under the release bars; every `make signoff` step passing | SIGNOFF PASS at both levels under `make signoff` and with `--release`; 18 of 18 steps | `r25` (`runs/releases.rst`) |

## Open

- The revision's bench ran on the routed netlist without cell or wire
  delays (the command's gate-level runs). Its timing at the slow and fast
  corners rests on the sign-off static timing; no simulation with delays
  from the layout was run.
- The metal-only ECO stage puts back the released wire of every untouched
  net that the router changed, except nets whose pins lie within 20 um of
  the touched nets' pins. That distance comes from the rehearsals and from
  revision 0x02, where six neighbours kept new wires, the `pclk` root among
  them (its length unchanged, three more segments); a patch elsewhere could
  meet a conflict that only the routing and drc checks would show.
- Cluster `apb_0` has no mux, inverter or NOR left after revision 0x02, and
  `u_apb.req_wdata[14]` is now 255.1 um from its nearest whole cluster on
  `pclk`, 5.1 um beyond the release rule of 250 um. A next APB change takes
  `apb_1` or `apb_2`. A change in both levels also needs the partition's
  views written in its patched folder (design review, E1 and E3).
- The tree stage's legalization depends on the memory allocator's heap: the
  length of the build folder's name changed one hold buffer's orientation
  until the session read its database by its bare name
  (`runs/repeatable_base.rst`). It still depends on glibc's default
  allocator settings, and the stages after the tree were not scanned for
  the same sensitivity.
- The tree stage judges only the top registers' spread on its placement
  estimate. The partition pins are judged on the final layout, because the
  estimate gives the far pair's branches about twice their routed slew.
- The top's power sources are fixed points at the strap ends, generated by
  `scripts/power_sources.py` from one build's grid. The top's region width is
  frozen, so the die stays; a change of it needs the sources generated
  again.
- The standing SRAMs are checked by the command's drc, lvs, antenna and grid
  checks on the top; no other run of a rotated SRAM exists here.
- Six partition mutants survive its own bench (5, 8, 18, 20, 95 and 102).
  Each shows only where the interface specification leaves the outcome
  undefined: configuration beats 2 or 3 edges after a read beat, or
  `bc_valid` falling inside a pixel (`runs/mutants.rst`). Five top mutants
  survive the top's bench (4, 21, 99, 107, 110), in both revisions.
- Top line coverage is 99.805% (1,026 of 1,028) in both revisions: the
  pixel input's `default` arm (`rtl/sam_pixel_in.sv:181` and 182), for the
  eighth code of a seven-state register, is never reached. The saturation
  case is now written by the generator's `main()` and checked by
  `tests/test_model.py`, but the table of `tests/cases/README.rst` does not
  list it.
- The partition rules checker of the top's testbench runs in the probe runs
  of CI and `make signoff`, not in the command's own bench runs, because the
  sign-off bench may not bind into the design.

## Releases

- Release 1.6, commit `553e793`, build `r27`: revision 0x02 of the top on
  Release 1.5's layouts, made in metal and vias; SIGNOFF PASS for the
  partition, the Release 1.5 top and the revision, also under the release
  bars, every target met, 32 of 32 steps of `make signoff`
  (`runs/releases.rst`, `runs/revision_02.rst`). Build `r26` at `e3dc6fd`
  failed one record item and was not released.
- Release 1.5, commit `7c47791`, build `r25`: SIGNOFF PASS at both levels,
  also under the release bars, every target met, 18 of 18 steps of `make
  signoff` (`runs/releases.rst`).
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
| `signoff/` | sign-off configurations (partition, top, revision 0x02, rehearsals), the locked limits and the pending list |
| `eco/` | metal-only patches: the rehearsals and revision 0x02 of the top, with its RTL and bench patches |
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
    make revision-02    # revision 0x02 of the top: its RTL and bench from eco/, synthesis and patched layout
    make normalize-check   # the broadcast's two forms of normalization, every input
    make restructure-check # the restructured argmax and broadcast against build r23
    make partition-clock   # the partition's own clock insertion and its views' figures
    python3 tests/gen_cases.py   # regenerate tests/cases from the model

`make signoff` runs, after both levels are built: `signoff run` on the
partition and then the top, the latency checks on the RTL and the final
netlist, the scan flush, the four-state reset simulation, flat timing at both
corners, the port budget table, the TopMetal2 spacing check, the top's clock
arrivals, the partition's own clock insertion and its views' figures, net
detours, release slack of both levels against the release targets, the spare cells of both levels, the register proof of the
restructured argmax and broadcast, the floorplan and scan targets on both
final layouts, then revision 0x02 of the top on that build's released top
(`make revision-02`, its own `signoff run`, the latency checks, scan flush,
reset simulation, flat timing, port budgets, TopMetal2 spacing, clock
arrivals, net detours, release slack, spare cells and floorplan checks),
and last `make views`, which also writes the revision's views. Each step prints one
line, and the target fails if any step failed. `build/` is the build folder;
everything in it is rebuilt from the committed files.
