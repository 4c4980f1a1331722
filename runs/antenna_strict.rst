Antennas behind block edges
===========================

The sign-off command's ``antenna`` check is check_antennas on the routed
wires, which sees only what a macro's LEF states. The partitions' abstract has
no antenna areas, so at the top it sees neither the gates behind a partition
input nor the partition's own wire to them. The kit's antenna deck counts a
diode or a driver on every layer once any layer joins it to the gate.
``make antenna-strict`` runs that deck in a run-time copy that counts a diode
or a driver only from the layer that joins it on, on both final GDS files,
and ``scripts/antenna_strict.py`` judges the reports: a cumulative metal
ratio over 220 is a miss, one from the limit of 200 up to 220 stands and is
listed (the allowance given with this deck in 'signoff help closing'), and
every other marker is a miss. ``make antenna-probe`` (a CI step) runs deck and
judge on two small layouts: an inverter with 400 um of Metal2 on its input
fails at a ratio of 331, the same with a diode joined by that Metal2 passes.

Build r46: before the diodes
----------------------------

``make final`` at ``38bfdf9`` in a fresh clone (8 threads), then
``make antenna-strict`` at ``c4fa9bf`` with the judge of ``ecc2e5c``. Its
final DEF and GDS files of both levels are byte for byte those of ``r40``
(checksums in `Releases and builds <releases.rst>`_), the signed-off layouts
of the head before the mend. The
partition's GDS had no marker. The top's had 442 markers on 14 nets, 13 of
them missed::

  ANTENNA MISS Ant.b_Metal4 ratio 2771 against 200: u_part3/hold3823 (sg13g2_dlygate4sd3_1) on u_part3/cfg_sel (net net11101)
  ANTENNA MISS Ant.b_Metal4 ratio 1285 against 200: u_part0/hold3871 (sg13g2_dlygate4sd3_1) on u_part0/bc_data[5] (net net11385)
  ANTENNA MISS Ant.b_Metal4 ratio 1275 against 200: u_part0/hold3820 (sg13g2_dlygate4sd3_1) on u_part0/cfg_op[0] (net net11104)
  ANTENNA MISS Ant.b_Metal4 ratio 1266 against 200: u_part3/hold3847 (sg13g2_dlygate4sd3_1) on u_part3/bc_data[6] (net net11384)
  ANTENNA MISS Ant.b_Metal4 ratio 1253 against 200: u_part2/hold3921 (sg13g2_dlygate4sd3_1) on u_part2/bc_data[1] (net net11389)
  ANTENNA MISS Ant.b_Metal4 ratio 1235 against 200: u_part3/hold3928 (sg13g2_dlygate4sd3_1) on u_part3/bc_data[4] (net net11386)
  ANTENNA MISS Ant.b_Metal3 ratio 768 against 200: u_part2/hold3816 (sg13g2_dlygate4sd3_1) on u_part2/bc_data[11] (net net11390)
  ANTENNA MISS Ant.b_Metal3 ratio 746 against 200: u_part2/hold3815 (sg13g2_dlygate4sd3_1) on u_part2/bc_data[10] (net net11391)
  ANTENNA MISS Ant.b_Metal4 ratio 710 against 200: u_part2/hold3817 (sg13g2_dlygate4sd3_1) on u_part2/bc_valid (net net11379)
  ANTENNA MISS Ant.b_Metal4 ratio 706 against 200: u_part2/hold3818 (sg13g2_dlygate4sd3_1) on u_part2/cfg_op[1] (net net11103)
  ANTENNA MISS Ant.b_Metal4 ratio 694 against 200: u_part3/hold3865 (sg13g2_dlygate4sd3_1) on u_part3/bc_data[0] (net net11393)
  ANTENNA MISS Ant.b_Metal4 ratio 673 against 200: u_part3/hold3845 (sg13g2_dlygate4sd3_1) on u_part3/bc_data[9] (net net11381)
  ANTENNA MISS Ant.b_Metal2 ratio 235 against 200: u_core.u_labeler.u_label_ram.u_macro (RM_IHPSG13_2P_256x16_c2_bm_bist), gate inside the macro
  ANTENNA STANDS Ant.b_Metal3 ratio 207 against 200: u_part2/_28397_ (sg13g2_mux2_1) on u_part2/rst_n_q, u_part2/net18, u_part2/test_mode (net test_mode)
  ANTENNA STRICT FAIL tropea_sam: 14 nets over a ratio limit, 13 of them missed (metal over 220 or a via ratio), 1 standing from 200 up to 220; 0 markers of other rules; 442 markers in all

The first gate behind each missed partition input is a hold delay cell that
the partition's ECO put between the pin and its port buffer. The top's diode
beside the pin and its driver reach the pin over the top's Metal4 and above,
so the partition's wire up to that layer counts with no diode.

The judge names a net by the cell under its first gate polygon; where that
cell has several inputs (the ``sg13g2_mux2_1`` above), all its input nets are
named, and only one of them is the net. Nets whose per-layer ratios are all
equal in one cell would be counted as one.

The mend
--------

``flow/antenna.tcl``, before global routing at both levels: in the partition a
diode beside each input pin and beside each gate that the pin drives; at the
top a diode beside each partition input pin and beside each gate of the top
that a partition drives; at both levels a diode beside each SRAM input pin.
The ECO and patch stages then cover the cells that they put on those nets
(``flow/edge_diodes.tcl``, ``9ece8c6`` and ``4aa09fc``): after each round's
repairs, each gate behind a block edge with no diode on its net within 10 um
and none placed for it gets one beside it, and each SRAM or partition input
pin whose net has none gets one at the pin. The new diodes are legalized and routed with the round's own
cells, and the patch stage's antenna rounds follow. Builds ``r48`` and ``r49``
below tell how the pass got there: ``r48`` ran it as a stage of its own after
the patch stage (``53f824c``), with a reroute of its own.

Build r47: with the diodes
--------------------------

``make final`` (8 threads) in a clone of ``38bfdf9`` with the flow files of
``885d245``, beside ``r46``. The layout flow of ``885d245`` differs from
``38bfdf9``'s in ``flow/antenna.tcl`` and ``flow/global_route.tcl`` alone, and
its global route stage, run again on ``r47``'s tree databases, wrote
databases and DEF files byte for byte ``r47``'s at both levels; the sign-off steps by hand at ``c4fa9bf`` to
``ecc2e5c`` (``make antenna-strict`` one level a run, the other steps in turn,
the partition's and the top's ``signoff run`` with the ``make signoff`` command
lines). ``flow/antenna.tcl`` placed 23 pin diodes, 24 beside gates and 436 at
SRAM pins in the partition, and 92 at partition pins, 52 beside gates and
1,010 at SRAM pins at the top.

* Partition: ``make antenna-strict`` found no marker; ``signoff run`` SIGNOFF
  PASS, 30 passed (setup +0.089 ns, hold +0.079 ns, 30.93 mW).
* Top: ``make antenna-strict`` found 20 markers on one net, missed::

    ANTENNA MISS Ant.b_Metal3 ratio 1424 against 200: u_part2/hold3945 (sg13g2_dlygate4sd3_1) on u_part2/bc_data[1] (net net11403)
    ANTENNA STRICT FAIL tropea_sam: 1 nets over a ratio limit, 1 of them missed (metal over 220 or a via ratio), 0 standing from 200 up to 220; 0 markers of other rules; 20 markers in all

  The label RAM's net and the other twelve partition inputs of ``r46`` are
  gone.
* The other steps of ``make signoff`` passed: scan-flush, reset-xcheck,
  flat-timing (setup +0.158 ns slow, hold +0.075 ns fast), reset-sram
  (partition +0.420 / +0.739 ns, top +3.028 / +0.671 ns, worst setup slow /
  hold fast), port-budgets (148 of 148), tm2-spacing, clock-arrivals (top
  registers 0.111 / 0.043 ns, partition pins 0.023 / 0.049 ns, slow / fast),
  partition-clock (1.718 ns slow), net-detours, spare-cells, restructure and
  both floorplan checks.

The missed net, read in the partition's final database: ``bc_data[1]`` joins
its pin (at the partition's north edge, y 630.5 um), the hold cell
``hold3945`` that the ECO put on it, the diode ``antenna_gate_3`` (beside the
port buffer, which now lies behind the hold cell) and the pin diode
``antenna_pin_3``, which the detailed placer put 60 um south of the pin. The
net's wire has 10 Metal4 segments beside its Metal1 to Metal3 ones. Up to
Metal3 the hold cell's gate is joined to the pin, and through it to the
top's Metal3, with neither diode: the router joined them over Metal4. Only
``u_part2`` breaks the ratio, as the top's wire to that pin is the longest of
the four. Not yet mended: a diode beside the pin is no protection unless the
partition joins it below the top's lowest layer at the pin; a bound on the
layers of the input nets inside the partition, or a diode abutting the pin's
row, would have to be built and judged in a new build.

The top's ``signoff run`` on ``r47`` (1,442 s): SIGNOFF FAIL, 30 passed,
``antenna`` and ``drc`` among them; ``record`` failed on the setup slack,
+0.297 ns against the recorded +0.468 ns of ``r40`` (hold +0.080 ns,
144.05 mW). The top's setup target of +0.20 ns is met; no ``--record`` run
was made, so the recorded row is still ``r40``'s. The views, latency and
release-targets steps were not run on ``r47``.

Build r48: diodes after repair
------------------------------

``r47`` showed that a diode beside the pin protects the ECO's hold cell only
if the partition joins them below the top's layer at the pin, which the
router does not promise. ``r48`` runs the diodes stage of ``53f824c``. Its
partition starts from ``r47``'s patch-stage database (the flow files up to
that stage are the head's, and the global route stage, run again, wrote
``r47``'s databases byte for byte); the stage, fill, final and views ran at
``53f824c`` (8 threads). The partition got 20 diodes: 16 beside the ECO's
hold cells on input nets (``hold3945`` on ``bc_data[1]`` among them), 2
beside other gates more than 10 um from a diode, and 2 at SRAM data pins that
an ECO delay cell had moved to a new net::

  DIODES antenna_edge_5 on bc_data[1]: gate hold3945/A
  DIODES: 20 diodes added on 23 nets behind block edges and at macro pins
  ANTENNA diodes: 0 nets after 0 rounds of repair
  DRC diodes: 0 markers
  TIMING diodes slow: setup wns 0.155 tns 0.00 hold wns 0.260 tns 0.00
  TIMING diodes fast: setup wns 0.720 tns 0.00 hold wns 0.079 tns 0.00

* Partition: ``make antenna-strict`` found no marker; ``signoff run``
  SIGNOFF PASS, 30 passed (setup +0.074 ns, hold +0.079 ns, 30.93 mW).
* The partition's LEF is byte for byte ``r47``'s and its timing views are
  not (input capacitances and arcs of the rerouted input nets), so the top
  was built again from its floorplan at ``53f824c``. On ``r47``'s top the
  same stage would add 33 diodes, at SRAM and partition input pins moved
  behind the top's repair cells and beside top registers on ``rpt_data``.
* Top of ``r48``: through the patch stage as before (after the patch stage
  setup +0.347 ns at slow, hold +0.076 ns at fast, on the flow's own
  extraction). The diodes stage added 38 diodes, and its incremental global
  route then stopped on congestion::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

  As in the ECO stage, the stage now routes the level globally in full where
  that happens (``d78b881``). Run again: overflow 0, detailed route 0
  violations after 29 minutes, then 43 nets over the antenna ratio on the
  flow's own check (45 pins), which the stage's repair round took up. That
  round's detailed route stood at 18,016 violations halfway through its
  first iteration after 21 minutes, as the ECO stage's antenna round did
  after its own fallback to a full global route, and the run was stopped
  there. The top of ``r48`` has no final layout, sign-off run or strict
  antenna check.

Build r49: diodes inside the ECO and patch stages
-------------------------------------------------

The pass now runs in each ECO round after its repairs and in each patch round
after its edits (``9ece8c6``), so its diodes are legalized and routed with
the stage's own cells. ``r49`` is ``make final`` from synthesis in a fresh
clone on an empty build folder (8 threads): the partition's stages up to
detailed routing ran at ``3fa77b2``, whose files for those stages are the
head's, and the rest at ``4aa09fc``.

The first try at ``9ece8c6`` was stopped in the partition's patch stage. The
ECO's 20 diodes were in, but the detailed placer had moved them 12 to 30 um
from their gates in the crowded port rows (``hold3945`` on ``bc_data[1]`` at
23.4 um from its diode), so every patch round found the same 18 gates
without a diode in reach, added 18 more and routed the level again. A diode
now names the gate that it was placed for (property ``edge_gate``), and the
pass counts it for that gate at any distance (``4aa09fc``)::

  DIODES: 20 diodes added on 23 nets behind block edges and at block pins    (partition, ECO round 1)
  DIODES: 0 diodes added on 23 nets behind block edges and at block pins     (partition, patch rounds 1 to 3)
  DIODES: 38 diodes added on 56 nets behind block edges and at block pins    (top, ECO round 1: 30 at pins, 8 beside gates)
  DIODES: 1 diodes added on 56 nets behind block edges and at block pins     (top, patch round 1: a hold cell at a vote SRAM pin)

The top's ECO round 1 stopped its incremental global route on congestion
(GRT-0232) and routed in full, leaving 47 antenna nets; round 2 repaired
them (0 after 2 rounds) and the patch stage's single round of edits left 0.
Both final layouts have no router marker and no antenna net on the flow's
own check.

* ``make antenna-strict``, run first one level a run (2 and 3 threads) and
  then as a step of ``make signoff``: both levels PASS with no marker::

    ANTENNA STRICT PASS sam_partition: 0 nets over a ratio limit, 0 of them missed (metal over 220 or a via ratio), 0 standing from 200 up to 220; 0 markers of other rules; 0 markers in all
    ANTENNA STRICT PASS tropea_sam: 0 nets over a ratio limit, 0 of them missed (metal over 220 or a via ratio), 0 standing from 200 up to 220; 0 markers of other rules; 0 markers in all

* ``signoff run --record`` at ``19c5c25`` on both levels: SIGNOFF PASS,
  partition 29 passed (setup +0.092 ns, hold +0.068 ns, 30.93 mW), top 30
  passed (setup +0.438 ns, hold +0.064 ns, 144.10 mW). Their rows replace
  ``r40``'s in ``runs/signoff.csv``.
* ``make signoff`` at ``19c5c25`` on the same build (2,941 s, nothing
  rebuilt): 19 of 20 steps passed, SIGNOFF PASS at both levels with the
  ``record`` check against the new rows. ``release-targets`` failed::

    FAIL top patch cells: 1 cells from the patch stage: patch_hold_013601
    FAIL partition patch cells: 8 cells from the patch stage: patch_buffer_03959, patch_buffer_13960, patch_buffer_23961, patch_buffer_33962, patch_buffer_43963
    RELEASE TARGETS FAIL

  The partition's patch stage buffered SRAM data inputs whose slew after
  the ECO's reroute was over 85% of the SRAMs' 0.5952 ns (up to 0.619 ns,
  and 0.653 ns already after detailed routing); the top's put a delay cell
  at the vote SRAM's ``A_DIN[48]`` (fast hold +0.035 ns after ECO round 2).
  The miss stands in ``signoff/pending``.

The top's pin diodes at the partitions' inputs (92 from the global route
stage) stand 200 to 1,560 um from their pins, at the east edge of the top
region, since the channels have no rows. They add nothing there to the
drivers beside them, and the partitions' own pin and gate diodes carry the
protection; they were left in.

Build r50: the derivative with the same flow
--------------------------------------------

``r50`` laid out the derivative of 128 templates from synthesis beside
``r49``, in the same clone and build folder (``make final-128``, 8 threads;
the partition to detailed routing at ``3fa77b2``, the rest at ``4aa09fc``,
and the top from its global route stage at ``19c5c25``). At ``4aa09fc`` its
top's global route stage stopped::

  OVERFLOW timing_repair: 89
  [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The 89 overflows lay at the spine's mouth (x 800 to 1,100 um, y 600 to
800 um, on ``rpt_data``, ``bc_data`` and scan-link nets), after the timing
repair's full route; repair_antennas then put in 28 jumpers and the next
estimate found no global routes. The same stage on the same tree database
kept 87 overflows without the top's pin diodes at the partitions' inputs,
56 without those and its SRAM pin diodes, and 110 with none of the stage's
diodes, so the diodes are not their cause. At ``19c5c25`` the stage leaves the
antennas to the detailed route stage where the route kept overflows::

  ANTENNA global_route: the route kept overflows, antennas are left to detailed routing
  DRC detail_route: 18 markers
  DIODES: 19 diodes added on 23 nets behind block edges and at block pins    (partition, ECO round 1)
  DIODES: 48 diodes added on 56 nets behind block edges and at block pins    (top, ECO round 1)

The top's ECO round 1 fell back to a full global route (GRT-0232, 58
overflows), round 2 repaired its 8 antenna nets and left 0 markers, and
its patch stage had nothing to repair (final setup +0.513 ns slow, hold
+0.073 ns fast on the flow's extraction). The partition's patch stage
buffered ``u_sram_a``'s ``A_MEN``.

* Partition: ``make antenna-strict`` (3 threads) PASS with no marker;
  ``signoff run --record`` SIGNOFF PASS, 29 passed (setup +0.108 ns, hold
  +0.042 ns, 37.13 mW).
* Top: ``signoff run --record`` had not ended when this record was
  written (its DRC still running after 30 minutes), and neither had
  ``make antenna-strict`` on the top or the steps of ``make signoff-128``.

