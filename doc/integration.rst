Tropea-SAM integration notes
============================

Tropea-SAM is delivered as one hard block, ``tropea_sam``, which contains its
four ``sam_partition`` instances. The outline is 3,640.32 x 1,421.28 um (see
the plan, section Floorplan). The pixel and record ports, ``clk`` and
``rst_n`` sit on the west edge at the height of the spine. APB, ``irq``,
``pclk``, ``presetn`` and the scan ports sit on the south edge at its west
end. The block uses Metal1 to TopMetal1 for signals and TopMetal2 for power,
and leaves no layer for chip routing over it. Ports and protocols are given in
the interface specification. Figures here are plan estimates where no run is named.

Clocks
------

The port budgets below count from the mean clock arrival at the block's
registers. The chip's registers that talk to the block must therefore be
clocked at the block's insertion delay, and the chip's tree balances to the
figures below. The measured values are mean arrivals from the flat timing run
of both routed levels (flow ``6dfb343``), and the partition's own sign-off
for the part inside it. ``pclk`` has not been measured yet.

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - shift
     - insertion target (slow)
     - measured (slow)
     - measured (fast)
   * - ``clk``
     - 7.299 ns (137 MHz)
     - 40 ns
     - 3.0 ns at the top, of which 2.0 ns inside a partition
     - 2.81 ns at the top's registers, 2.65 to 2.98 ns at the partitions'
       registers; 1.78 ns inside a partition
     - 1.22 ns at the top's registers, 1.19 to 1.51 ns at the partitions'
   * - ``pclk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 40 ns
     - none set, small tree
     - not measured
     - not measured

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
is wider than 5 um and they run side by side for over 50 um. The block's power
at the workload is not yet measured.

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
     - flops (estimate)
   * - 0, 1
     - near pair, lower partition then upper
     - ``clk``
     - 2,200 each
   * - 2, 3
     - far pair, lower partition then upper
     - ``clk``
     - 2,200 each
   * - 4
     - top core
     - ``clk``
     - 1,650
   * - 5
     - APB side
     - ``pclk``
     - 150

Hand-off views
--------------

``make views`` writes the views of both levels into build/views/ from the
final routed databases. They are built and not kept in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - content
   * - GDS
     - ``tropea_sam.gds``
     - full layout, partitions included
   * - LEF
     - ``tropea_sam.lef``
     - abstract with signal pins, TopMetal2 power pins and obstructions
   * - Liberty
     - ``tropea_sam_slow_1p08V_125C.lib``, ``tropea_sam_typ_1p20V_25C.lib``,
       ``tropea_sam_fast_1p32V_m40C.lib``
     - timing model of the final layout, one per corner
   * - netlist
     - ``tropea_sam.v``, ``sam_partition.v``
     - final Verilog netlists of both levels
   * - SPEF
     - ``tropea_sam_CORNER.spef``, ``sam_partition_CORNER.spef``
     - extracted parasitics of each level and corner
   * - SDC
     - ``tropea_sam_func.sdc``, ``tropea_sam_shift.sdc``
     - constraints by mode

The Liberty models are written from constraints without the port driving
cell, so the chip times its own drivers. The partition's GDS, LEF and Liberty
views are written beside the top's for flat analysis.
