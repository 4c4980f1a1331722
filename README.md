# Tropea-SAM

Tropea-SAM is the spectral-angle classifier of a hyperspectral nut and grain
sorter. It takes calibrated reflectance from a line-scan camera (64 bands of
12 bits a pixel, 256 pixels a line), normalizes each pixel, scores it against
96 unit-length reference spectra, applies the winner's class and angle
threshold, groups the classified pixels into 8-connected objects and sends one
64-bit record for each closed object to the ejector scheduler. It is built in
IHP SG13G2 at 137 MHz as the top `tropea_sam` with four copies of one hardened
partition, `sam_partition` (six MAC columns of four templates), and 13 SRAMs.

<img src="runs/pictures/tropea_sam_routed.png" alt="Routed top: the top region and its SRAMs at the west end, the four partitions around the spine" width="480">

The picture is the routed top of build `r25` at `7c47791` (Release 1.5),
whose cells, placement and clock tree revision 0x02 keeps.

## Status

Release 1.6 is released and signed off. It is revision 0x02 of the top,
made in metal and vias from ten spare cells on Release 1.5's layouts and
partition. It adds `IRQ_STATUS[2]` (`idle`) and its enable `IRQ_ENABLE[2]`,
and `ID` reads 0x5341_4D02. Build `r27`, one `make signoff` at `553e793`,
rebuilt Release 1.5 byte for byte and gave SIGNOFF PASS at all three levels,
also under `--release`.

`make signoff` at `553e793` rebuilds Release 1.6 and its base. Check out
`7c47791` to rebuild Release 1.5 alone, `bd13a96` for Release 1.4 and
`54e4288` for Release 1.3.

## Targets

The partition and the Release 1.5 top are measured on `r25` at `7c47791`,
which `r27` at `553e793` rebuilt byte for byte. A row naming `r27` holds for
revision 0x02 too, unless its own figure is given.

| target | required | measured | build |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level, also under `--release`, lock judged, every `make signoff` step passing | SIGNOFF PASS at all three levels under both, lock passing, 32 of 32 steps | `r27` |
| metal only | frozen check passing, `cells_added` 0, partition DEF and GDS as `r25` | frozen 7 of 7, no cell added, removed, resized or moved, 42 nets rerouted, partition and Release 1.5 top as `r25` | `r27` |
| equivalence | routed revision equal to its RTL's synthesis, no undecided point | 101 of 101 outputs, 2,328 of 2,328 registers | `r27` |
| throughput | 2,090 lines/s (65,550 cycles a line or fewer) | 65,536 cycles a line, 2,090.45 lines/s | `r25`, `r27` |
| setup, slow, 137 MHz, 5% OCV, 220 ps | WNS >= 0, partition and flat at least +0.060 ns, top at least +0.20 ns | partition +0.163 ns, top +0.477 ns, flat +0.171 ns | `r25`, `r27` |
| hold, 50 ps, both corners | >= 0, fast corner partition at least +0.020 ns, top and flat at least +0.030 ns | partition +0.039 ns fast, top +0.269 ns slow, top and flat +0.056 ns fast | `r25`, `r27` |
| recovery and removal | >= 0 | flat +3.314 / +0.764 ns slow, +5.666 / +0.270 ns fast, revision removal +0.815 / +0.282 ns | `r25`, `r27` |
| clock insertion, slow | partition 2.0 ns, top 3.0 ns | mean 1.682 ns in the partition from its pin, 2.262 ns at the top registers | `r25` |
| top registers on `clk` | within 0.25 ns at both corners, all on leaves, no useful skew | 0.150 ns slow, 0.078 ns fast | `r25`, `r27` |
| partition clock pins | within 0.1 ns at both corners | 0.015 ns slow, 0.049 ns fast | `r25` |
| clock and crossing nets | none over twice its half-perimeter plus 100 um, at most 1 across an SRAM | 0, and 1 across the label SRAM | `r25`, `r27` |
| patch stage | no clock cells and no other repair | nothing repaired | `r25` |
| slew, capacitance, fanout | library and constraint limits | PASS | `r25`, `r27` |
| port skew at port registers | at most 0.5 ns in func, 1.2 ns in shift | top 0.023 ns, partition 0.127 ns | `r25` |
| port budgets, four instances | every port within its budget, constraints unchanged | 143 of 148 before the rebudget (eight columns, commit not recorded), 148 of 148 after it | `r6`, `r25`, `r27` |
| latency, broadcast and merge | at most 5 and 6 cycles | 4 and 6 on every pixel, RTL and routed netlist, revision passing | `r25`, `r27` |
| cells | partition about 16,000, top about 13,000, chip about 77,000 | 16,196 and 15,352 synthesized, 80,136 for the chip | `r25` |
| SRAMs | 13 of the kit's macros, as planned | 13, two in each partition, five on the top region's edges | `r25` |
| outline and utilization | partition 2:1 at 56%, at most 860,000 um2, die, core, pins and the top's pin table as `r22` | partition 1,262.88 x 631.26 um, 797,206 um2, 56.1% at sizing, 60.7% placed, top 3,418.08 x 1,300.32 um as `r22` | `r25` |
| partition ports | one long edge | north edge, x 165 to 200 um | `r25` |
| channels between partitions | plain, at most 20 um | 20.00 um (spine) and 19.68 um, no cells or rows | `r25` |
| signal layers | partition Metal1 to Metal5, top Metal1 to TopMetal1, TopMetal2 power | as required | `r25`, `r27` |
| static IR drop | 1.5% a level (3% a rail) | partition 0.057% VDD, 0.044% VSS, top 0.406% VDD, 0.410% VSS, revision the same (0.410% worst rail) | `r25`, `r27` |
| power, typical | none set, beside `r25`'s | 35.2 mW a partition, 169.7 mW for the block | `r25`, `r27` |
| TopMetal2 spacing | 5 um beside a line over 5 um wide | PASS | `r25`, `r27` |
| DRC, LVS, antennas | clean | PASS | `r25`, `r27` |
| spare cells | at least 1% of synthesized cells, every register within 250 um of a whole cluster on its clock, the revision's used spares listed | partition 420 (2.6%), farthest register 224.0 um, top 560 (3.65%), 227.8 um, revision 10 of `apb_0` used, 550 left (3.58%), 255.1 um | `r25`, `r27` |
| metal-only rehearsal | `make metal-eco` passing at both levels on the release build | 17 of 17 checks at each level | `r27` |
| testbench | self-checking, runs under 40 s together, the revision's passing on its RTL and routed netlist, failing on revision 0x01 | 11 runs pass on RTL and final netlists, the revision's 12 of 12, 5 of 16 items failing on 0x01 | `r25`, `r27` |
| mutants | 85% of 30, 70% of 20 in control, no lower than the release before | partition 26 of 30, 18 of 20 by its own bench, top 28 of 30, 17 of 20 | `r25`, `r27` |
| coverage | 90% of lines and branches, top branches at least 98.41%, lines at least 99.81%, partition no lower than the release before, the revision's new lines covered | top 99.805% of lines (99.81% rounded), 98.447% of branches, new lines covered, partition 100% and 97.4% | `r25`, `r27` |
| scan | full scan, chains within a clock domain, the new register flushed | 6 chains of 97 to 2,230 flops flushed, the revision's chain 5 of 98 flops | `r25`, `r27` |
| four-state reset simulation | no unknown control output after reset | PASS | `r25`, `r27` |

[Releases and builds](runs/releases.rst) holds each row's detail and the
targets of earlier releases.

## Derivative of 128 templates (in work)

Trials t41/t42 at `dab18c4` ([record](runs/templates_128.rst)): setup and
fast hold +0.154 / +0.036 ns in the partition, +0.487 / +0.075 ns at the
top, +0.173 / +0.059 ns flat; 148 of 148 ports in budget. Not signed off.

## Open

- The revision's bench ran without delays, so its timing rests on static timing ([Release build](runs/revision_02.rst)).
- Untouched nets within 20 um of a metal patch keep new wires ([Trial t39b](runs/revision_02.rst)).
- Cluster `apb_0` has no mux, inverter or NOR left, and `u_apb.req_wdata[14]` is 255.1 um from a whole cluster ([Spare cells and port registers](doc/floorplan.rst)).
- The tree stage's legalization depends on the allocator ([Path length and the tree stage's mirroring](runs/repeatable_base.rst)).
- The tree stage judges only the top registers on its estimate ([Fix](runs/release_1_5_clock.rst)).
- The top's power sources are fixed points from one build's grid ([Power grid](doc/floorplan.rst)).
- Standing SRAMs are checked only by the sign-off command ([Open at Release 1.6](runs/releases.rst)).
- Six partition and five top mutants survive ([The partition's own bench at sign-off](runs/mutants.rst)).
- Two top lines are never reached ([Saturation case](runs/mutants.rst)).
- Derivative: no release build or own checks yet; `bigscore` covers 64 of 128 templates ([Not run or open](runs/templates_128.rst)).
- The partition rules checker runs only in the probe runs ([Verification and sign-off](doc/plan.rst)).

## Releases

Every release from 1.1 passed sign-off at every level, also under `--release`.

- 1.6 at `553e793`, build `r27`, 32 of 32 steps
- 1.5 at `7c47791`, build `r25`, 18 of 18 steps
- 1.4 at `bd13a96`, build `r24`, 16 of 17 steps (register spread missed)
- 1.3 at `54e4288`, build `r22`, 15 of 15 steps
- 1.2 at `a32fb9a`, build `r19`, 14 of 15 steps (clock spread missed)
- 1.1 at `ea866c7`, build `r18`, 12 of 12 steps
- 1.0 at `ac52a89`, not signed off

## Layout of the repository

The RTL is in `rtl/` (`COLUMNS` and the fixed latencies in `sam_pkg.sv`),
the benches and probes in `tb/`, the Python model in `model/`, cases and
harnesses in `tests/`, flow scripts and SDC in `flow/`, our own checks in
`scripts/`, sign-off configurations and locked limits in `signoff/`,
metal-only patches in `eco/`, the plan, specification and notes in `doc/`,
and run records and pictures in `runs/`.

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3, the IHP SG13G2 PDK under `$PDK_ROOT`, the
flow platform under `$FLOW_HOME` and the installed `signoff` command, which
is the project's sign-off. `.ci/run` installs missing distribution packages.

## Use

    make place        # both levels through placement
    make final        # both levels to GDS
    make signoff      # every level and revision 0x02, every check
    make views        # hand-off views in build/views/
    make ci           # the checks of CI
    make metal-eco    # rehearsal patches on the released databases
    make revision-02  # revision 0x02 on the released top
    make signoff-128  # the derivative of 128 templates

