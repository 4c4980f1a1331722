Tropea-SAM integration notes
============================

Tropea-SAM is delivered as one hard block, ``tropea_sam``, which contains its
four ``sam_partition`` instances. The outline is 3,418.08 x 1,300.32 um (see
the floorplan note). The pixel and record ports, ``clk`` and
``rst_n`` sit on the west edge at the height of the spine. APB, ``irq``,
``pclk``, ``presetn`` and the scan ports sit on the south edge at its west
end. The block uses Metal1 to TopMetal1 for signals and TopMetal2 for power,
and leaves no layer for chip routing over it. Ports and protocols are given in
the interface specification. Figures here come from build r25 (commit
``7c47791``), the layout of Release 1.5, where no other run is named. Its
partition layout is that of builds r23 to r25, byte for byte. The pins by side and layer
are listed in Pins of tropea_sam below.

Clocks
------

The port budgets below count from the mean clock arrival at the block's
registers. The chip's registers that talk to the block must therefore be
clocked at the block's insertion delay, and the chip's tree balances to the
figures below. They were measured on the final layouts of build r25
(Release 1.5) with their extracted wires, by ``scripts/clock_arrivals.tcl``
(the clock-arrivals step of ``make signoff``), from the clock pin with no
source latency. The partition's own figures were measured in the same way on
build r25's partition, by
``scripts/partition_clock.tcl`` (``make partition-clock``, one corner a
session), to its 1,765 register and two SRAM clock pins; it has no ``pclk``.
A partition's registers are clocked at its pin's arrival plus its own
insertion.

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - shift
     - insertion target (slow)
     - measured (slow)
     - measured (fast)
   * - ``clk``, top registers and SRAMs
     - 7.299 ns (137 MHz)
     - 40 ns
     - 3.0 ns
     - mean 2.262 ns, 2.158 to 2.308 ns over 2,285 pins
     - mean 0.998 ns, 0.946 to 1.023 ns
   * - ``clk``, partition pins
     -
     -
     -
     - 0.868 to 0.883 ns (0.015 ns apart), slew 0.099 to 0.361 ns
     - 0.394 to 0.443 ns (0.049 ns apart)
   * - ``clk``, inside a partition
     -
     -
     - 2.0 ns
     - mean 1.682 ns, 1.457 to 1.809 ns over 1,767 pins, from its pin driven
       by a ``sg13g2_buf_4``
     - mean 0.729 ns, 0.625 to 0.774 ns
   * - ``pclk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 40 ns
     - none set
     - mean 0.548 ns, 0.532 to 0.570 ns over 105 pins
     - mean 0.242 ns, 0.227 to 0.253 ns

The partition's figures come from its own layout with the driver that its
constraints put on ``clk`` (0.225 ns of slew at the pin, slow). In the top a
``sg13g2_buf_16`` branch drives the pin. The partition's timing views of build
r25, written without that driver and without the
constraints' derates, give 1.150 to 1.485 ns from the pin to its registers at
the slow corner, 0.752 to 0.960 ns typical and 0.524 to 0.665 ns fast
(``min_clock_tree_path`` and ``max_clock_tree_path``, rising, as
``flow/top/clock.tcl`` reads them; read by ``scripts/partition_views.py`` in
``make partition-clock``).

Both clocks must run whenever either reset is asserted.

Resets
------

``rst_n`` and ``presetn`` are asynchronous and active low. Inside, each is
synchronized on both edges in its own domain, so the chip needs no
synchronizer of its own. The minimum length of each reset, what it clears
alone and what an access in the first cycle after it does are given in the
interface specification, section Resets. ``pix_ready`` and ``rec_valid`` go
low as soon as ``rst_n`` falls, before the synchronized reset arrives. With
``test_mode`` = 1 the pins drive the resets directly, and in shift the tester
must hold both inactive.

Port timing
-----------

An input budget is the time after the clock edge that the chip's logic takes
to present the input at the pin. An output budget is the time that the chip
needs from the pin to its capturing register before the next edge. The
minimum is 0 ns on every port, so an input may change right after the edge.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - clock
     - budget in and out
     - driver
     - load
   * - pixel
     - ``pix_valid``, ``pix_data[11:0]``, ``pix_sol`` in, ``pix_ready`` out
     - ``clk``
     - 2.9 ns
     - ``sg13g2_buf_4``
     - 10 fF
   * - record
     - ``rec_ready`` in, ``rec_valid``, ``rec_data[63:0]`` out
     - ``clk``
     - 3.65 ns
     - ``sg13g2_buf_4``
     - 20 fF
   * - APB
     - ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr[15:0]``,
       ``apb_wdata[31:0]`` in, ``apb_rdata[31:0]``, ``apb_ready``,
       ``apb_slverr``, ``irq`` out
     - ``pclk``
     - 9 ns
     - ``sg13g2_buf_4``
     - 10 fF
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in[5:0]`` in, ``scan_out[5:0]`` out
     - both, in shift
     - 16 ns
     - ``sg13g2_buf_4``
     - 10 fF

``scan_en`` and ``test_mode`` are held at 0 in functional use. ``irq`` is a
level from a ``pclk`` flop.

Power
-----

The block has one supply, VDD (1.2 V nominal), and ground VSS. Its TopMetal2
straps run west to east over the whole outline and end at the west and east
edges, where the chip's grid must feed them. Those strap ends are the sources
of the block's drop analysis. Strap widths and positions are in the block's
LEF.

Static IR drop is 3% per rail from the strap ends to the cells, shared out as
1.5% in the partitions and 1.5% in the top. The chip's drop up to the strap
ends is outside this share. Chip metal that meets the straps keeps the kit's
TopMetal2 spacing rule (TM2.bR), which asks for 5 um between lines where one
is wider than 5 um and they run side by side for over 50 um.

Build r25's sign-off measured, at the typical corner (build r24, Release
1.4, in brackets):

.. list-table::
   :header-rows: 1

   * - level
     - power
     - static IR drop, VDD and VSS (share 1.5%)
   * - ``tropea_sam``, the whole block, on the top's workload run
     - 169.7 mW (169.7 mW), each partition counted with its own 35.2 mW
     - 0.406% and 0.410% (0.406% and 0.405%), worst over a partition
   * - ``sam_partition``, each, on its own workload run
     - 35.2 mW (35.2 mW)
     - 0.057% and 0.044% (0.057% and 0.044%)

The partition's figure comes from its own bench, over the window of a line
of pixels sent back to back at the full rate. On the top's workload run,
whose activity is counted over the whole run (2.02 ms), the Release 1.0
layout drew 27.9 mW (build r16). We did not split that run's activity by
phase. The block total and the top's IR drop count each partition with the
figure of its own run (35.2 mW in builds r24 and r25), and these are the figures that we give for integration. Build
r16, with 27.9 mW a partition, gave 140.4 mW for the block and 0.331% and
0.318% of drop.

Scan
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 137 MHz, ``pclk`` at 50 MHz
   * - ``shift``
     - 1
     - 1
     - both at 25 MHz from the tester

The clock gates open with ``scan_en``, so every flop shifts. Sign-off times
``func`` and ``shift``. Capture runs at the shift clock with ``scan_en`` = 0
and is not timed as a mode of its own.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bit
     - chain
     - clock
     - flops
   * - 0
     - near pair, lower partition then upper
     - ``clk``
     - 1,724
   * - 1
     - near pair, lower partition then upper
     - ``clk``
     - 1,722
   * - 2
     - far pair, lower partition then upper
     - ``clk``
     - 1,724
   * - 3
     - far pair, lower partition then upper
     - ``clk``
     - 1,722
   * - 4
     - top core
     - ``clk``
     - 2,230
   * - 5
     - APB side
     - ``pclk``
     - 97

The lengths are those that the scan flush of build r25's final
netlists measured (``make scan-flush``): each pattern left its chain after
exactly that many shift cycles. The longest chain takes 89.2 us at 25 MHz.

Spare cells and the metal revision
----------------------------------

Both levels carry spare cells from Release 1.4, so that a small change of
function can be made in metal and vias alone. A cluster holds two scan flops
(``sg13g2_sdfrbpq_1``), two inverters, two buffers, two each of NAND2, NOR2,
AOI21, OAI21 and MUX2, one XOR2, one XNOR2 and two delay cells, each with a
tie-low cell of its own. Every standard-cell register lies within 250 um of
a whole cluster whose flops are on its own clock. The plan (Spare cells and
metal revisions) gives the rules, and the floorplan note the clusters of the
release build.

* Spare flops are clocked, held in reset and on no scan chain, so they take
  no part in a scan pattern. A change that uses one links it into a chain or
  states the loss of coverage.
* Spare gates and ties are ``dont_touch`` in the databases. Their outputs are
  open, so the netlist lists them as cells with unused outputs.
* ``ID[7:0]`` is the metal revision (interface specification, APB registers)
  and reads 0x01 in Releases 1.4 and 1.5 and 0x02 in revision 0x02 of the
  top. Each later metal revision raises it, so software can tell the
  revisions apart.

A metal-only change runs as ``make metal-eco`` on the released databases,
which ``make signoff`` rebuilds from the release commit. The stage refuses a
start database whose DEF or GDS differs from the checksums that the release
recorded in ``runs/``. Only the nets that the patch touches, and nets whose
pins lie within 20 um of theirs, get new wires, and the rehearsal
configurations keep the base layers, placement, pins,
outline, ports and clock tree against the released database.

Revision 0x02
-------------

Revision 0x02 of the top is Release 1.5's layout with a change in metal and
vias alone: ``IRQ_STATUS[2]`` (``idle``) and its enable ``IRQ_ENABLE[2]``
(interface specification, APB registers), built from ten spare cells of
cluster ``apb_0`` in the south strip, and ``ID[7:0]`` = 0x02. The partition
is Release 1.5's. For the chip team:

* Outline, pins, pin order, ports, placement, clock tree and every layer
  below the metal are Release 1.5's (sign-off frozen check), so the
  floorplan, the pin assignment, the power connection and the clock
  balancing of the chip do not change. Only metal and via masks differ.
* The abstract (LEF) keeps its pins. Its obstructions are written from the
  revised routing.
* Timing: the new logic lies between registers and behind the APB inputs.
  In the Liberty views the setup times of the APB inputs that reach the new
  read path grow by up to 0.56 ns at the slow corner and 0.17 ns at the
  fast one (``apb_addr[4]``, ``apb_addr[3]``, ``apb_write``, the upper
  address bits), and still leave at least 4.5 ns of the 9 ns input budget.
  The APB outputs' arcs move by 0.02 ns at most and those of the ``clk``
  ports not at all (views of trial ``t39b`` against build ``r25``). The
  ports' budgets and the clocks' figures are Release 1.5's.
* Scan: the new register is on the APB chain (``scan_in[5]`` to
  ``scan_out[5]``), which grows from 97 to 98 flops. Patterns for chain 5
  must be generated again. The other chains do not change.
* Power and static IR drop are Release 1.5's to within 0.001 mW.
* Software reads ``ID[7:0]`` to tell 0x01 from 0x02. In revision 0x01,
  ``IRQ_STATUS[2]`` and ``IRQ_ENABLE[2]`` read 0 and ignore writes.

Hand-off views
--------------

``make views`` writes the views of both levels into build/views/ from the
final routed databases, with a generated manifest (``MANIFEST.rst``) that
names the source, stage, commit, corner and mode of each file. They are
built and not kept in the repository. Release 1.6's views are those of build
r27, written by its ``make signoff`` at its own commit, in
build/views/revision_02/ for the revised top and in build/views/ for Release
1.5's layouts, which r27 rebuilt byte for byte. Release 1.5's views are those of build r25. Release 1.4's views are those of build r24,
Release 1.3's those of build r22 and Release 1.2's those of build r19.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - content
   * - GDS
     - ``tropea_sam.gds``, ``sam_partition.gds``
     - full layouts; the top's holds the partition and the SRAMs
   * - LEF
     - ``tropea_sam.lef``, ``sam_partition.lef``
     - abstracts with signal pins, power pins and obstructions by layer
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing models of the final layouts, each corner written in a session
       of its own
   * - netlist
     - ``LEVEL.v``, ``LEVEL_pwr.v``
     - final Verilog netlists, without and with power pins
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - extracted parasitics of each level and corner
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - plain SDC by mode, with the port delays of the routed layout

The SDC views are plain SDC and need no sign-off installation. They are
written by ``write_sdc`` from each level's final database, with the slow and
fast parasitics read before the level's constraints. The clocks are propagated, and
every port delay has a ``-reference_pin`` on the register clock pin whose
arrival is nearest the mean at both corners, because the port budgets count
from the mean clock arrival. The manifest names that pin for each view. A
later change of the clock tree moves the mean, so it needs new SDC views.

We read each SDC view against the level's own SDC with the sign-off
port-budget procedures, on the layout of build r14. Each OpenROAD run read a
level's netlist, Liberty and SPEF views with both corners loaded, then one of
the two constraint files. The worst setup and hold slack, the worst slack of
the paths from the inputs and to the outputs, the total negative slack and the
number of unconstrained endpoints were the same to 0.1 ps in every row.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - setup slack, slow / fast (ns)
     - hold slack, slow / fast (ns)
     - unconstrained endpoints
   * - ``sam_partition``
     - ``func``
     - 0.0894 / 0.6735
     - 0.1692 / 0.0246
     - 0
   * - ``sam_partition``
     - ``shift``
     - 19.4369 / 22.1320
     - 0.1692 / 0.0246
     - 0
   * - ``tropea_sam``
     - ``func``
     - 0.0880 / 2.2365
     - 0.0992 / 0.0069
     - 0
   * - ``tropea_sam``
     - ``shift``
     - 5.3045 / 6.5201
     - 0.0991 / 0.0069
     - 0

Sign-off times each corner in a run of its own, where the procedures pick the
register nearest the mean at that corner alone. On build r12's layout this was
another register for the partition's ``clk`` and the top's ``pclk``, and a run
with one corner loaded differed from the view by up to 0.7 ps (the partition's
worst setup slack at the slow corner, 0.0901 ns against 0.0894 ns). With that
register put into the view, the figures were the same again.

The Liberty views of both levels are written with ``clk`` and ``pclk``
undriven, because the timing-model writer would count the ``sg13g2_buf_4``
driver of the constraints into every clock arc (about 90 ps at the slow
corner).

Each corner's Liberty view is written in an OpenROAD session that loads that
corner alone, for the trial views of the placed partition, the views that the
top is built against and ``make views``. With several corners loaded, the
timing-model writer gives the fast view the slow corner's clock-to-output,
which would hide hold misses at the top. In the partition's views of build
r25 (Release 1.5), the ``rpt_data`` clock-to-output at the
first point of each table (0.001 pF), rise and fall, is 1.911 to 2.049 ns
slow, 1.235 to 1.320 ns typical and 0.864 to 0.922 ns fast, so each view
carries its own corner's delays. Their checks on the inputs against ``clk``
are below, at the first point, rise and fall (``scripts/partition_views.py``
in ``make partition-clock``). The views are written with ``scan_en`` free, so
it has checks too; it is static outside shift. ``test_mode`` has none.

.. list-table::
   :header-rows: 1

   * - inputs
     - check
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``bc_data``, ``bc_valid``, ``bc_first``, ``cfg_op``, ``cfg_sel``,
       ``rst_n``
     - setup
     - -0.368 to -0.157
     - -0.280 to -0.150
     - -0.225 to -0.158
   * -
     - hold
     - 0.263 to 0.446
     - 0.213 to 0.324
     - 0.189 to 0.255
   * - ``scan_in``
     - setup
     - -0.816 to -0.763
     - -0.551 to -0.526
     - -0.419 to -0.400
   * -
     - hold
     - 0.841 to 0.927
     - 0.576 to 0.616
     - 0.429 to 0.458
   * - ``scan_en``
     - setup
     - 2.167 to 2.348
     - 1.220 to 1.355
     - 0.720 to 0.787
   * -
     - hold
     - -0.216 to -0.091
     - -0.034 to 0.044
     - 0.058 to 0.103

.. include:: pins.rst

Derivative of 128 templates
---------------------------

The derivative carries eight MAC columns per partition, 32 templates a
partition and 128 on the chip (plan, Derivative of 128 templates). It has the
same modules, ports, clocks, modes, protocols and constraints as the
six-column block, with its own port budget table, which holds the released
values. ``ID`` reads 0x5341_4D02 and ``CONFIG`` 0x0000_8008 (8 columns, 128
templates); software tells the two products apart by ``CONFIG`` (interface
specification, APB registers). Everything in the sections above holds for it,
except the items below. Its figures come from the release build of
Release 1.7, ``r29`` (runs/releases.rst, Release 1.7), where no other run is
named.

.. list-table::
   :header-rows: 1

   * - item
     - six-column block (Release 1.6, ``r25`` and ``r27``)
     - derivative (Release 1.7, ``r29``)
   * - outline of ``tropea_sam``
     - 3,418.08 x 1,300.32 um
     - 3,668.64 x 1,421.28 um
   * - outline of ``sam_partition``
     - 1,262.88 x 631.26 um
     - 1,383.84 x 691.74 um
   * - pins
     - 187, west and south (Pins of tropea_sam)
     - 187 with the same names, sides and layers; the west field at y = 676.1
       to 745.1 um, at the spine's new height (Pins of tropea_sam, derivative
       of 128 templates)
   * - ``clk`` inside a partition, from its pin (slow / fast)
     - mean 1.682 / 0.729 ns
     - mean 1.871 / 0.813 ns, 1.682 to 2.021 ns over 2,320 pins at the slow
       corner, against the target of 2.0 ns
   * - partition views, clock tree path on ``clk``, slow
     - 1.150 to 1.485 ns
     - 1.349 to 1.717 ns
   * - ``clk`` at the partition pins (slow / fast)
     - 0.015 / 0.049 ns apart
     - 0.017 / 0.064 ns apart, slew 0.104 to 0.413 ns (slow)
   * - ``clk`` at the top registers (slow / fast)
     - mean 2.262 / 0.998 ns, 0.150 / 0.078 ns spread
     - mean 2.493 / 1.093 ns, 0.140 / 0.083 ns spread
   * - power, typical, partition on its own workload / block
     - 35.2 / 169.7 mW
     - 43.1 / 201.4 mW
   * - static IR, partition / top (worst rail)
     - 0.057% / 0.410%
     - 0.049% / 0.468%
   * - TopMetal2 straps, fed at the west and east edges
     - 21 VDD, 22 VSS
     - 23 VDD, 24 VSS
   * - scan chains 0 to 5
     - 1,724, 1,722, 1,724, 1,722, 2,230 and 97 flops
     - 2,268, 2,268, 2,268, 2,268, 2,230 and 98 flops; the longest takes
       90.7 us at 25 MHz
   * - template load
     - 96 x 64 values, 3,072 writes
     - 128 x 64 values, 4,096 writes

The derivative's top is built on revision 0x02's RTL, so its APB side chain
holds the revision register (98 flops). The partition's IR drop is lower than
the six-column block's although it draws 22% more; we did not trace where
its worst point moved. The block's figure counts each partition with the
43.1 mW of its own workload run.

``make views-128`` writes the derivative's views into
build/templates_128/views/ with the same file names, kinds and manifest as
``make views``. The partition's Liberty views are written one corner a
session, as above. Release 1.7's views are those of build ``r29``, written by
its ``make signoff-128``.

.. include:: pins_128.rst
