Releases and builds
===================

We hand off ``tropea_sam`` with its four ``sam_partition`` instances from a
build folder that ``make signoff`` filled. The release bars are checked by
``signoff run --release`` on that folder. They allow nothing open, and for
mutants they count only a design's own bench. Up to build ``r16`` the
partition's own bench was the top's testbench. From commit ``92d9d16`` it is
the partition bench at the partition's ports. Every build below is also a row of the run table
(runs/README.rst), and the causes and fixes between builds are in
runs/closure.rst.

Release 1.6
-----------

Release 1.6 is revision 0x02 of the top on Release 1.5's layouts, with the
partition of Release 1.5 (runs/revision_02.rst). It is build ``r27``, one
``make signoff NUM_THREADS=8`` at commit ``553e793`` in a fresh clone with an
empty build folder, placed so that ``signoff lock`` finds the locked files
(LOCK PASS before the run, and the ``lock`` check judged and passing in all
three configurations). ``make signoff`` rebuilt Release 1.5 and judged it as
before, then built revision 0x02 on that build's top and judged it with its
own configuration and our scripts. It took 6,719 s (112 minutes) and printed::

   PASS partition, PASS top, PASS latency-rtl, PASS latency-final,
   PASS scan-flush, PASS reset-xcheck, PASS flat-timing, PASS port-budgets,
   PASS tm2-spacing, PASS clock-arrivals, PASS partition-clock,
   PASS net-detours, PASS release-targets, PASS spare-cells, PASS restructure,
   PASS partition-floorplan, PASS top-floorplan, PASS revision-02,
   PASS revision-02-top, PASS revision-02-latency-rtl,
   PASS revision-02-latency-final, PASS revision-02-scan-flush,
   PASS revision-02-reset-xcheck, PASS revision-02-flat-timing,
   PASS revision-02-port-budgets, PASS revision-02-tm2-spacing,
   PASS revision-02-clock-arrivals, PASS revision-02-net-detours,
   PASS revision-02-targets, PASS revision-02-spare-cells,
   PASS revision-02-floorplan, PASS views
   32 passed, 0 failed

with, from the three sign-off logs::

   SIGNOFF PASS sam_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tropea_sam: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS tropea_sam-revision_02: 32 passed; not applicable: rebuilt, faults

We saved the three sign-off folders and ran ``signoff run --release`` on the
same build folder, each into a folder of its own under build/release/: the
partition (179 s), the Release 1.5 top (528 s) and the revision 0x02 top
(487 s)::

   SIGNOFF PASS sam_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tropea_sam: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS tropea_sam-revision_02: 32 passed; not applicable: rebuilt, faults

Build ``r26``, the same run one commit earlier (``e3dc6fd``), failed one
step: the revision's sign-off failed its record check on one item,
``lines_per_second`` is not in runs/signoff.csv, because trial ``t39``'s
``--record`` had left out the goals check that writes it. Every other step
and check of ``r26`` passed. The row was recorded from ``r26``
(``--record --only lock,design,bench,goals``), and ``r27`` was built from
that commit. Its layouts, netlists and sign-off figures equal ``r26``'s.

The rebuilt Release 1.5 equals ``r25`` byte for byte, the tree stage's DEF
(``cts.def``) included, with the legalization session that now reads its
database from the level's folder. The metal-only stage's checksum gate
passed on the rebuilt top, and the revision's layout equals trial
``t39b``'s byte for byte::

   fcb85f0705f5fff494e77330016d80615bc42847b93f42e73b69159fc0763842  sam_partition/final.def
   9bb10275bf6adf607d70cc8f00234404847bab7b6104199798a465c9b7939859  sam_partition/final.gds
   a233ba33db21c3d8a7fa99497c44fcf0471bcd735b2d094352b55edf4b3175ed  tropea_sam/final.def
   ec219cc3a9d787de00fa63f7e3b1178f60cd4243d06efdef227024c53f122b7e  tropea_sam/final.gds
   7990646544766d3669f5c7105803b81fbe9117a4af31a94a11838279e6ca1da2  revision_02/tropea_sam/final.def
   0147e5c419dd081f670889101d5912539e0b93a8cdeb7c3e8a58be8268492100  revision_02/tropea_sam/final.gds

The revision's synthesis (the equivalence proof's reference) has 14,819
cells against the released RTL's 15,352, since ABC maps the changed APB
unit and its neighbours differently; the layout keeps the released
netlist's cells. The sign-off record (runs/signoff.csv) has rows for the
revision's configuration from ``t39`` and ``r26``, and the renewal with
``--record`` from ``r27`` changed none of its figures.

.. list-table::
   :header-rows: 1

   * - figure
     - revision 0x02 (``r27``)
     - Release 1.5 top (``r27``, as ``r25``)
   * - verdict, ``make signoff`` and ``--release``
     - SIGNOFF PASS (32), SIGNOFF PASS
     - SIGNOFF PASS (31), SIGNOFF PASS
   * - frozen
     - 7 of 7; ``cells_added`` 0, removed 0, resized 0, moved 0; ``nets_rerouted`` 42
     - not applicable
   * - equivalence
     - 101 of 101 outputs, 2,328 of 2,328 registers, no undecided point
     - 2,327 registers
   * - setup, slow, top / flat
     - +0.477 / +0.171 ns
     - +0.477 / +0.171 ns
   * - hold, fast, top / flat
     - +0.056 / +0.056 ns
     - +0.056 / +0.056 ns
   * - removal, flat, slow / fast
     - +0.815 / +0.282 ns (the new register)
     - +0.764 / +0.270 ns (``u_apb.u_framing_sync.stage1``)
   * - registers on ``clk``, spread slow / fast
     - 0.150 / 0.078 ns
     - 0.150 / 0.078 ns
   * - registers on ``pclk``, spread slow / fast (105 pins)
     - 0.035 / 0.025 ns
     - 0.038 / 0.026 ns
   * - port budgets; net detours; crossing nets
     - 148 of 148; 0; 1
     - 148 of 148; 0; 1
   * - DRC, LVS, antennas, routing
     - PASS, PASS, PASS, 0 violations
     - PASS, PASS, PASS, 0 violations
   * - power, typical; static IR (VDD)
     - 169.7 mW; 0.410%
     - 169.7 mW; 0.410%
   * - mutants; coverage
     - 28 of 30, 17 of 20; 99.805% lines, 98.447% branches
     - 28 of 30, 17 of 20; 99.805% lines, 98.447% branches
   * - scan chain 5; spares left
     - 98 flops; 550 of 560
     - 97 flops; 560
   * - bench runs (RTL and routed netlist)
     - 12, with ``idle_irq``
     - 11

Two figures of the top moved by more than 0.02 ns against the Release 1.5
top. In shift mode the worst setup path now ends at ``u_apb.apb_rdata[2]``
through the revision's ``o21ai_1_0`` (from ``u_core_port.ack_error``,
+4.885 to +4.553 ns slow, +6.387 to +6.315 ns fast). The worst removal arc
of the APB reset is now the new register's, fed straight from the reset
root ``apb_rst_n`` (+0.815 ns slow, +0.282 ns fast), where Release 1.5's was
``u_apb.u_framing_sync.stage1`` (+0.764 and +0.270 ns). In mode func the
worst paths at both corners are Release 1.5's, with the same slack. The
paths through the changed logic are in runs/revision_02.rst and the
revision's worst paths in `its path excerpts <revision_02_paths.rst>`_.

``make metal-eco NUM_THREADS=8`` then ran in ``r27``'s folder with the
checksums of runs/release_checksums.sha256. Both starts passed the checksum
gate, and both levels passed all 17 checks of their rehearsal
configurations in 1,361 s: partition ``nets_rerouted`` 17, setup
+0.162 ns, hold +0.051 ns; top ``nets_rerouted`` 13, setup +0.477 ns, hold
+0.056 ns, as with ``r25``. The views of both levels and of revision 0x02
are those of the run's views step.

Release 1.5
-----------

Release 1.5 is build ``r25``, one ``make signoff NUM_THREADS=8`` at commit
``7c47791`` in a fresh clone with an empty build folder, placed so that
``signoff lock`` finds the locked files (LOCK PASS before the run, and the
``lock`` check judged and passing at both levels). Trial ``t37``'s sign-off
and a local CI run shared the machine for part of it. It took 5,685 s (95
minutes) and printed::

   PASS partition, PASS top, PASS latency-rtl, PASS latency-final,
   PASS scan-flush, PASS reset-xcheck, PASS flat-timing, PASS port-budgets,
   PASS tm2-spacing, PASS clock-arrivals, PASS partition-clock,
   PASS net-detours, PASS release-targets, PASS spare-cells, PASS restructure,
   PASS partition-floorplan, PASS top-floorplan, PASS views
   18 passed, 0 failed

with, from the two sign-off logs::

   SIGNOFF PASS sam_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tropea_sam: 31 passed; not applicable: frozen, rebuilt, faults

We saved the two sign-off folders and ran ``signoff run --release`` on the
same build folder, the partition and then the top, in 188 s and 464 s::

   SIGNOFF PASS sam_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tropea_sam: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.5 changes the top's tree stage and the bench, not the RTL, the
constraints or any stage before the tree (runs/release_1_5_clock.rst). The
tree stage now puts every register and SRAM clock pin of the top's parts on
a leaf and fails otherwise, and ends with the clock arrivals of its own
tree. A new bench run reaches the rounding stage's saturation for every
shift (runs/mutants.rst, Saturation case), and ``make partition-clock``
measures the partition's own insertion and its views' figures for the
integration notes. The clock-arrivals and release-targets steps printed::

   REGISTERS slow clk: 2285 pins, mean 2.262 ns, earliest 2.158 ns, latest 2.308 ns, spread 0.150 ns
   SPREAD PASS slow top registers on clk: 0.150 ns, target at most 0.250 ns
   REGISTERS fast clk: 2285 pins, mean 0.998 ns, earliest 0.946 ns, latest 1.023 ns, spread 0.078 ns
   SPREAD PASS fast top registers on clk: 0.078 ns, target at most 0.250 ns
   PASS top setup slack: worst +0.477 ns (setup_slack_func_slow_1p08V_125C_ns), target at least +0.200 ns
   PASS top fast-corner hold slack: worst +0.056 ns (hold_slack_shift_fast_1p32V_m40C_ns), target at least +0.030 ns
   PASS partition setup slack: worst +0.163 ns (setup_slack_func_slow_1p08V_125C_ns), target at least +0.060 ns
   PASS partition fast-corner hold slack: worst +0.039 ns (hold_slack_func_fast_1p32V_m40C_ns), target at least +0.020 ns
   PASS top patch cells: 0 cells from the patch stage
   PASS partition patch cells: 0 cells from the patch stage

Every DEF of the partition's stages and its final DEF and GDS equal
``r24``'s byte for byte, since none of its inputs changed. The top's final
DEF and GDS equal trial ``t37``'s byte for byte::

   fcb85f0705f5fff494e77330016d80615bc42847b93f42e73b69159fc0763842  sam_partition/final.def
   9bb10275bf6adf607d70cc8f00234404847bab7b6104199798a465c9b7939859  sam_partition/final.gds
   a233ba33db21c3d8a7fa99497c44fcf0471bcd735b2d094352b55edf4b3175ed  tropea_sam/final.def
   ec219cc3a9d787de00fa63f7e3b1178f60cd4243d06efdef227024c53f122b7e  tropea_sam/final.gds

These are the checksums in runs/release_checksums.sha256 that the
metal-only ECO stage checks. The sign-off record (runs/signoff.csv) was
``r24``'s, and both levels passed against it, because every figure lay
within its tolerance (the top's setup +0.477 ns against +0.369 ns, with 2%
of the period allowed). Renewed from ``r25`` with ``--record --only`` on the
checks that write it (top, then partition), it took the top's setup and
hold slack, cell area, power and wire length from ``r25``; the partition's
rows came out equal. The views of both levels were written by the run's
views step. The worst paths of both levels
and modes are in `the Release 1.5 path excerpts <release_1_5_paths.rst>`_.

.. list-table::
   :header-rows: 1

   * - figure
     - ``r25`` (Release 1.5)
     - ``r24`` (Release 1.4)
   * - ``make signoff`` steps; verdict, partition and top
     - 18 of 18; SIGNOFF PASS (30), SIGNOFF PASS (31)
     - 16 of 17; SIGNOFF PASS (30), SIGNOFF PASS (31)
   * - setup, slow corner, partition / top (flat)
     - +0.163 / +0.477 ns (+0.171 ns)
     - +0.163 / +0.369 ns (+0.171 ns)
   * - hold, fast corner, partition / top (flat)
     - +0.039 / +0.056 ns (+0.056 ns)
     - +0.039 / +0.072 ns (+0.071 ns)
   * - top registers on ``clk``, spread slow / fast
     - 0.150 / 0.078 ns
     - 0.649 / 0.295 ns
   * - partition clock pins, spread slow / fast
     - 0.015 / 0.049 ns
     - 0.018 / 0.049 ns
   * - partition insertion, slow mean (earliest to latest) / fast mean
     - 1.682 ns (1.457 to 1.809) / 0.729 ns
     - the same layout; Release 1.0 figures in the notes
   * - net detours; nets across an SRAM
     - 0; 1 (label SRAM)
     - 0; 1 (label SRAM)
   * - port budgets
     - 148 of 148
     - 148 of 148
   * - patch stage
     - nothing to repair at either level
     - nothing to repair at either level
   * - synthesized cells, partition / top
     - 16,196 / 15,352
     - 16,196 / 15,352
   * - spare cells, partition / top
     - 420 in 21 clusters / 560 in 28 clusters
     - 420 in 21 clusters / 560 in 28 clusters
   * - cell area, partition / top
     - 328,107 / 380,369 um2
     - 328,107 / 380,403 um2
   * - power, typical, partition / block
     - 35.2 / 169.7 mW
     - 35.2 / 169.7 mW
   * - static IR, partition / top (VDD and VSS)
     - 0.057% and 0.044% / 0.406% and 0.410%
     - 0.057% and 0.044% / 0.406% and 0.405%
   * - top mutants, coverage
     - 28 of 30, 17 of 20; 99.81% lines, 98.45% branches
     - 28 of 30, 17 of 20; 99.81% lines, 98.25% branches
   * - partition mutants, coverage
     - 26 of 30, 18 of 20; 100% lines, 97.44% branches
     - 26 of 30, 18 of 20; 100% lines, 97.44% branches
   * - scan chains
     - 1,724, 1,722, 1,724, 1,722, 2,230 and 97 flops
     - 1,724, 1,722, 1,724, 1,722, 2,230 and 97 flops

No figure moved by 5%. Three paths moved by more than 0.02 ns, all with the
same cells as in ``r24``:

* Top setup, ``u_core.u_merge.third`` to ``best_template[5]``, +0.369 to
  +0.536 ns. The clock arrives at both ends within 2 ps of ``r24``; the
  loads of ``_15405_`` to ``_15410_`` and ``_17297_`` and the long-wire
  buffer in its tail are 0.02 to 0.06 ns faster each.
* Top setup, ``u_core.u_labeler.u_ids.open[1]`` to ``line[15]``, +0.550 to
  +0.477 ns, now the top's worst. The last gates of its compare
  (``_19868_`` to ``_19871_``) drive longer wires, 0.02 to 0.05 ns each.
* Top hold at the fast corner, ``u_core.u_merge.best_template[7]`` to the
  class table's ``A_ADDR[7]``, +0.107 to +0.056 ns, now the top's worst
  (the flat worst follows it). Both clock pins arrive within 1 ps of
  ``r24``; the ECO stage's hold buffers on the path (``hold13439``,
  ``hold12281``, ``hold12282``, ``hold13440``) came out shorter once
  routed.

The only input of the top that changed is the clock net of
``recip_use[15]``. After the tree stage's repairs, ``r25``'s netlist has two
hold buffers fewer than ``r24``'s (``hold13222`` and ``hold13223``, on two
scan paths of the labeler), and placement and routing move with that. The
reciprocal registers' own paths are in runs/release_1_5_clock.rst.

``make metal-eco NUM_THREADS=8`` then ran in ``r25``'s folder, with
runs/release_checksums.sha256 renewed from ``r25`` (the file above). Both
starts passed the checksum gate, and both levels passed all 17 checks of
their rehearsal configurations in 1,268 s: partition ``nets_rerouted`` 17,
setup +0.162 ns, hold +0.051 ns; top ``nets_rerouted`` 13, setup +0.477 ns,
hold +0.056 ns; ``cells_added`` 0 and no router or DRC violation at either
level (runs/metal_eco_rehearsal.rst). The views of both levels are those
of the run's views step (``VIEWS PASS: 24 views``).

Release 1.4
-----------

Release 1.4 is build ``r24``, one ``make signoff NUM_THREADS=8`` at commit
``bd13a96`` in a fresh clone with an empty build folder, placed so that
``signoff lock`` finds the locked files (LOCK PASS before the run, and the
``lock`` check judged and passing at both levels). A local CI run and the
metal-only rehearsals on trial ``t36``'s layouts shared the machine for part
of it. It took 5,479 s (91 minutes) and printed::

   PASS partition, PASS top, PASS latency-rtl, PASS latency-final,
   PASS scan-flush, PASS reset-xcheck, PASS flat-timing, PASS port-budgets,
   PASS tm2-spacing, FAIL clock-arrivals, PASS net-detours,
   PASS release-targets, PASS spare-cells, PASS restructure,
   PASS partition-floorplan, PASS top-floorplan, PASS views
   16 passed, 1 failed

with, from the two sign-off logs::

   SIGNOFF PASS sam_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tropea_sam: 31 passed; not applicable: frozen, rebuilt, faults

We saved the two sign-off folders and ran ``signoff run --release`` on the
same build folder, the partition and then the top, in 177 s and 458 s::

   SIGNOFF PASS sam_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tropea_sam: 31 passed; not applicable: frozen, rebuilt, faults

The failed step is the top's register spread::

   REGISTERS slow clk: 2285 pins, mean 2.263 ns, earliest 1.663 ns, latest 2.312 ns, spread 0.649 ns
   SPREAD FAIL slow top registers on clk: 0.649 ns, target at most 0.250 ns
   REGISTERS fast clk: 2285 pins, mean 0.998 ns, earliest 0.729 ns, latest 1.023 ns, spread 0.295 ns
   SPREAD FAIL fast top registers on clk: 0.295 ns, target at most 0.250 ns

One register, ``u_core.u_broadcast.recip_use[15]``, hangs on the first-level
buffer ``clkbuf_1_0__f_clk_tap_net_1`` of its tree at 1.663 ns; every other
register lies within 2.160 to 2.312 ns (0.152 ns). The tree stage has put it
there since trial ``t34``, the first run of the restructured netlist, and
no trial ran the clock-arrivals step, so the miss was seen in this build
only. Sign-off times the register's paths (setup +3.15 ns into it), so the
miss is one of the clock's quality against the plan, not of timing. The
release-targets step printed::

   PASS top setup slack: worst +0.369 ns (setup_slack_func_slow_1p08V_125C_ns), target at least +0.200 ns
   PASS top fast-corner hold slack: worst +0.072 ns (hold_slack_func_fast_1p32V_m40C_ns), target at least +0.030 ns
   PASS partition setup slack: worst +0.163 ns (setup_slack_func_slow_1p08V_125C_ns), target at least +0.060 ns
   PASS partition fast-corner hold slack: worst +0.039 ns (hold_slack_func_fast_1p32V_m40C_ns), target at least +0.020 ns
   PASS top patch cells: 0 cells from the patch stage
   PASS partition patch cells: 0 cells from the patch stage

Every DEF of the partition's stages equals ``r23``'s, and the final DEF and
GDS of both levels equal those of ``r23`` (partition) and trial ``t36``
(top) byte for byte::

   fcb85f0705f5fff494e77330016d80615bc42847b93f42e73b69159fc0763842  sam_partition/final.def
   9bb10275bf6adf607d70cc8f00234404847bab7b6104199798a465c9b7939859  sam_partition/final.gds
   45e18cc1c6c833d024ac49d49cfff88e922350622a25d5283195768f2d065662  tropea_sam/final.def
   903785e3fa10777dafaca484c068fd4d23b99052e052ca39303f07e3cd483af9  tropea_sam/final.gds

These are the checksums in runs/release_checksums.sha256 that the
metal-only ECO stage checks. The sign-off record (runs/signoff.csv) had been
written from trial ``t36``'s top and ``r23``'s partition; renewed from
``r24`` with ``--record --only`` on the checks that write it (top, then
partition), it came out equal to the committed file. The views of both levels were written by the
run's views step. The worst paths of both levels and modes are in `the
Release 1.4 path excerpts <release_1_4_paths.rst>`_.

.. list-table::
   :header-rows: 1

   * - figure
     - ``r24`` (Release 1.4)
     - ``r22`` (Release 1.3)
   * - ``make signoff`` steps; verdict, partition and top
     - 16 of 17; SIGNOFF PASS (30), SIGNOFF PASS (31)
     - 15 of 15; SIGNOFF PASS (30), SIGNOFF PASS (31)
   * - setup, slow corner, partition / top (flat)
     - +0.163 / +0.369 ns (+0.171 ns)
     - +0.090 / +0.380 ns (+0.179 ns)
   * - hold, fast corner, partition / top (flat)
     - +0.039 / +0.072 ns (+0.071 ns)
     - +0.024 / +0.064 ns (+0.064 ns)
   * - top registers on ``clk``, spread slow / fast
     - 0.649 / 0.295 ns (0.152 ns slow without ``recip_use[15]``)
     - 0.154 / 0.080 ns
   * - partition clock pins, spread slow / fast
     - 0.018 / 0.049 ns
     - 0.040 / 0.038 ns
   * - net detours; nets across an SRAM
     - 0; 1 (label SRAM)
     - 0; 0
   * - port budgets
     - 148 of 148
     - 148 of 148
   * - patch stage
     - nothing to repair at either level
     - nothing to repair
   * - synthesized cells, partition / top
     - 16,196 / 15,352
     - 16,196 / 15,069
   * - spare cells, partition / top
     - 420 in 21 clusters / 560 in 28 clusters
     - none
   * - cell area, partition / top
     - 328,107 / 380,403 um2
     - 317,054 / 364,731 um2
   * - power, typical, partition / block
     - 35.2 / 169.7 mW (each partition at 35.2 mW)
     - 34.7 / 166.9 mW
   * - static IR, partition / top (VDD)
     - 0.057% / 0.406%
     - 0.050% / 0.399%
   * - top mutants, coverage
     - 28 of 30, 17 of 20; 99.81% lines, 98.25% branches
     - 28 of 30, 17 of 20; 99.80% lines, 98.41% branches
   * - scan chains
     - 1,724, 1,722, 1,724, 1,722, 2,230 and 97 flops
     - 1,724, 1,722, 1,724, 1,722, 2,237 and 97 flops

No figure moved by more than 5% but the partition's cell area, which grew
3.5% by its spare cells and their ties (9,945 um2), and the top's, which
grew 4.3%: the spare cells, the ties of the revision field and the
restructured argmax and rounding stage (1.1% of cell area at synthesis).
Power grew 1.7%, from the clocked spare flops and the larger cell count. Top
branch coverage lacks one branch that ``r22``'s bench reached: the
saturation of the rounding stage for a shift of k = 1
(``rtl/sam_broadcast.sv:233``), which the locked testbench never reaches.
The flat setup of +0.171 ns lies inside a partition (its own +0.163 ns).

The metal-only ECO stage changed after this commit (``175cdae``: untouched
nets within 20 um of the patch keep the router's new wires). The stage is
not part of ``make signoff``, so the build's databases do not depend on it.
``make metal-eco`` with that stage, run in ``r24``'s folder, passed all 17
checks of the rehearsal at both levels (runs/metal_eco_rehearsal.rst).

Build ``r23``, the Release 1.4 candidate
----------------------------------------

Build ``r23`` is one ``make signoff NUM_THREADS=8`` at commit ``357adb3`` in a
fresh clone with an empty build folder, LOCK PASS before the run. A top trial
(``t33``), a local CI run and the rehearsals' first runs shared the machine
for part of it. It took 6,175 s (103 minutes) and printed::

   FAIL partition, FAIL top, PASS latency-rtl, PASS latency-final,
   PASS scan-flush, PASS reset-xcheck, PASS flat-timing, PASS port-budgets,
   PASS tm2-spacing, PASS clock-arrivals, PASS net-detours,
   FAIL release-targets, PASS spare-cells, PASS partition-floorplan,
   PASS top-floorplan, PASS views
   13 passed, 3 failed

with, from the two sign-off logs::

   SIGNOFF FAIL sam_partition (not signed off): 29 passed; failed: record
   SIGNOFF FAIL tropea_sam (not signed off): 29 passed; failed: levels, record

The record (runs/signoff.csv) was ``r22``'s: the spare cells raised the
partition's cell area to 328,107 um2 (recorded 317,054, 2% allowed) and the
top's to 378,475 um2 (364,731), and the top's setup came out +0.123 ns
(recorded +0.380 ns). The top's ``levels`` failed because the partition's
report said FAIL. We renewed the record from ``r23`` afterwards
(``--record --only`` on the checks that write it, top first), saved the two
sign-off folders, and ran ``signoff run --release`` on ``r23``'s folder, the
partition and then the top::

   SIGNOFF PASS sam_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tropea_sam: 31 passed; not applicable: frozen, rebuilt, faults

in 176 s and 451 s. So ``r23`` passes every sign-off check once the record
is its own, but its ``make signoff`` did not pass, and it is not released.
Release 1.4 needs a clean ``make signoff`` from a commit that holds the
renewed record, and the top's missed targets below. The release-targets
step printed::

   FAIL top setup slack: worst +0.123 ns (setup_slack_func_slow_1p08V_125C_ns), target at least +0.200 ns
   PASS top fast-corner hold slack: worst +0.055 ns (hold_slack_shift_fast_1p32V_m40C_ns), target at least +0.030 ns
   PASS partition setup slack: worst +0.163 ns (setup_slack_func_slow_1p08V_125C_ns), target at least +0.060 ns
   PASS partition fast-corner hold slack: worst +0.039 ns (hold_slack_func_fast_1p32V_m40C_ns), target at least +0.020 ns
   PASS patch clock buffers: 0 clock delay buffers from the patch stage

The partition's DEF and GDS equal trial ``t31``'s byte for byte. The top's
worst setup path is the labeler's vote capture into the class argmax and the
broadcast's rounding stage, which now holds the shift's choice. The patch
stage buffered one pixel buffer read data net
(``u_core.u_pixel_buffer.u_macro/B_DOUT[4]``, ``patch_buffer_014282``), so the
target of no other repair is missed too.

.. list-table::
   :header-rows: 1

   * - figure
     - ``r23`` (Release 1.4 candidate)
     - ``r22`` (Release 1.3)
   * - ``make signoff`` steps; verdict, partition and top
     - 13 of 16; SIGNOFF FAIL (record), SIGNOFF FAIL (levels, record)
     - 15 of 15; SIGNOFF PASS (30), SIGNOFF PASS (31)
   * - setup, slow corner, partition / top (flat)
     - +0.163 / +0.123 ns (+0.123 ns)
     - +0.090 / +0.380 ns (+0.179 ns)
   * - hold, fast corner, partition / top (flat)
     - +0.039 / +0.055 ns (+0.055 ns)
     - +0.024 / +0.064 ns (+0.064 ns)
   * - top registers on ``clk``, spread slow / fast
     - 0.167 / 0.082 ns
     - 0.154 / 0.080 ns
   * - partition clock pins, spread slow / fast
     - 0.042 / 0.043 ns
     - 0.040 / 0.038 ns
   * - net detours; nets across an SRAM
     - 0; 1 (label SRAM)
     - 0; 0
   * - port budgets
     - 148 of 148
     - 148 of 148
   * - patch stage
     - 1 buffer on an SRAM read data net, no clock cell
     - nothing to repair
   * - synthesized cells, partition / top
     - 16,196 / 15,073
     - 16,196 / 15,069
   * - spare cells, partition / top
     - 420 in 21 clusters / 540 in 27 clusters
     - none
   * - cell area, partition / top
     - 328,107 / 378,475 um2
     - 317,054 / 364,731 um2
   * - power, typical, partition / block
     - 35.2 / 169.5 mW (each partition at 35.2 mW)
     - 34.7 / 166.9 mW
   * - static IR, partition / top
     - 0.057% / 0.405%
     - 0.050% / 0.399%
   * - top mutants, coverage
     - 28 of 30, 17 of 20; 99.80% lines, 98.26% branches
     - 28 of 30, 17 of 20; 99.80% lines, 98.41% branches

No figure moved by more than 5% but the cell area, which grew 3.5% in the
partition and 3.8% at the top, by the spare cells and their ties (9,945 um2
in the partition). Power grew 1.5%, from the clocked spare flops and the
larger cell count. Top branch coverage lost one branch: the saturation of
the rounding stage's choice for a shift of k = 1 is never reached by the
locked testbench (``rtl/sam_broadcast.sv:226``).

Release 1.3
-----------

Release 1.3 is build ``r22``, one ``make signoff NUM_THREADS=8`` at commit
``54e4288`` in a fresh clone with an empty build folder, placed so that
``signoff lock`` finds the locked files (LOCK PASS before the run, and the
``lock`` check judged and passing at both levels). No other build shared
the machine, and the clone was clean after the run. It took 7,016 s
(117 minutes) and printed::

   PASS partition, PASS top, PASS latency-rtl, PASS latency-final,
   PASS scan-flush, PASS reset-xcheck, PASS flat-timing, PASS port-budgets,
   PASS tm2-spacing, PASS clock-arrivals, PASS net-detours,
   PASS release-targets, PASS partition-floorplan, PASS top-floorplan,
   PASS views
   15 passed, 0 failed

with, from the two sign-off logs::

   SIGNOFF PASS sam_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tropea_sam: 31 passed; not applicable: frozen, rebuilt, faults

``54e4288`` differs from ``r21``'s commit (``eabcca0``) in the top's SRAM pin
margins before routing (trial ``t23``), the power sources and sign-off record
renewed from ``r21``, and documents. The partition's final DEF equals
``r19``'s and ``r21``'s byte for byte, and the top's final DEF equals
``t23``'s (runs/top_closure.rst, Build r22).

After ``make signoff`` we saved its two sign-off folders and ran
``signoff run --release`` on the partition with ``--out
build/signoff/sam_partition``, then on the top with ``--out
build/signoff/tropea_sam``, so that the top's ``levels`` check read the
partition's release report::

   SIGNOFF PASS sam_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tropea_sam: 31 passed; not applicable: frozen, rebuilt, faults

The release runs took 266 s and 658 s. We then renewed the sign-off record
(runs/signoff.csv) from ``r22`` with ``signoff run --record --only`` on the
checks that write its figures (lock, design, bench, size, placement,
routing, power, ir, slack, constrained, exceptions, clocks, electrical), top
first and then the partition, each into its own folder. The top's slack,
hold, cell area, wire and power rows changed. The partition's came out as
before, since its layout is ``r18``'s. The top's ``lines_per_second`` row is
not written by those checks and keeps 2,090.45, which equals ``r22``'s. The views of both levels
(24 files and their manifest) were written by the views step of the same
``make signoff``. The top's abstract equals ``r21``'s, so the pin table is
unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - ``r22`` (Release 1.3)
     - ``r19`` (Release 1.2)
   * - ``make signoff`` steps; verdict, partition and top
     - 15 of 15; SIGNOFF PASS (30), SIGNOFF PASS (31)
     - 14 of 15; SIGNOFF PASS (30), SIGNOFF PASS (31)
   * - ``--release`` verdict, partition and top
     - SIGNOFF PASS (30), SIGNOFF PASS (31)
     - SIGNOFF PASS (30), SIGNOFF PASS (31)
   * - setup, slow corner, top (flat)
     - +0.380 ns (+0.179 ns)
     - +0.090 ns (+0.090 ns)
   * - hold, fast corner, top (flat)
     - +0.064 ns (+0.064 ns)
     - +0.042 ns (+0.042 ns)
   * - partition setup and hold
     - +0.090 ns, +0.024 ns (same layout)
     - +0.090 ns, +0.024 ns
   * - top registers on ``clk``, spread slow and fast
     - 0.154 ns, 0.080 ns
     - 0.500 ns, 0.215 ns
   * - partition clock pins, apart slow and fast
     - 0.040 ns, 0.038 ns
     - 0.028 ns, 0.038 ns
   * - nets over the detour limit; nets across an SRAM
     - 0; 0
     - 0; 1
   * - patch stage: clock cells; other buffers
     - 0; 0
     - 0; 5 on the pixel buffer's read data
   * - ports within budget
     - 148 of 148
     - 148 of 148
   * - top cells synthesized; cell area; wire
     - 15,069; 364,731 um2; 1.202 m
     - 15,321; 368,550 um2; 1.209 m
   * - power, typical; IR drop VDD and VSS
     - 166.9 mW; 0.399%, 0.389%
     - 167.1 mW; 0.402%, 0.392%
   * - mutants, top; coverage, top
     - 28 of 30, 17 of 20; 99.8% lines, 98.4% branches
     - 28 of 30, 17 of 20; 99.8%, 98.4%

The top lost 252 synthesized cells to the squarer's split, which builds the
square from three 6 x 6 products instead of one 12 x 12 (runs/top_closure.rst).
Power and IR drop moved by less than 1%, since the four partitions and the
SRAMs draw 139.2 mW of the 166.9 mW and did not change.

Build ``r21``, the Release 1.3 candidate
----------------------------------------

Build ``r21`` is one ``make signoff NUM_THREADS=8`` at commit ``eabcca0`` in
a fresh clone with an empty build folder, placed so that ``signoff lock``
finds the locked files (LOCK PASS). It took 8,814 s (147 minutes, trial
``t22`` and a partial sign-off run sharing the machine for the first hour)
and printed::

   PASS partition, FAIL top, PASS latency-rtl, PASS latency-final,
   PASS scan-flush, PASS reset-xcheck, PASS flat-timing, PASS port-budgets,
   PASS tm2-spacing, PASS clock-arrivals, PASS net-detours,
   PASS release-targets, PASS partition-floorplan, PASS top-floorplan,
   PASS views
   14 passed, 1 failed

The top's sign-off failed two checks, neither of them on the layout::

   ERROR ir           0 of 2 items passed, 304 s
           error drop/VDD: power.sources: ['TopMetal2', 3415.1, 42.56] lies on no wire of VDD
   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.3488, recorded as 0.088048 (within 0.146)
   SIGNOFF FAIL tropea_sam (not signed off): 29 passed; failed: ir, record

The split squarer took 252 cells off the top (15,069 synthesized), the
floorplan sized the region from them, and the die came out 3.36 um narrower
(3,418.08 um). The power sources in the top's sign-off configuration, written
by ``scripts/power_sources.py`` from ``r19``'s grid, then named strap ends
beyond the die. The record held ``r18``'s setup of +0.088 ns, and ``r21``'s
+0.349 ns is outside its tolerance. Commit ``51f3f49`` regenerated the sources
from ``r21``'s grid stage and renewed the top's rows of the record with
``signoff run --record --only`` on ``r21`` (lock, design, bench, size,
placement, routing, power, ir, slack, constrained, exceptions, clocks,
electrical: all passed, IR 0.399% and 0.389%). The partition passed its
sign-off, and its final DEF equals ``r19``'s byte for byte. The top's final
DEF equals trial ``t22``'s.

With the configuration of ``51f3f49`` (sources and record), ``signoff run``
on ``r21``'s top, from the same build folder and with its partition, gave::

   SIGNOFF PASS tropea_sam: 31 passed; not applicable: frozen, rebuilt, faults

We then saved the two sign-off folders of ``make signoff`` and ran ``signoff
run --release`` on ``r21``, the partition into ``build/signoff/sam_partition``
and then the top, with the same configuration::

   SIGNOFF PASS sam_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tropea_sam: 31 passed; not applicable: frozen, rebuilt, faults

``r21`` was therefore not released. Release 1.3 came from one more
``make signoff`` and the two ``--release`` runs at a commit that holds
``51f3f49`` (build ``r22`` above), which also holds the SRAM pin margins of
trial ``t23``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``r21``
     - ``r19`` (Release 1.2)
   * - setup, slow corner, top (flat)
     - +0.349 ns (+0.178 ns)
     - +0.090 ns (+0.090 ns)
   * - hold, fast corner, top (flat)
     - +0.069 ns (+0.065 ns)
     - +0.042 ns (+0.042 ns)
   * - partition setup and hold
     - +0.090 ns, +0.024 ns (same layout)
     - +0.090 ns, +0.024 ns
   * - top registers on ``clk``, spread slow and fast
     - 0.159 ns, 0.080 ns
     - 0.500 ns, 0.215 ns
   * - partition clock pins, apart slow and fast
     - 0.029 ns, 0.036 ns
     - 0.028 ns, 0.038 ns
   * - nets over the detour limit; nets across an SRAM
     - 0; 0
     - 0; 1
   * - patch stage: clock cells; other buffers
     - 0; 4 ``sg13g2_buf_8`` on SRAM pins inside its 15% guard band
     - 0; 5 on the pixel buffer's read data
   * - ports within budget
     - 148 of 148
     - 148 of 148
   * - top cells synthesized; cell area; wire
     - 15,069; 364,524 um2; 1.203 m
     - 15,321; 368,550 um2; 1.209 m
   * - power, typical; IR drop VDD and VSS
     - 166.9 mW; 0.399%, 0.389% (corrected sources)
     - 167.1 mW; 0.402%, 0.392%
   * - mutants, top; coverage, top
     - 28 of 30, 17 of 20; 99.8% lines, 98.4% branches
     - 28 of 30, 17 of 20; 99.8%, 98.4%

Release 1.2
-----------

Release 1.2 is build ``r19``, one ``make signoff NUM_THREADS=8`` at commit
``a32fb9a`` in a fresh clone with an empty build folder, placed so that
``signoff lock`` finds the locked files (LOCK PASS before the run, and the
``lock`` check judged and passing at both levels). The clone was not moved
and was clean after the run. It took 7,944 s (132 minutes, two other builds
sharing the machine for part of it) and printed::

   PASS partition, PASS top, PASS latency-rtl, PASS latency-final,
   PASS scan-flush, PASS reset-xcheck, PASS flat-timing, PASS port-budgets,
   PASS tm2-spacing, FAIL clock-arrivals, PASS net-detours,
   PASS release-targets, PASS partition-floorplan, PASS top-floorplan,
   PASS views
   14 passed, 1 failed

``a32fb9a`` differs from Release 1.1 (``ea866c7``) in the top's floorplan,
power grid, global placement, clock stage and ECO balance, the patch stage
(no clock buffers) and hold floors at the top, and three new steps of
``make signoff`` (clock-arrivals, net-detours, release-targets). RTL,
constraints and the partition's flow are the same, and the partition's final
DEF equals ``r18``'s byte for byte. clock-arrivals failed on one target: the
top's registers on ``clk`` spread 0.500 ns at the slow corner against 0.25 ns,
from the squarer's useful skew (runs/top_arrangement.rst, The clock spread
target). Everything else, and the sign-off of both levels, passed.

After ``make signoff`` we saved its two sign-off folders and ran
``signoff run --release`` on the partition with ``--out
build/signoff/sam_partition``, then on the top with ``--out
build/signoff/tropea_sam``, so that the top's ``levels`` check read the
partition's release report::

   SIGNOFF PASS sam_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tropea_sam: 31 passed; not applicable: frozen, rebuilt, faults

The release runs took 276 s and 621 s. ``scripts/path_excerpts.py`` and the
documents were added after ``a32fb9a``; the script only reads the build's
timing reports (runs/release_1_2_paths.rst). Commit ``514813c``, after the
release commit, raised the top's setup repair margin in the ECO stage to
0.3 ns; its build (``r20``) was stopped at the top's detailed route and is
not a result, and the change is reverted, so that ``main`` builds Release
1.2's flow.

.. list-table::
   :header-rows: 1

   * - figure
     - ``r19``
     - ``r18`` (Release 1.1)
   * - ``make signoff`` verdict, partition and top
     - SIGNOFF PASS (30), SIGNOFF PASS (31)
     - SIGNOFF PASS (30), SIGNOFF PASS (31)
   * - ``--release`` verdict, partition and top
     - SIGNOFF PASS (30), SIGNOFF PASS (31)
     - SIGNOFF PASS (30), SIGNOFF PASS (31)
   * - setup, slow corner, top (flat)
     - +0.090 ns (+0.090 ns)
     - +0.088 ns (+0.088 ns)
   * - hold, fast corner, top (flat)
     - +0.042 ns (+0.042 ns)
     - +0.007 ns (+0.007 ns)
   * - partition setup and hold
     - +0.090 ns, +0.024 ns (same layout)
     - +0.090 ns, +0.024 ns
   * - top registers on ``clk``, spread
     - 0.500 ns slow, 0.215 ns fast
     - 0.588 ns slow, 0.320 ns fast
   * - partition clock pins, spread
     - 0.028 ns slow, 0.038 ns fast
     - 0.040 ns slow, 0.042 ns fast
   * - nets over twice their half-perimeter plus 100 um
     - 0
     - 25
   * - clock delay buffers of the patch stage
     - 0
     - 5
   * - port budgets, four instances
     - 148 of 148
     - 148 of 148
   * - power, typical (block)
     - 167.1 mW
     - 167.8 mW
   * - static IR drop, top
     - 0.402%
     - 0.403%
   * - top wire
     - 1.209 m
     - 1.220 m
   * - hand-off views
     - 24, with their manifest
     - 24, with their manifest

Power and IR drop moved by less than 1%: the macros (the four partitions at
34.7 mW each and the SRAMs) are 139.2 mW of the 167.1 mW and did not change,
and the top's own cells are 27.9 mW.

Release 1.1
-----------

Release 1.1 is build ``r18``, one ``make signoff NUM_THREADS=8`` at commit
``ea866c7`` in a fresh clone with an empty build folder, placed so that
``signoff lock`` finds the locked limits (LOCK PASS before the run, and the
``lock`` check judged and passing at both levels). The clone was not moved
and was clean after the run. It took 6,200 s (103 minutes) and printed::

   PASS partition, PASS top, PASS latency-rtl, PASS latency-final,
   PASS scan-flush, PASS reset-xcheck, PASS flat-timing, PASS port-budgets,
   PASS tm2-spacing, PASS partition-floorplan, PASS top-floorplan, PASS views
   12 passed, 0 failed

``ea866c7`` differs from build ``r16`` (``0612674``) by the partition's own
bench at sign-off, the partition rules checker of the probe runs, the port
budget record in the build folder, the renewed sign-off record and
documents. RTL, constraints and flow are the same, and both levels' final
DEFs equal ``r16``'s byte for byte.

After ``make signoff`` we saved its two sign-off folders and ran
``signoff run --release`` on the partition with ``--out
build/signoff/sam_partition``, then on the top with ``--out
build/signoff/tropea_sam``, so that the top's ``levels`` check read the
partition's release report::

   SIGNOFF PASS sam_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tropea_sam: 31 passed; not applicable: frozen, rebuilt, faults

The release runs took 198 s and 473 s.

.. list-table::
   :header-rows: 1

   * - figure
     - ``sam_partition``
     - ``tropea_sam``
   * - ``make signoff`` verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
   * - ``--release`` verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
   * - setup, slow corner
     - +0.090 ns
     - +0.088 ns (flat +0.088 ns)
   * - hold
     - +0.024 ns
     - +0.099 ns slow, +0.007 ns fast (flat the same)
   * - mutants, by the level's own bench
     - 26 of 30, 18 of 20
     - 28 of 30, 17 of 20
   * - coverage, lines and branches
     - 100%, 97.4%
     - 99.8%, 98.4%
   * - power, typical
     - 34.7 mW on its own workload
     - 167.8 mW
   * - static IR drop, VDD and VSS
     - 0.050%, 0.042%
     - 0.403%, 0.386%

``make views`` ran as the last step of the same ``make signoff``, in the
same build folder, and wrote 24 view files with their manifest
(``build/views/MANIFEST.rst``). Nothing is open at either level. Two margins
are thin but met: the top's fast-corner hold (+0.007 ns at the vote SRAM's
``A_DIN[16]``) and the partition's hold (+0.024 ns).

Build ``r17``
-------------

``make signoff`` (NUM_THREADS 8) ran at commit ``37185f3``, the first with
the partition's own bench at sign-off, in a fresh clone with an empty build
folder, placed so that ``signoff lock`` finds the locked limits (LOCK PASS).
It took 6,439 s (107 minutes) and printed::

   FAIL partition, FAIL top, PASS latency-rtl, FAIL latency-final,
   PASS scan-flush, PASS reset-xcheck, PASS flat-timing, PASS port-budgets,
   PASS tm2-spacing, PASS partition-floorplan, PASS top-floorplan, PASS views
   9 passed, 3 failed

Both levels' final DEFs equal build ``r16``'s byte for byte, as they should,
since RTL, constraints and flow are unchanged. The three failures came from
the new bench and its records, not from the layouts:

- ``record`` at both levels. The partition's power is now that of its own
  pixel stream, 34.73 mW against the 27.88 mW recorded from the top's
  workload, and the top counts each partition at its own run's figure, so
  its power rose from 140.39 to 167.81 mW. The partition also no longer
  measures ``bench_cycles_per_line``. Commit ``ea866c7`` renews
  runs/signoff.csv from this build with ``signoff run --record``.
- ``levels`` at the top, because the partition's report said FAIL.
- ``latency-final``. The partition rules checker judged the ports from the
  first edge, and in the all-ones start of the gate-level runs the top's
  reset synchronizer reaches the partitions only a few edges later. All ten
  ``ones`` runs failed at 10.9 ns (``cfg_op 2 at edge 0 of a pixel``), and
  the 30 runs from random starts passed. From commit ``8f9fbf8`` the
  checker judges only after the first edge with ``rst_n`` low, and the 40
  runs on this build's final netlists pass.

The partition's 29 other checks passed, with mutants at 26 of 30 and 18 of
20 and gate-level simulation of its own seven runs at 14 of 14. The clone was
left clean: the port budget record is now written into the build folder.

Build ``r16``
-------------

``make signoff`` (NUM_THREADS 8) ran at commit ``0612674`` in a fresh clone
with an empty build folder, and the clone was not moved during the run. It
took 114 minutes and printed::

   PASS partition, PASS top, PASS latency-rtl, PASS latency-final,
   PASS scan-flush, PASS reset-xcheck, PASS flat-timing, PASS port-budgets,
   PASS tm2-spacing, PASS partition-floorplan, PASS top-floorplan, PASS views
   12 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - open items
   * - ``sam_partition``
     - SIGNOFF PASS
     - none (mutants 26 of 30, 17 of 20)
   * - ``tropea_sam``
     - SIGNOFF PASS
     - none
   * - flat timing
     - PASS
     - setup +0.088 ns slow; hold +0.099 ns slow, +0.007 ns fast

``0612674`` differs from build ``r15`` (``422bc64``) by the partition bench,
its entry in the partition's sign-off configuration, a random stream shared by
both benches (the top's bench draws the same numbers), an empty pending list
and documents. RTL, constraints and flow are the same, and both levels' final
DEFs equal ``r15``'s byte for byte. The sign-off lines of each level are in
runs/closure.rst (Build ``r16``), and the checks by level in
runs/signoff_partition.rst and runs/signoff_top.rst.

The builds before it did not pass at both levels:

- ``r15`` (``422bc64``) gave SIGNOFF OPEN at both levels, on the partition's
  mutant score (25 of 30) and on ``levels``.
- ``r14`` (``a340181``, moved to ``94efa37`` while the partition was routed)
  gave the same layouts and the same verdicts.
- ``r12`` (``3717720``) had ended with the top at SIGNOFF FAIL on hold, which
  the patch stage's delay cells now repair.

Release bars on build ``r16``
-----------------------------

No release has been made from build ``r16``. ``signoff run --release`` on its
build folder (commit ``0612674``, one run for each level with an ``--out`` of
its own) gave **SIGNOFF FAIL** for ``sam_partition`` on its mutant score
alone, 25 of 30 (83.3%), because the release bars do not count the
partition's own bench. The top gave **SIGNOFF PASS**.

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff``
     - ``signoff run --release``
   * - ``sam_partition``
     - SIGNOFF PASS, 29 passed, mutants 26 of 30
     - SIGNOFF FAIL, 28 passed, mutants 25 of 30
   * - ``tropea_sam``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed

Note that the top's ``levels`` check read the partition's report of the
``make signoff`` run, which is SIGNOFF PASS, not the release run's. The partition's
survivors are described in runs/mutants.rst.

Release 1.0
-----------

The release build is commit ``ac52a89``. ``make signoff NUM_THREADS=8`` was
started at ``20b4b24`` in a fresh clone with an empty build folder. Before
any ECO stage ran, the clone was moved to ``ac52a89``, whose changes are the
ECO stage (``flow/eco.tcl``) and ``signoff/pending`` only.

The first run stopped in round 2 of the top's ECO stage (2,709 s, on
RSZ-0074, see runs/closure.rst, Setup and hold). The ``flow/eco.tcl`` of
``ac52a89`` keeps round 1's layout on that stop. With it, dated before the
stage so that make took the written layout as done, ``make signoff`` ran
again in the same folder (1,694 s) and printed::

   PASS partition, FAIL top, PASS latency-rtl, PASS latency-final,
   PASS scan-flush, PASS reset-xcheck, FAIL flat-timing, PASS port-budgets,
   PASS tm2-spacing, PASS partition-floorplan, PASS top-floorplan, PASS views
   10 passed, 2 failed

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - open items
   * - ``sam_partition``
     - SIGNOFF OPEN
     - mutants 25 of 30 (83.3%, at least 85%)
   * - ``tropea_sam``
     - SIGNOFF FAIL
     - setup -0.053 ns (5 endpoints); slew 3.498 ns at one net, 316 fF at
       one flop output; levels (the partition is open); record (recorded
       again afterwards)
   * - flat timing
     - FAIL
     - setup -0.053 ns, the top's own path; hold +0.011 ns

The design is released from this build **not signed off**. Its hand-off
views come from the same build folder (``make views``: GDS, LEF, Liberty at
three corners, netlists, SPEF and SDC by mode of both levels, with a
manifest). Later commits add documents, records, the sign-off record of the
top and the script that compares flat timing with sign-off
(``scripts/flat_correlation.py``).

``signoff run --release`` on the release build, with the pending list of
``a4aeb82``, gives **SIGNOFF FAIL** at both levels, since the release bars
allow nothing open. The partition fails on its mutant score, and the top on
setup, electrical and levels, with the same figures as above. The hand-off
therefore goes out from this build as not signed off.
