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

<img src="runs/pictures/tropea_sam_r49_routed.png" alt="Routed top: the top region and its SRAMs at the west end, the four partitions around the spine" width="480">

The routed top of build `r49`.

## Status

Build `r49` laid out the six-column block from synthesis in a fresh clone
with the flow of `19c5c25`, and `make signoff` on it passed 19 of 20 steps:
SIGNOFF PASS at both levels, `make antenna-strict` with no marker at either
level, and every own step except `release-targets`, which finds 9 cells from
the patch stage against the target of none (see Open). The head is therefore
not signed off. The figures below are `r49`'s (detail in
[Antennas behind block edges](runs/antenna_strict.rst)).

Build `r50` laid out the derivative of 128 templates from synthesis with the
same flow. Its partition gave SIGNOFF PASS (setup +0.108 ns, hold
+0.042 ns, 37.13 mW) and passes `make antenna-strict`; its patch stage
buffered one SRAM enable, a cell that `release-targets` counts against its
target. The top's
final layout has no router marker and no antenna net on the flow's check,
but its sign-off run had not ended at this commit, and neither
`antenna-strict` on it nor `make signoff-128` has run. The derivative's
table below is still `r45`'s.

The last layouts that passed every step of `make signoff` are build `r40`'s
at `3f023cd` (written again byte for byte by `r44` at `56f92e5`); at the
top they break the kit's antenna ratio on 13 nets, which sign-off's
check_antennas does not see. The revision 0x02 metal patches in
`eco/revision_02/`, the metal-ECO rehearsal (`make metal-eco`) and
`runs/release_checksums.sha256` name the released layouts of Releases 1.5
to 1.7. They stay in the tree outside the build and CI, and run at
`553e793` (Release 1.6, with `make revision-02`).

The head carries revision 0x02's function in its RTL (`ID` 0x5341_4D02), the
lower-power spin's clock trees (Release 1.8, in progress), an idle level that
no longer pulses after a core reset, and the reset-assertion timing into the
kept SRAMs as the step `reset-sram`. Release 1.6 is the shipped block: check
out `553e793` to rebuild it, `3bc28a0` for Release 1.7, `7c47791` for Release 1.5 alone, `bd13a96` for
Release 1.4 and `54e4288` for Release 1.3.

## Targets

Measured on `r49` (flow of `19c5c25`); Release 1.6's figures (`r25`, `r27`)
are in [Targets of Release 1.6](runs/releases.rst).

| target | required | `r49` |
|---|---|---|
| sign-off | SIGNOFF PASS at both levels, every `make signoff` step passing | SIGNOFF PASS at both levels; 19 of 20 steps, `release-targets` missed |
| setup, slow, 5% OCV, 220 ps | partition and flat at least +0.060 ns, top at least +0.20 ns | partition +0.092 ns, top +0.438 ns, flat +0.145 ns |
| hold, fast | partition at least +0.020 ns, top and flat at least +0.030 ns | partition +0.068 ns, top +0.064 ns, flat +0.058 ns |
| recovery and removal, flat | not negative | +3.098 / +0.800 ns slow, +5.573 / +0.283 ns fast |
| reset into the kept SRAMs | not negative, slow and fast | partition +0.443 / +0.710 ns, top +2.882 / +0.662 ns (worst setup slow / hold fast) |
| idle after a core reset | no pulse of the idle level or `irq` | `make idle-reset` at `19c5c25`: 9 of 9 runs, 360 resets, none |
| throughput | 65,536 cycles a line or fewer | 65,536, 2,090.45 lines/s |
| clock | top registers within 0.25 ns, partition pins within 0.1 ns, partition insertion at most 2.0 ns | 0.091 / 0.040 ns, 0.026 / 0.061 ns (slow / fast), 1.721 ns |
| port budgets | 148 ports in budget, both corners | 148 of 148 |
| latency | broadcast 5, merge 6 cycles | 4 and 6, RTL and final netlist |
| power, typical | partition 31.7 mW, block 152.7 mW (the spin's goals) | 30.93 mW, 144.10 mW |
| static IR, worst rail | 1.5% a level | 0.052%, 0.350% |
| outline | partition 2:1 at 56% at sizing | 1,262.88 x 631.26 um; top 3,418.08 x 1,300.32 um |
| DRC, LVS, TopMetal2 | clean | PASS at both levels |
| antennas | no net over the kit's ratio, with the gates and wires inside partitions and SRAMs | sign-off's check_antennas PASS at both levels; `make antenna-strict`: no marker at either level |
| patch-stage cells | none at either level (Release 1.4) | partition 8, top 1 (missed) |
| scan, reset simulation | chains flushed, no unknown control output | 862/861 and 1,722 to 2,232 and 98 flops flushed; PASS |
| spare cells | at least 1%, every register within 250 um | partition 420 (2.59%), 224.0 um; top 560 (3.70%) |
| mutants | 85% of 30, 70% of 20 | partition 26 of 30, 18 of 20; top 27 of 30, 17 of 20 (Release 1.6: 28 of 30) |
| coverage | 90% lines and branches | partition 100% / 97.44%, top 99.805% / 98.447% |

[Releases and builds](runs/releases.rst) holds each row's detail and the
targets of the releases.

## Derivative of 128 templates

Build `r45`, `make signoff-128` at `f31c387`; detail in
[Head at df5f066](runs/releases.rst). Release 1.7 is `r29` at `3bc28a0`.

| target | required | `r45` |
|---|---|---|
| sign-off | SIGNOFF PASS at both levels, every step passing | SIGNOFF PASS at both levels, also under `--release`; 19 of 19 steps |
| setup slow, hold fast | partition +0.060 / +0.020 ns, top +0.20 / +0.030 ns, flat +0.060 / +0.030 ns | partition +0.078 / +0.064 ns, top +0.324 / +0.072 ns, flat +0.151 / +0.052 ns |
| reset into the kept SRAMs | not negative | partition +1.394 / +0.704 ns, top +1.795 / +0.968 ns (worst setup slow / hold fast) |
| power, typical | not above Release 1.7's 43.1 and 201.4 mW | 37.13 mW a partition, 168.80 mW for the block |
| clock | as the six-column block | partition 1.943 ns, pins 0.029 / 0.046 ns, top 0.145 / 0.049 ns |
| IR, ports, latency | 1.5%; 148 in budget; 5 and 6 cycles | 0.042% and 0.397%; 148 of 148; 4 and 6 |
| mutants, coverage | as the six-column block | partition 27 of 30, 18 of 20, 100% / 97.44%; top 27 of 30, 17 of 20, 99.805% / 98.447% |

## Open

- Patch-stage cells (`release-targets`, listed in `signoff/pending`): in `r49` the partition's patch stage buffered 8 SRAM data inputs whose slew after the ECO's reroute stood at up to 0.619 ns against the SRAMs' 0.5952 ns. The detailed-route layout already had 0.653 ns there; the ECO repaired the three nets over the limit, and its reroute put four others over it, since the partition's repairs keep no slew margin. The diodes that the flow now puts at every SRAM pin add to those nets, which may explain why `r40` needed no such buffer; no run has tested that. At the top the patch stage put a delay cell at the vote SRAM's `A_DIN[48]` (fast hold +0.035 ns after ECO round 2, under the 0.04 ns floor). Neither has been mended or rebuilt.
- The top's pin diodes at the partitions' inputs stand 200 to 1,560 um from their pins, at the east edge of the top region, since the channels have no rows ([Antennas behind block edges](runs/antenna_strict.rst)).
- The derivative's top stops its incremental global route in ECO round 1 on congestion (GRT-0232) and takes a full global route instead; the congestion was not traced.
- The top kills 27 of 30 mutants on the head against 28 in Release 1.6, and its synthesis is 15,128 cells against 14,819 in the spin's `r31`; neither was traced.
- The lower-power spin (Release 1.8) has no release build or records yet ([Lower-power spin](runs/lower_power_spin.rst)).
- Untouched nets within 20 um of a metal patch keep new wires ([Trial t39b](runs/revision_02.rst)).
- The tree stage depends on the allocator ([Path length and the tree stage's mirroring](runs/repeatable_base.rst)).
- The top's power sources are fixed points from one build's grid ([Power grid](doc/floorplan.rst)).
- Standing SRAMs are checked only by the sign-off command ([Open at Release 1.6](runs/releases.rst)).
- Two top lines are never reached ([Saturation case](runs/mutants.rst)).
- Derivative: `bigscore` covers 64 of 128 templates ([Not run or open](runs/templates_128.rst)).
- The partition rules checker runs only in the probe runs ([Verification and sign-off](doc/plan.rst)).
- The idle-reset bench runs on the RTL only ([Idle level after a core reset](runs/idle_reset.rst)).

## Releases

Every release from 1.1 passed sign-off, also under `--release`.

- head at `19c5c25`, builds `r49` (19 of 20 steps, `release-targets` missed) and `r50` (derivative: partition signed off, top not judged) (not a release)
- head at `df5f066` (`f31c387`), builds `r40`, `r44` and `r45` (derivative, 19 of 19 steps) (not a release)
- head at `4a3a7e3`, builds `r38` and `r39` (not a release)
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
`model/`, cases and own benches in `tests/`, flow and SDC in `flow/`, our
checks in `scripts/`, sign-off in `signoff/`, metal patches in `eco/`, plan
and notes in `doc/`, run records and pictures in `runs/`.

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
    make idle-reset   # core resets with CTRL.enable = 1 on the RTL
    make metal-eco    # rehearsal patches on the released databases
    make signoff-128  # the derivative of 128 templates, every check
    make views-128    # its views in build/templates_128/views/
