# Tropea-SAM

Tropea-SAM is the spectral-angle classifier of a hyperspectral nut and grain
sorter. It takes calibrated reflectance from a line-scan camera (64 bands of
12 bits a pixel, 256 pixels a line), normalizes each pixel, scores it against
96 unit-length reference spectra, applies the winner's class and angle
threshold, groups the classified pixels into 8-connected objects and sends one
64-bit record for each closed object to the ejector scheduler. It is built in
IHP SG13G2 at 137 MHz as the top `tropea_sam` with four copies of one hardened
partition, `sam_partition` (six MAC columns of four templates), and 13 SRAMs.
Its derivative of 128 templates has eight columns a partition.

<img src="runs/pictures/tropea_sam_routed.png" alt="Routed top: the top region and its SRAMs at the west end, the four partitions around the spine" width="480">

The routed top of build `r25` at `7c47791` (Release 1.5), which revision
0x02 keeps but for its metal.

## Status

Release 1.6 is signed off: revision 0x02 of the top, made in metal from ten
spare cells on Release 1.5's layouts, adds `IRQ_STATUS[2]` (`idle`) and
`ID` reads 0x5341_4D02. Build `r27`, one `make signoff` at `553e793`, gave
SIGNOFF PASS at all three levels, also under `--release`.

Release 1.7 is the derivative of 128 templates, beside Release 1.6. Build
`r29`, one `make signoff-128` at `3bc28a0`, gave SIGNOFF PASS for
`sam_partition_128` and `tropea_sam_128`, also under `--release`, and
`r30`, `make signoff` at the same commit, rebuilt Release 1.6 byte for byte.

The head is the lower-power spin (Release 1.8, in progress): revision 0x02's
function is in its RTL and testbench, and `make signoff` and `make
signoff-128` build the spin and its derivative. Check out `553e793` to
rebuild Release 1.6, `3bc28a0` for Release 1.7, `7c47791` for Release 1.5
alone, `bd13a96` for Release 1.4 and `54e4288` for Release 1.3.

## Targets

The partition and the Release 1.5 top are measured on `r25` at `7c47791`,
which `r27` at `553e793` rebuilt byte for byte. A row naming `r27` holds for
revision 0x02 too, unless its own figure is given.

| target | required | measured | build |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level, also under `--release`, lock judged, every `make signoff` step passing | SIGNOFF PASS at all three levels under both, lock passing, 32 of 32 steps | `r27` |
| metal only | frozen check passing, `cells_added` 0, partition as `r25` | frozen 7 of 7, no cell changed, 42 nets rerouted, partition and Release 1.5 top as `r25` | `r27` |
| equivalence | routed revision equal to its RTL's synthesis, no undecided point | 101 of 101 outputs, 2,328 of 2,328 registers | `r27` |
| throughput | 2,090 lines/s (65,550 cycles a line or fewer) | 65,536 cycles a line, 2,090.45 lines/s | `r25`, `r27` |
| setup, slow, 137 MHz, 5% OCV, 220 ps | WNS >= 0, partition and flat at least +0.060 ns, top at least +0.20 ns | partition +0.163 ns, top +0.477 ns, flat +0.171 ns | `r25`, `r27` |
| hold, 50 ps, both corners | >= 0, fast corner partition at least +0.020 ns, top and flat at least +0.030 ns | partition +0.039 ns fast, top +0.269 ns slow, top and flat +0.056 ns fast | `r25`, `r27` |
| recovery and removal | >= 0 | flat +3.314 / +0.764 ns slow, +5.666 / +0.270 ns fast | `r25`, `r27` |
| clock insertion, slow | partition 2.0 ns, top 3.0 ns | mean 1.682 ns in the partition from its pin, 2.262 ns at the top registers | `r25` |
| top registers on `clk` | within 0.25 ns at both corners, all on leaves, no useful skew | 0.150 ns slow, 0.078 ns fast | `r25`, `r27` |
| partition clock pins | within 0.1 ns at both corners | 0.015 ns slow, 0.049 ns fast | `r25` |
| clock and crossing nets | none over twice its half-perimeter plus 100 um, at most 1 across an SRAM | 0, and 1 across the label SRAM | `r25`, `r27` |
| patch stage | no clock cells and no other repair | nothing repaired | `r25` |
| slew, capacitance, fanout | library and constraint limits | PASS | `r25`, `r27` |
| port skew at port registers | at most 0.5 ns in func, 1.2 ns in shift | top 0.023 ns, partition 0.127 ns | `r25` |
| port budgets, four instances | every port within its budget | 143 of 148 before the rebudget (`r6`, eight columns), 148 of 148 after it | `r25`, `r27` |
| latency, broadcast and merge | at most 5 and 6 cycles | 4 and 6 on every pixel, RTL and routed netlist, revision passing | `r25`, `r27` |
| cells | partition about 16,000, top about 13,000, chip about 77,000 | 16,196 and 15,352 synthesized, 80,136 for the chip | `r25` |
| SRAMs | 13 of the kit's macros, as planned | 13, two in each partition, five on the top region's edges | `r25` |
| outline and utilization | partition 2:1 at 56%, at most 860,000 um2, top as `r22` | partition 1,262.88 x 631.26 um, 797,206 um2, 56.1% at sizing, top 3,418.08 x 1,300.32 um | `r25` |
| partition ports | one long edge | north edge, x 165 to 200 um | `r25` |
| channels between partitions | plain, at most 20 um | 20.00 um (spine) and 19.68 um, no cells or rows | `r25` |
| signal layers | partition Metal1 to Metal5, top Metal1 to TopMetal1, TopMetal2 power | as required | `r25`, `r27` |
| static IR drop | 1.5% a level (3% a rail) | partition 0.057% VDD, 0.044% VSS, top 0.406% VDD, 0.410% VSS, revision the same (0.410% worst rail) | `r25`, `r27` |
| power, typical | none set, beside `r25`'s | 35.2 mW a partition, 169.7 mW for the block | `r25`, `r27` |
| TopMetal2 spacing | 5 um beside a line over 5 um wide | PASS | `r25`, `r27` |
| DRC, LVS, antennas | clean | PASS | `r25`, `r27` |
| spare cells | at least 1% of cells, every register within 250 um of a whole cluster | partition 420 (2.6%), 224.0 um, top 560 (3.65%), 227.8 um; revision 10 used, 550 left, 255.1 um | `r25`, `r27` |
| metal-only rehearsal | `make metal-eco` passing at both levels on the release build | 17 of 17 checks at each level | `r27` |
| testbench | self-checking, under 40 s, the revision's failing on 0x01 | 11 runs pass on RTL and final netlists, the revision's 12 of 12, 5 of 16 items failing on 0x01 | `r25`, `r27` |
| mutants | 85% of 30, 70% of 20 in control, no lower than the release before | partition 26 of 30, 18 of 20 by its own bench, top 28 of 30, 17 of 20 | `r25`, `r27` |
| coverage | 90% of lines and branches, no lower than before, new lines covered | top 99.805% and 98.447%, partition 100% and 97.4%, new lines covered | `r25`, `r27` |
| scan | full scan, chains within a clock domain, the new register flushed | 6 chains of 97 to 2,230 flops flushed, the revision's chain 5 of 98 flops | `r25`, `r27` |
| four-state reset simulation | no unknown control output after reset | PASS | `r25`, `r27` |

[Releases and builds](runs/releases.rst) holds each row's detail and the
targets of earlier releases.

## Derivative of 128 templates (Release 1.7)

Build `r29` at `3bc28a0`; every row's detail is in [Release 1.7](runs/releases.rst).

| target | required | measured |
|---|---|---|
| sign-off | as Release 1.6 | SIGNOFF PASS at both levels, also `--release`; 18 of 18 steps |
| setup slow, hold fast | as Release 1.6 | partition +0.161 / +0.042 ns, top +0.495 / +0.079 ns, flat +0.173 / +0.060 ns |
| throughput | 2,090 lines/s with 128 templates | 65,536 cycles a line, 2,090.45 lines/s |
| outline | 2:1 at 56%, at most 1,040,000 um2 | 1,383.84 x 691.74 um, 957,257 um2; top 3,668.64 x 1,421.28 um |
| clock | as Release 1.6 | partition 1.871 ns, pins 0.017 / 0.064 ns, top 0.140 / 0.083 ns |
| IR, power | 1.5% a level | 0.049% and 0.468%; 43.1 mW a partition, 201.4 mW for the block |
| cells | about 21,400 and 15,500 | 20,540 and 14,684 (chip 96,844) |
| ports, latency | 148 in budget; 5 and 6 cycles | 148 of 148; 4 and 6 |
| mutants, coverage | no lower than Release 1.6 | partition 27 of 30, 18 of 20; top as Release 1.6 |

## Open

- The revision's timing rests on static timing alone ([Release build](runs/revision_02.rst)).
- Untouched nets within 20 um of a metal patch keep new wires ([Trial t39b](runs/revision_02.rst)).
- Cluster `apb_0` is short of spares, and one APB register is 255.1 um from a whole cluster ([Spare cells and port registers](doc/floorplan.rst)).
- The tree stage depends on the allocator ([Path length and the tree stage's mirroring](runs/repeatable_base.rst)).
- The tree stage judges only the top registers on its estimate ([Fix](runs/release_1_5_clock.rst)).
- The top's power sources are fixed points from one build's grid ([Power grid](doc/floorplan.rst)).
- Standing SRAMs are checked only by the sign-off command ([Open at Release 1.6](runs/releases.rst)).
- Six partition and five top mutants survive ([The partition's own bench at sign-off](runs/mutants.rst)), five and five in the derivative ([Open at Release 1.7](runs/releases.rst)).
- Two top lines are never reached ([Saturation case](runs/mutants.rst)).
- Derivative: `bigscore` covers 64 of 128 templates ([Not run or open](runs/templates_128.rst)).
- The partition rules checker runs only in the probe runs ([Verification and sign-off](doc/plan.rst)).

## Releases

Every release from 1.1 passed sign-off, also under `--release`.

- 1.7 (derivative of 128 templates) at `3bc28a0`, build `r29`, 18 of 18 steps
- 1.6 at `553e793`, build `r27`, 32 of 32 steps
- 1.5 at `7c47791`, build `r25`, 18 of 18 steps
- 1.4 at `bd13a96`, build `r24`, 16 of 17 steps (register spread missed)
- 1.3 at `54e4288`, build `r22`, 15 of 15 steps
- 1.2 at `a32fb9a`, build `r19`, 14 of 15 steps (clock spread missed)
- 1.1 at `ea866c7`, build `r18`, 12 of 12 steps
- 1.0 at `ac52a89`, not signed off

## Layout of the repository

`rtl/` (`COLUMNS` in `sam_pkg.sv`), benches in `tb/`, the model in
`model/`, cases in `tests/`, flow and SDC in `flow/`, our checks in
`scripts/`, sign-off in `signoff/`, metal patches in `eco/`, plan and notes
in `doc/`, run records and pictures in `runs/`.

## Tools

Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3, the IHP SG13G2 PDK under `$PDK_ROOT`, the flow platform
under `$FLOW_HOME` and the installed `signoff` command, the project's
sign-off. `.ci/run` installs missing distribution packages.

## Use

    make place        # both levels through placement
    make final        # both levels to GDS
    make signoff      # both levels, every check
    make views        # hand-off views in build/views/
    make ci           # the checks of CI
    make metal-eco    # rehearsal patches on the released databases
    make signoff-128  # the derivative of 128 templates, every check
    make views-128    # its views in build/templates_128/views/

