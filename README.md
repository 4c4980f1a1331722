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

<img src="runs/pictures/tropea_sam_r40_routed.png" alt="Routed top: the top region and its SRAMs at the west end, the four partitions around the spine" width="480">

The routed top of build `r40` at `3f023cd`.

## Status

Build `r44`, `make signoff` at `56f92e5`, wrote final layouts of both levels
that are byte for byte those of build `r40` at `3f023cd`; the flow changes
after `3f023cd` act only where neither build went. `make signoff` passed all 19 steps on
`r44`, with SIGNOFF PASS at both levels; on `r40`, `signoff run --release`
gave SIGNOFF PASS at both levels.
Build `r45`, `make signoff-128` at `f31c387` (the flow of `df5f066`), signed
off the derivative of 128 templates: all 19 steps passed, with SIGNOFF PASS
at both levels, the top's `record` against the row that the `--record` run
on build `r43`'s layouts wrote. `r45`'s final layouts are byte for byte
`r43`'s. In the top's ECO round 1 the incremental global route stops on
congestion, and the stage routes the level globally in full instead.
Under `--release` on `r45` both derivative levels gave SIGNOFF PASS.

The head's flow adds antenna diodes at block edges and SRAM inputs, before
global routing (from `885d245`) and after the ECO and patch stages (the
diodes stage, from `53f824c`), so its layouts differ from `r40`'s. Build
`r48` at `53f824c`: the partition gave SIGNOFF PASS and passes
`make antenna-strict`; the top's diodes stage did not finish (see
Open). The figures below are `r40`'s, from the flow before the diodes.

The head carries revision 0x02's function in its RTL (`ID` 0x5341_4D02), the
lower-power spin's clock trees (Release 1.8, in progress), an idle level that
no longer pulses after a core reset, and the reset-assertion timing into the
kept SRAMs as the step `reset-sram`. Release 1.6 is the shipped block: check
out `553e793` to rebuild it (revision 0x02's metal patches, kept in
`eco/revision_02/`, run there), `3bc28a0` for Release 1.7, `7c47791` for
Release 1.5 alone, `bd13a96` for Release 1.4 and `54e4288` for Release 1.3.

## Targets

Measured on `r40` at `3f023cd` (`r44` at `56f92e5` wrote the same layouts); Release 1.6's figures (`r25`, `r27`) are
in [Targets of Release 1.6](runs/releases.rst).

| target | required | `r40` |
|---|---|---|
| sign-off | SIGNOFF PASS at both levels, every `make signoff` step passing | SIGNOFF PASS at both levels, also under `--release` (`r40`); 19 of 19 steps (`r44`, and `r40` run again after its top's `--record` run) |
| setup, slow, 5% OCV, 220 ps | partition and flat at least +0.060 ns, top at least +0.20 ns | partition +0.092 ns, top +0.468 ns, flat +0.205 ns |
| hold, fast | partition at least +0.020 ns, top and flat at least +0.030 ns | partition +0.050 ns, top +0.088 ns, flat +0.040 ns |
| recovery and removal, flat | not negative | +3.119 / +0.768 ns slow, +5.520 / +0.274 ns fast |
| reset into the kept SRAMs | not negative, slow and fast | partition +0.719 / +0.718 ns, top +2.928 / +0.673 ns (worst setup slow / hold fast) |
| idle after a core reset | no pulse of the idle level or `irq` | `make idle-reset`: 9 of 9 runs, 360 resets, none |
| throughput | 65,536 cycles a line or fewer | 65,536, 2,090.45 lines/s |
| clock | top registers within 0.25 ns, partition pins within 0.1 ns, partition insertion at most 2.0 ns | 0.104 / 0.045 ns, 0.051 / 0.036 ns (slow / fast), 1.697 ns |
| port budgets | 148 ports in budget, both corners | 148 of 148 |
| latency | broadcast 5, merge 6 cycles | 4 and 6, RTL and final netlist |
| power, typical | partition 31.7 mW, block 152.7 mW (the spin's goals) | 30.89 mW, 143.91 mW |
| static IR, worst rail | 1.5% a level | 0.052%, 0.349% |
| outline | partition 2:1 at 56% at sizing | 1,262.88 x 631.26 um; top 3,418.08 x 1,300.32 um |
| DRC, LVS, TopMetal2 | clean | PASS at both levels |
| antennas | no net over the kit's ratio, with the gates and wires inside partitions and SRAMs | sign-off's check_antennas PASS at both levels; `make antenna-strict` on the same layouts (build `r46`): partition clean, top 13 nets missed, the worst 2771 on Metal4 against 200. With the diodes (build `r47`, flow of `885d245`): partition clean, top 1 net missed, `u_part2/bc_data[1]` at 1424 on Metal3 ([Antennas behind block edges](runs/antenna_strict.rst)) |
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

- Antennas: the signed-off layouts (`r40`, `r44`) break the kit's cumulative ratio on 12 partition input nets and one SRAM input at the top, which sign-off's check_antennas does not see ([Antennas behind block edges](runs/antenna_strict.rst)). The head's flow puts diodes at every block edge and SRAM input, also beside the cells that the ECO and patch stages add there, and `make antenna-strict` is a step of `make signoff`. Build `r47` (diodes before global routing only) missed one net at the top, `u_part2/bc_data[1]` at 1424 on Metal3, behind an ECO hold cell. In build `r48` the partition passes sign-off and the strict check; the top of `r48` went through its patch stage, and its diodes stage, after a full global route, did not finish its antenna round, so the top has no final layout and the head's layouts are not signed off. The derivative has not been built with the diodes, and `antenna-strict` has not run on it.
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
