Tropea-SAM plan
===============

Tropea-SAM classifies every pixel of a hyperspectral line-scan camera by its
spectral angle to 96 reference spectra, and groups the classified pixels into
objects for the ejector scheduler of the sorter. We build it in IHP SG13G2 at
137 MHz as the top ``tropea_sam`` with four copies of one hardened partition,
``sam_partition``. The top buffers each pixel, normalizes it, broadcasts it
band by band to the partitions, merges their reports, applies the winner's
class and threshold and labels the objects. Each partition scores 24 templates
on six multiply-accumulate columns fed from two SRAMs.

Ports, registers and arithmetic are given in the interface specification
(Tropea-SAM interface), and the RTL units in Units of the RTL. Sizes, delays
and power in this note are plan estimates until runs/ holds measured figures.

Rates
-----

A column does one multiply-accumulate per cycle and a pixel needs 4 templates
x 64 bands of them. A pixel therefore takes 256 cycles whatever the number of
columns. Lines follow each other with no gap, and the broadcast runs back to
back across line ends.

========================  ===================================  ===================
figure                    derivation                           value
========================  ===================================  ===================
cycles per pixel          4 slots x 64 bands                   256
cycles per line           256 pixels x 256                     65,536
line time                 65,536 x 7.299 ns                    478.3 us
line rate                 137 MHz / 65,536                     2,090.45 lines/s
cycles allowed per line   137 MHz / 2,090 lines/s              65,550
margin per line           65,550 - 65,536                      14 cycles
input load                64 beats in 256 cycles               25%
templates                 4 partitions x 6 columns x 4 slots   96
========================  ===================================  ===================

With 14 cycles of margin a line, the broadcast must not wait in steady state.
The pixel buffer decouples it from the camera, and the result FIFO from the
labeler.

``COLUMNS`` is 6. The requirements accept 6 to 10 columns and ask for the
count whose partition comes nearest to 16,000 cells at synthesis. Six columns
give 16,194 logic cells (16,198 with the buffers and SRAMs) against 21,411 at
the 8 first planned (run record of the first synthesis, build r8). Each column carries 16 templates across the chip,
and the pixel rate does not change. Three columns stand over each SRAM, and
the fourth 12-bit lane of every SRAM word is left unused.

Pipeline
--------

Pixel input and root
~~~~~~~~~~~~~~~~~~~~

The input writes each accepted sample into the pixel buffer and adds its
square into S. The square is split on the sample's 6-bit halves
(x = 64h + l, so x^2 = 4096h^2 + 128hl + l^2): the three 6 x 6 products are
registered in one stage and added into the 30-bit sum in the next, the same
two cycles as a whole 12 x 12 square and its sum. A whole square in one cycle
was the top's longest path, and Release 1.2 closed it only with useful clock
skew. The buffer holds four pixels of 64 words, which lets the input run three
pixels ahead of the broadcast. Framing and hunting follow the interface
specification, section Pixel input.

When a pixel is complete, the root unit compares S with ``DARK_FLOOR`` and
computes j, q and R by digit recurrence, as integer square root followed by
restoring division, with one trial subtraction a cycle.

========================================================  ==================
step                                                      cycles
========================================================  ==================
load and dark test                                        1
normalization, S shifted two bits a cycle                 j + 1, at most 15
integer square root, one bit of q a cycle                 15
restoring division 2^30 / q, one bit of R a cycle         17
total                                                     at most 48
========================================================  ==================

The result is exact to the integer definition in the interface specification,
section Classification, and no rounding error has to be analysed. The root
never holds the input, because the next pixel is complete 64 cycles later at
the earliest and a pixel leaves 192 of its 256 cycles free.

Broadcast
~~~~~~~~~

A pixel's broadcast starts when its root is ready, the previous broadcast has
ended and a slot of the result FIFO can be reserved for its result. It then
runs its 256 cycles without a stall, and the partitions have no stall input.
Each band is read once from the buffer and held on ``bc_data`` for four
cycles. Edges below count from E, the edge at which the buffer takes the read
of band b.

======  ===================================================================
edge    step
======  ===================================================================
E       pixel buffer takes the read of band b
E + 1   sample captured at the buffer pins
E + 2   four partial products of x[b] with 5-bit slices of R << m, where
        j = 4k + m (Release 1.4: the shift by 4k moved to the next stage)
E + 3   sum with the rounding term 2^(17-4k), bits 29-4k:18-4k saturated to
        4095 into the ``bc_data`` register at the spine mouth (x[b] << j
        stays below 2^15, because x[b]^2 <= S)
E + 4   partition port registers take the sample
======  ===================================================================

Buffer read to partition port takes 4 cycles against the limit of 5. The four
partitions take each sample on the same edge from shared nets.

Multiply-accumulate
~~~~~~~~~~~~~~~~~~~

Edges below count as in the interface specification, section Partition
``sam_partition``, from edge 0 at which the port registers take ``bc_first``.
Each column keeps its own copy of the sample, clock-gated to load once a band
at edge 4b + 3, when the first reference of the band is captured. One shared
register would fan out to every multiplier of the partition, which cost 4.5 ns
at placement. The product of the sample taken at edge 4b + s with reference
(s, b) enters accumulator s six edges later.

==============  ==========================================================
edge            step
==============  ==========================================================
0               port registers take band 0 and ``bc_first``
4b + s + 1      SRAM address register takes word {s, b}
4b + s + 2      SRAM A and B take the address
4b + s + 3      references captured at the macro pins
4b + s + 4, 5   three 12 x 4 partial products, then their sum
4b + s + 6      accumulator s adds the product (first at edge 6)
256             next pixel's band 0 at the port
261             last accumulate (slot 3, band 63)
262             slot-3 compare and first tree level
263             partition best, first report beat (``RPT_EDGE``)
264, 265        second and third report beats
==============  ==========================================================

Each accumulator is clock-gated to its one cycle in four. A column keeps a
running best of its slots as they finish, which leaves only slot 3 for the
last accumulate. The six column bests then reduce to the partition best in
two cycles. The first pairs them at edge 262 into three pair winners. The
second compares these and a fourth node tied to score 0, which never wins,
all against all in one level of six comparators and selects the winner
one-hot, which is shorter than two compare-and-select levels in series.
The 36-bit best leaves the partition most significant beat first.

Merge, class and results
~~~~~~~~~~~~~~~~~~~~~~~~

The top registers ``rpt_data`` of all four partitions at the spine's mouth
(``RPT_INPUT_DELAY`` = 1), so the far pair's beats have a cycle for the
spine, and compares the registered beats.

=====  ==============================================================
edge   step (top, same numbering)
=====  ==============================================================
264    beat 1 registered at the mouth
265    set of partitions still tied after beat 1
266    tied set after beat 2
267    merged best, score and 8-bit template number
268    class table takes the template number
269    class and threshold captured
270    hit, vote and snapshot registered, result written to the FIFO
=====  ==============================================================

The merged best follows the last accumulate by 6 cycles, the limit. The
register in front of the compare uses the cycle that the first plan kept in
reserve, because the top's global routes missed setup by 0.85 to 2.4 ns from
the far pair's reports into the compare (run record of the top's routing).
The third compare uses the score bits of beat 3 only, and remaining ties go
to the lowest partition.

A result reaches the FIFO some 15 to 20 cycles after the next pixel had to
reserve its slot, so a broadcast starts with two slots reserved, its own and
its predecessor's. The FIFO has 4 slots. The two beyond those reserved let the
labeler fall about two pixel times (some 500 cycles) behind before a broadcast
waits, which covers the close work of a line end.

Labeler and records
~~~~~~~~~~~~~~~~~~~

The labeler takes results in order, one at a time. For a pixel it reads the
label above-right from the previous-line SRAM into a three-entry window
(above-left, above, above-right), applies the rules of the interface
specification, section Objects and records, writes the pixel's label, and
read-modify-writes one vote counter and the descriptor. A merge adds four vote
words and joins two descriptors. The join keeps the earlier first line, which
is the one with the greater age (line minus first line, modulo 2^16). It is
found with three compares side by side: each first line against the current
line (a first line above it began before the wrap), and the two first lines
against each other. A new ID clears its vote words and
descriptor. This takes tens of cycles against the 256 of a pixel. The alias
table, the free list and the open and touched sets are flip-flops. A register
holds how many labels the previous line wrote, and labels at or beyond that
count read as background.

At a line end the labeler closes the open objects that got no pixel, in
ascending ID. For each it reads four vote words (argmax of 16 counters, lowest
on ties) and the descriptor and sends the record. We plan about 6 cycles a
closed object. Closing 64 objects then takes about 400 cycles, within the
FIFO's reserve while records are taken as they come. The labeler takes no
pixel of the next line until every record of the line end has been taken. A
record is therefore never older than the line after its last line, and the
last line modulo 16 with an 8-bit saturating height identifies the object for
the receiver. IDs merged away two line ends earlier are freed after the close.

When the core sees ``enable`` fall, or the flag of an APB reset, the input
stops and drops its partial pixel. The complete pixels are broadcast and
labelled, the line ends, and a flush item follows the line end in the result
stream. The labeler then closes all open objects in ascending ID, frees all
IDs and clears the previous-line count. ``STATUS.idle`` rises when the last
record has been taken.

Configuration
~~~~~~~~~~~~~

While ``enable`` is 0 and the core is idle, the configuration engine uses the
broadcast bus (``cfg_op``, ``cfg_sel``, read data on ``rpt_data``). Each APB
access crosses to ``clk`` by the request/acknowledge handshake. Back-to-back
``TEMPLATE_DATA`` writes get 6 to 8 wait states, because a new request waits
for the acknowledge of the last to fall, and take 9.08 ``pclk`` cycles a write.
The 3,072 writes of a full template set (96 x 64 references, two a write) take
0.558 ms.

Clocks, modes and resets
------------------------

=========  ==============================  =======  =========================
clock      functional                      shift    enters
=========  ==============================  =======  =========================
``clk``    7.299 ns (137 MHz)              40 ns    west edge, spine height
``pclk``   20 ns (50 MHz), asynchronous    40 ns    south edge, west end
=========  ==============================  =======  =========================

=======  ===========  =============  ==========================================
mode     ``scan_en``  ``test_mode``  use
=======  ===========  =============  ==========================================
func     0            0              operation, both clocks at speed
shift    1            1              the tester shifts six chains at 25 MHz
=======  ===========  =============  ==========================================

Chains never mix the two clocks, so no lockup latch is needed between domains.
The resets and the crossing between ``clk`` and ``pclk`` use these elements,
all behind the wrappers in rtl/ except the partition's reset flop.

===========================  ======================  =======  ==========================================
element                      wrapper                 clock    function
===========================  ======================  =======  ==========================================
core reset                   ``sam_reset_sync``      clk      ``rst_n`` asserted and released on ``clk``
                                                              edges
APB reset                    ``sam_reset_sync``      pclk     ``presetn``, the same on ``pclk`` edges
core-in-reset flag           ``sam_reset_flag``      pclk     set when ``rst_n`` falls, cleared two
                                                              ``pclk`` edges after it rises
APB-in-reset flag            ``sam_reset_flag``      clk      set when ``presetn`` falls, seen as
                                                              ``enable`` = 0
enable                       ``sam_sync``            clk      ``CTRL.enable`` into the core
idle, overflow, framing      ``sam_sync``            pclk     levels from core flops into ``STATUS`` and
                                                              ``IRQ_STATUS``
request, acknowledge         ``sam_sync``            both     register crossing
partition reset              plain flop              clk      one more cycle at each partition port
===========================  ======================  =======  ==========================================

Both resets are synchronized on both edges. The flops that drive SRAM inputs
then change only just after a clock edge, as in normal operation, and a reset
cannot move them inside a macro's setup or hold window while a template or
class-table write is under way. The partition registers the synchronized reset
once more with a plain flop. The four partitions then enter and leave reset on
one edge, one cycle after the top, and the inside of the partition has a full
cycle for recovery and removal. In ``test_mode`` the synchronizers and the
partition's port flop are bypassed. The tester then controls reset directly,
and a reset flop in a chain cannot clear the chain while it shifts.

Both clocks must run during a reset, because assertion needs clock edges. The
minimum lengths and what each reset alone does are in the interface
specification, section Resets.

Core-side registers (``DARK_FLOOR``, the template window, the snapshot, the
counters and the class-table window) sit in the ``clk`` domain behind the
request/acknowledge crossing, next to the events that they count. The irq
status bits are levels (counter non-zero) synchronized into ``pclk``. A level
cannot be lost or counted twice, and clearing a counter is an ordinary
core-side write. Paths into synchronizers are bounded by one ``clk`` period
(7.299 ns) rather than cut.

Clock gates are ``sg13g2_slgcp_1`` behind ``sam_clock_gate``, with the test
enable on ``scan_en`` so that every gated flop shifts. They serve the 24
accumulators of each partition and registers that load rarely.

Memories
--------

There are 13 SRAMs. Sizes are from the kit's LEF.

====================  ===================================  =====  ===============  ========================================================
memory                macro                                count  size (um)        content
====================  ===================================  =====  ===============  ========================================================
templates A, B        ``RM_IHPSG13_1P_256x48_c2_bm_bist``  8      596.48 x 118.78  word {slot, band}, 3 of its 4 lanes of 12 bits used
pixel buffer          ``RM_IHPSG13_2P_256x16_c2_bm_bist``  1      419.95 x 136.97  4 pixels x 64 samples
previous-line labels  ``RM_IHPSG13_2P_256x16_c2_bm_bist``  1      419.95 x 136.97  one label per pixel position
class table           ``RM_IHPSG13_1P_256x16_c2_bm_bist``  1      236.8 x 118.78   class 4 bits, threshold 12 bits
votes                 ``RM_IHPSG13_1P_256x64_c2_bm_bist``  1      784.48 x 118.78  64 objects x 4 words x 4 counters
descriptors           ``RM_IHPSG13_1P_64x64_c2_bm_bist``   1      784.48 x 64.36   pixels 16, x_min 8, x_max 8, first and last line 16 each
====================  ===================================  =====  ===============  ========================================================

The template SRAMs sit two to a partition, and the other five in the top.
Macro area is 141,700 um2 per partition and 286,840 um2 in the top.

The kit's slow Liberty gives 5.0 to 5.6 ns from clock to read data across its
load table, which leaves about 1.1 ns of the period after uncertainty and
derate. Read data is therefore captured by a flop at the macro pins with no
logic in front, and the data output load stays under the macro's 64 fF limit.
BIST inputs are tied inactive and ``A_DLY``/``B_DLY`` to 1 in the wrappers.
The kit's fast SRAM view is characterized at 1.32 V and -55 °C. We use it at
the fast corner (1.32 V, -40 °C) as the nearest view.

Floorplan
---------

Partition
~~~~~~~~~

The estimate starts from the synthesized partition of build r8, 16,198 cells
with 2 buffers and the 2 SRAMs among them.

==================================  ===============================================  ============
item                                estimate                                         area (um2)
==================================  ===============================================  ============
synthesized cells                   16,194, buffers removed                          229,208
scan replacement                    1,755 flops and clock gates, +14.52 um2 each     25,474
clock tree and repair               15%                                              38,202
cells                                                                                292,884
SRAMs                               2 x 596.48 x 118.78                              141,700
core at 56%                         (cells + SRAMs) / 0.56                           776,040
core                                1,255.20 x 616.14 um, height in whole rows       773,380
outline, 2:1                        1,262.88 x 631.26 um                             797,200
==================================  ===============================================  ============

The core is inset by two rows (7.56 um) at the north and south and eight
sites (3.84 um) at the sides, and the outline is the 2:1 rectangle whose core
holds the estimate at 56%, near the 1,246 x 623 um of a bare 2:1 core. The
floorplan computes the outline in this way from the synthesized netlist, with
every flop counted as a scan flop. The partition's sign-off limits lock the
die area at 860,000 um2 or less, 7.9% above the 797,200 um2 of build r8, and
placement of that build measured 19,939 cells at 55.3% utilization. The layout
follows the data flow.

* Both SRAMs lie in one row along the south edge, flipped (MX) so that their
  pins face north into the logic. The row is 1,193 um of 1,255 um of core,
  and the macros sit at the west and east core edges with about 62 um
  between them. The keep-out is 5 um at their sides and 10 um above the
  pins, where the capture flops are wired.
* Columns 0 to 2 stand over SRAM A (west) and 3 to 5 over SRAM B (east), each
  with its read-capture flops at the macro pins.
* Above the row and its keep-out the cells see about 48% density (292,884
  um2 in 1,255 x 487 um).
* All 37 signal ports sit on the north edge in a field from 20 to 200 um at
  the west end. The compare tree funnels to this field, and the sample net
  runs from it along the columns.
* Signals use Metal1 to Metal5. The SRAMs block Metal1 to Metal4, and only
  Metal5 crosses them.

Top
~~~

The four partitions form a 2x2 array to the east of the top region. The lower
pair is placed R0 and the upper pair MX. All port fields then face the
horizontal spine between the rows, and the SRAM rows lie along the outer
edges. The core is inset by the same margins as the partition's.

==========================  =====================================================  ==============
item                        derivation                                             value
==========================  =====================================================  ==============
top cells                   about 1,800 scan flops and 11,200 other, +15%          284,500 um2
top SRAMs                   five macros above                                      286,840 um2
array height                2 x 631.26 + 20                                        1,282.5 um
top region at 56%           571,340 um2 / 0.56 / 1,282.5 um                        796 um wide
top region width            at least the widest macro, 784.48 um, with 20 um       825 um
                            on each side
top region density          571,340 um2 in 825 x 1,282.5 um                        54%
channels                    spine from the track budget below, the other two       20 um
                            the same
outline                     3.84 + 825 + 20 + 1,262.88 + 20 + 1,262.88 + 3.84 by   3,398 x
                            7.56 + 1,282.5 + 7.56                                  1,298 um
density                     2.31 mm2 of cells and SRAMs in 4.41 mm2                52%
==========================  =====================================================  ==============

The widest macro sets the top region in the estimate, and the area that it
leaves sits at the mouth, where the broadcast and the merge fan out. The
floorplan sizes the region from the synthesized top instead. In build r8 its
245,953 um2 of cells and 2,329 flops need 847.68 um at 56%, which gives a die
of 3,421.44 x 1,300.32 um. Channels hold no cells and no rows. The far pair's
port fields are a partition width and a channel (1,282.56 um) farther from the
mouth than the near pair's. The origins below are those of the floorplan
stage of build r8.

==========================  ============================  ===========  ===============
block                       place                         orientation  origin (um)
==========================  ============================  ===========  ===============
top region                  west, full height                          (3.84, 7.56)
``u_part0``                 lower row, near               R0           (871.20, 7.56)
``u_part1``                 upper row, near               MX           (871.20, 658.82)
``u_part2``                 lower row, far                R0           (2153.76, 7.56)
``u_part3``                 upper row, far                MX           (2153.76, 658.82)
==========================  ============================  ===========  ===============

The region is arranged from its data flow so that no SRAM stands across its
logic (Release 1.2; the earlier arrangement put the descriptors across the
north strip, and about half of the labeler's nets ran round them). Each SRAM
lies on an edge of the region with its pins facing the logic.

.. list-table::
   :header-rows: 1

   * - place
     - logic
     - SRAMs
   * - north edge
     - the labeler's vote side below it
     - votes (R0, pins south)
   * - south edge
     - the labeler's descriptor side above it; the APB slave, its registers
       and the request side of the crossing at the west end, beside their
       ports
     - descriptors (MX, pins north), flush with the region's east end
   * - west edge, above the west ports
     - the labeler's window and label logic
     - previous-line labels standing (R90, pins east)
   * - east end
     - pixel input, root, broadcast launch, merge, class and result FIFO
       between the mouth (spine, 639 to 659) and the west ports, the merge
       and broadcast in the strip below the mouth
     - pixel buffer standing above the mouth, class table standing just above
       the descriptors (both R270, pins west)

``pix_*``, ``rec_*``, ``clk`` and ``rst_n`` enter on the west edge within
60 um of the spine's height, below the labels. ``apb_*``, ``irq``, ``pclk``,
``presetn`` and the scan ports enter on the south edge west of the
descriptors, on Metal2 and Metal4. Top signals use Metal1 to TopMetal1. The
floorplan note gives the places and the nets between the units.

Spine
~~~~~

All partition nets pass the mouth.

.. list-table::
   :header-rows: 1

   * - nets at the mouth
     - count
   * - shared: ``bc_data`` 12, ``bc_valid``, ``bc_first``, ``cfg_op`` 2,
       ``rst_n``, ``scan_en``, ``test_mode``
     - 19
   * - per partition: ``clk``, ``cfg_sel``, ``rpt_data`` 12, times 4
     - 56
   * - scan: 2 in and 2 out for each pair
     - 8
   * - total
     - 83
   * - tracks with double spacing on the four clock nets
     - 87
   * - tracks in 20 um at 0.42 um pitch, 47 each on Metal1, Metal3 and Metal5
     - 141
   * - use
     - 62%

Metal3 and Metal5 alone (94 tracks) would be 93% full, so Metal1 must be
usable in the channels, which hold no rows. Past the near pair the spine
carries 51 nets. If global routing of the spine overflows, the report drops
to four 9-bit beats (71 nets, no latency reserve), ``bc_valid`` is derived
from ``bc_first``, or each partition gets one chain. Each of these changes the
interface and is reviewed first.

Power
-----

=========  ==========  ===========  ===============================================
level      layer       direction    use
=========  ==========  ===========  ===============================================
partition  Metal1      horizontal   cell rails
partition  Metal5      horizontal   2 um straps at 10 um pitch across the SRAMs'
                                    Metal4 supply pins
partition  TopMetal1   vertical     4 um straps, a VDD and VSS pair every 60 um,
                                    the partition's supply pins
top        Metal1,     as above     the same grid over the top region's cells and
           Metal5,                  SRAMs
           TopMetal1
top        TopMetal2   horizontal   5 um straps over the whole outline, one VDD and
                                    VSS pair every 60 um, fed at the west and east
                                    edges
=========  ==========  ===========  ===============================================

The partitions' TopMetal1 pins join the TopMetal2 straps through a macro grid
that only places vias where they cross. The SRAMs' ``VDD!`` and ``VDDARRAY!``
both join VDD. The chip's grid feeds the TopMetal2 straps at their ends on the
west and east edges, and those ends are the sources of the drop analysis.

Static IR drop is 3% per rail, split 1.5% in the partition and 1.5% in the
top, because the drops of the two levels add. Wherever a TopMetal2 line wider
than 5 um runs beside another for over 50 um, the two keep 5 um of space
(TM2.bR), straps and rings included. Our straps are 5 um wide, so the rule
does not bind them, and they keep 10 um of space.

The first plan had 10 um straps at a pitch of 100 um, sized for 20 mW per
partition and 30 mW in the top. The grid as built has 5 um straps, 21 VDD
and 22 VSS, at a pitch of 60 um (floorplan note, Power grid), and build r25
measured 0.406% of static drop at the top and 0.057% in the partition against
1.5% each. Inside the partition the drop is set by the via stacks and rails,
far below its share.

Clock tree
----------

``clk`` enters at the west edge. The top's tree has a trunk to the mouth, four
partition branches, and a region trunk that branches, before it meets an SRAM,
to four parts of the region, each with its registers and SRAM clock pins below
a tap of its own and balanced against the others (Release 1.2). The
branches to the near pair are delayed to match the far pair's extra 1,283 um
of spine wire and each partition's insertion delay from its timing view. The
four clock nets run in the spine with double spacing and no cells. In the
partition the tree starts with a trunk from the port field to the centre, so
that the mean arrival is the same for all registers. ``pclk`` has a small tree
of its own from the south edge. No register is clocked late on purpose
(Release 1.3), so the top's registers on ``clk`` must arrive within 0.25 ns
of each other at both corners.

Targets at the slow corner are 2.0 ns of insertion delay in the partition and
3.0 ns in the top. The partition's constraint set therefore assumes 1.0 ns of
clock latency at its ``clk`` port, the same for all four placements. The final
timing reports give the measured values, which the integration notes carry.

Port budgets
------------

Each partition input is registered at the port, and each output is driven from
a register. The inside of a port path is one flop and a buffer, and the
outside gets the rest of the cycle. Budgets count from the mean clock arrival
at the registers on both levels, and the port registers stay near that mean,
so insertion delay does not consume them. Sign-off checks the skew at the port
registers.

The partition has one set of budgets for all four placements. The first plan
had the top compare the report beats on arrival at the far pair's distance,
so the first budget gives the report path the most. The top now registers
the beats at the spine's mouth (Merge, class and results), and the budget was
kept. After the
first flat run with extracted parasitics of both levels, the budgets are set
once more from the measured arrivals in all four instances, both levels
re-close, and flat timing must then hold with no further change. The budget
table lists every port of all four instances before and after that step. The
top's budgets are fixed by the requirements and listed in the integration
notes. Each timing exception carries its reason in the constraint file.

Scan
----

Every functional flop is on a scan chain, with two chains in each partition.
Spare flops are not, until a metal revision uses one (Spare cells and metal
revisions). The upper and
lower partition of a pair are chained across the spine, where the hop is short
and needs no cell in the channel. Each partition meets hold on its scan input
by itself, against the shift-mode skew between the two branches.

=========  ====================================================================  =====  ============
top chain  contents                                                              clock  flops (est.)
=========  ====================================================================  =====  ============
0, 1       near pair: chain 0 or 1 of ``u_part0``, then the same of ``u_part1``  clk    1,723 each
2, 3       far pair: chain 0 or 1 of ``u_part2``, then the same of ``u_part3``   clk    1,723 each
4          top core                                                              clk    1,650
5          APB side                                                              pclk   150
=========  ====================================================================  =====  ============

A load of a pair's chain takes 1,723 x 40 ns = 69 us in shift. The top core's
chain is longer than its estimate (2,169 flops in the run record of the scan
shift simulation), and its load of 87 us is the longest.

Spare cells and metal revisions
-------------------------------

From Release 1.4 both levels carry spare cells, so that a small change of
function can be made in metal and vias alone, in all four partition instances
and in the top. Spares come in clusters of one mix, large enough to build a
small change from one cluster.

=========================  =====  ==================================================
cell                       count  use
=========================  =====  ==================================================
``sg13g2_sdfrbpq_1``       2      a register, the design's own scan flop
``sg13g2_inv_2``           2      inversion, a polarity fix
``sg13g2_buf_2``           1      a buffer
``sg13g2_buf_4``           1      a buffer for a longer wire
``sg13g2_nand2_1``         2      logic
``sg13g2_nor2_1``          2      logic
``sg13g2_a21oi_1``         2      AND-OR with inversion
``sg13g2_o21ai_1``         2      OR-AND with inversion
``sg13g2_mux2_1``          2      a select, an enable
``sg13g2_xor2_1``          1      a compare, a parity
``sg13g2_xnor2_1``         1      a compare
``sg13g2_dlygate4sd3_1``   2      a hold fix
=========================  =====  ==================================================

A cluster is 20 spare cells and 20 ``sg13g2_tielo`` cells.

* Every spare has a tie-low cell of its own that holds all of its inputs, so
  no tie cell drives more than four pins, and a change that uses a spare
  takes only that spare's tie off. Outputs are left open.
* A spare flop's clock pin is on the clock of the unit it stands in (``clk``,
  or ``pclk`` in the APB cluster), so the tree builder puts it on a leaf of the
  tree and a change that uses it adds no clock cell. Its D, scan input, scan
  enable and reset are tied low, so it is held in reset and reads 0 from power
  up, also in the four-state reset simulation. A flop held in reset cannot
  shift, so spare flops are on no chain. A change that uses one ties its reset
  to the unit's reset net and, to keep full scan, links it into the nearest
  chain (scan input from a chain flop, its output to the next, scan enable on
  ``scan_en``); its record states the chain's new length.
* Spares are placed after global placement and scan stitching, ahead of every
  repair. The gates and their ties are ``dont_touch``, so no repair stage
  resizes or removes one and the tie repair leaves their ties alone. The tie
  nets stay free, because antenna repair may need a diode on one. The clusters
  are fixed once the placement stage has legalized them, so the tree and the
  later repairs place their cells round them and a cluster stays in one
  piece. The flops stay free, because the tree builder stops on a
  ``dont_touch`` sink, and no repair stage touches them, since their outputs
  are open.
* Clusters are placed by query from the registers' hierarchy names: in the
  partition over each MAC column, the compare tree and the port registers, at
  the top over the pixel input and reciprocal square root, the broadcast, the
  merge and class table, the record output, the labeler, the APB registers
  and the core port. Registers are grouped by unit and clock, and a cluster
  serves only the registers of its own clock, whose flops it can take without
  a new clock connection. Each group gets a cluster at the register of its
  own that reaches most of the group. Further clusters go into the group with
  the most registers out of reach until every register has a cluster site of
  its clock within 200 um, which leaves 50 um of the 250 um target for the
  cluster's size and legalization. A site is at least 50 um from every port
  and macro signal pin (40 um from a macro pin where a register between two
  SRAMs leaves nothing else in reach) and outside a 50 um band along each die
  edge that holds ports, where the port paths run. It reaches at least 90% of
  the most registers that any such site reaches, and of those it is the least
  crowded. Its 60 um square may hold no more cells in its row area, after
  global placement, than three quarters of the level's 20 um bins do (nine
  tenths, or any, where nothing else is in reach), so that clusters keep out
  of the densest logic and legalize in one piece. Where no register of the
  group offers a site, rows on a 10 um grid are tried. Rows stop at the SRAMs' halos and the top's channels have none, so no
  spare lies over an SRAM, inside its keep-out or in a channel.

The targets on each final layout are at least 1% of the level's synthesized
cells as spares, and every standard-cell register within 250 um (Manhattan)
of every cell of one cluster on its clock. ``scripts/spare_cells.py``
measures count, mix, ties, placement (no spare within 20 um of a port or
15 um of a macro pin), compactness (every cell within 60 um of its cluster's
middle and 40 um of its tie) and reach, and ``make signoff`` fails where one
is missed.

``ID[7:0]`` is the metal revision (interface specification, APB registers).
Each bit is driven by a pair of the kit's tie cells, a tie-high and a
tie-low, kept through synthesis by the wrapper ``sam_revision`` and wired to
one by a parameter. The pair stands beside the read logic that the bit feeds
and is ``dont_touch``. A metal revision moves a bit's wire to the other cell
of its pair and raises the field by one.

A metal-only change is a patch file in ``eco/`` (spares to connect, pins to
move) that ``flow/metal_eco.tcl`` applies to the released database of a level.
The stage first compares the released DEF and GDS with the checksums that the
release recorded in ``runs/`` and stops if they differ. It removes the wires
of the touched nets only, routes them again and streams the GDS. The detailed
router also takes up untouched nets wherever it reads their released wires as
breaking a rule (the clock branches' double spacing at the top's spine mouth,
and their neighbours), and on the top's first rehearsal one branch came back
open at its partition pin. Each untouched net therefore keeps a copy of its
released wire while the router runs and gets it back afterwards, so that only
the touched nets differ from the release. A change that
needs a diode or a moved cell is not metal-only, so an antenna violation stops
the stage. Each level has a sign-off configuration for it
(``signoff/NAME_rehearsal.toml``) whose ``[frozen]`` table keeps the base
layers, placement, pins, pin order, outline, ports and clock tree of the
released database. ``make metal-eco`` builds both levels' patches and judges them.

Revision 0x02
~~~~~~~~~~~~~

Revision 0x02 is the first change of function made with the spares. It adds
``IRQ_STATUS[2]`` (``idle``, the value of ``STATUS.idle``) and its enable
``IRQ_ENABLE[2]`` (interface specification, APB registers), so that software
that clears ``CTRL.enable`` is interrupted when the flush has ended. Every
register involved is on ``pclk`` in the APB unit, at the south edge, and the
whole change is built from cluster ``apb_0`` (x 57 to 97 um, y 204 to 231 um
in the Release 1.5 layout), which stands beside the APB registers. The RTL of
the revision was the released RTL with a patch in eco/ applied to a copy, and
the layout a script in eco/ applied by the metal-only stage to the Release 1.5
top. The partition did not change. This section describes Release 1.6, which
rebuilds from its own commit. From the lower-power spin on, revision 0x02's
function is part of the RTL and the testbench, and the patches, the script and
the revision's make steps have left the head (section Lower-power spin).

The patch taps these nets of the released netlist, named as in its
``final.v``:

==================================  ==========================================================
net                                 meaning
==================================  ==========================================================
``net7180``                         ``apb_wdata[2]`` after its input buffer
``_05806_``                         write strobe of ``IRQ_ENABLE``, low in the cycle that
                                    writes it (it also enables bits 1:0)
``u_apb.idle_seen``                 the core's idle flag after its synchronizer
``u_apb.core_reset_seen``           the core-in-reset flag after its synchronizer
``_00001_``                         released D of ``irq`` (bits 1:0 of the interrupt)
``_09914_``                         local read strobe: a read of an APB-side word (0 to 5)
                                    while the access is pending, which ends when
                                    ``apb_ready`` rises
``net11878``, ``net7148``           ``apb_addr[4]`` after the fan-out buffer with 4 loads, and
                                    ``apb_addr[2]`` after its input buffer (3 loads), since
                                    their other buffers already drive the fan-out limit of 8
``_09924_``                         released D of ``apb_rdata[2]``, inverted
``apb_rst_n``                       the APB reset after its synchronizer and ``test_mode``
                                    bypass (``_17461_``), the root of the APB registers'
                                    reset tree
``net11469``                        ``scan_en`` after a fan-out buffer (4 loads)
``u_apb.u_core_reset_sync.stage1``  scan predecessor of the new register
==================================  ==========================================================

Ten of the cluster's 20 spares are used:

===========================  =================  ================================================
spare                        function           inputs
===========================  =================  ================================================
``sdfrbpq_1_0``              ``IRQ_ENABLE[2]``  D from ``mux2_1_0``, reset ``apb_rst_n``, scan
                                                input from the chain, scan enable ``net11469``
``mux2_1_0``                 its next value     ``apb_wdata[2]`` when the strobe is low, else
                                                the register
``inv_2_0``, ``nor2_1_0``    ``idle``           ``idle_seen`` and not ``core_reset_seen``
``a21oi_1_0``, ``nor2_1_1``  ``irq`` D          released D or (enable and ``idle``); the NOR
                                                has one input left on its tie and inverts
``mux2_1_1``, ``inv_2_1``    bit 2 of words     ``idle`` when ``apb_addr[2]`` is 0 (word 4),
                             4 and 5            the enable when it is 1 (word 5), inverted
``nand2_1_0``                read select        local read strobe and ``apb_addr[4]``
``o21ai_1_0``                ``apb_rdata[2]``   released D, or the select and the bit
                             D
===========================  =================  ================================================

* The new register resets to 0 from the APB reset net, so an APB reset clears
  it and a core reset keeps it, as bits 1:0. Its clock pin stays on the
  ``pclk`` leaf that the tree gave it (``clknet_4_6_0_pclk``), so no clock
  cell or sink changes.
* It joins the APB chain (top chain 5) between the core-in-reset
  synchronizer's first stage and ``req_wdata[2]``, both within 15 um and the
  second on the same clock leaf, and the chain grows from 97 to 98 flops.
* ``ID[7:0]`` goes from 0x01 to 0x02. Bit 0's load (``_15091_/A1``) moves
  from its tie-high to its tie-low cell, and bit 1's (``_15080_/A``) from its
  tie-low to its tie-high cell.
* ``irq`` stays registered, so a write of ``IRQ_ENABLE[2]`` in the cycle that
  ``idle`` changes takes effect on that edge and ``irq`` follows on the next,
  as for bits 1:0.
* The released inverter that drove ``apb_rdata[2]``'s D (``_15074_``) keeps
  its input and is left with an open output. The tie cells of the used spares
  are left in place with open outputs, except ``nor2_1_1``'s, which still
  holds its second input. No cell is added, moved, resized or removed.
* Cluster ``apb_0`` has no mux, inverter or NOR left, so the next change in the
  APB unit takes its cells from ``apb_1`` or ``apb_2``. The spare-cell
  measurement of a revision judges the spares left and lists the used ones
  and any register left without a whole cluster in reach.

The paths through the change are all on ``pclk`` or from its ports, with at
least 5.0 ns of setup slack and 0.205 ns of hold slack at the fast corner on
the global routes (trial ``t39b``), and at least 4.55 ns and 0.191 ns once
routed and extracted. The shortest hold paths are the register's own D and
the scan hop into ``req_wdata[2]``, so no delay spare is used. The
revision's sign-off configuration included the locked limits and the top's
own settings, named the revision's RTL, bench and synthesis, and froze the
base layers, placement, pins, pin order, outline, ports and clock tree of the
Release 1.5 top.

The released database must rebuild exactly from its commit, so the flow is
repeatable at a fixed thread count. The final legalization and mirroring of
the placement and clock tree stages run in a session of their own, because in
the session that had built and repaired the top's tree the mirroring pass
left other cells mirrored from run to run. The mirroring pass also follows
the memory allocator's heap, which the length of the database's path changed:
read from a build folder of 39 to 54 characters, the top's tree stage
mirrored one hold buffer of Release 1.5 the other way. That session therefore
reads its database by its bare name from the level's folder, and the result
no longer depends on where the build folder lies, how long its name is or
whether make or a script starts the stage. It still depends on the allocator
(with glibc's small-block cache turned off another buffer was mirrored), so
builds run with the allocator's default settings (no ``GLIBC_TUNABLES``), at
8 threads. The GDS is written without time stamps.

Derivative of 128 templates
---------------------------

The derivative fills the four lanes of every template SRAM word: eight columns
a partition, 32 templates a partition and 128 on the chip, at the same clocks,
pixel rate and targets as the six-column block. It is the same design at the
planned value of ``COLUMNS``, built from the RTL of the head with
``COLUMNS`` = 8 in the build's copy of the package. The hardened
block is instantiated with no parameter override. The modules, ports, clocks,
modes and port prefixes keep their names, so the testbench and the constraint
set apply as they are. Sign-off names the levels ``sam_partition_128`` and
``tropea_sam_128``. ``make signoff-128`` builds both levels into
``build/templates_128/``, and ``make signoff`` builds the six-column block.

``ID`` reads 0x5341_4D02 in both products. Software tells them apart by
``CONFIG``, which reads 6 columns and 96 templates in the six-column block and
8 columns and 128 templates in the derivative (interface specification,
APB registers).

Function
~~~~~~~~

* Columns 0 to 3 read the four lanes of SRAM A and columns 4 to 7 those of
  SRAM B, so every lane is used. Template numbers keep their 8 bits,
  ``{partition, column, slot}``, and the 128 templates are 0x00-0x1F,
  0x40-0x5F, 0x80-0x9F and 0xC0-0xDF (interface specification, Classification).
* The best tree pairs the eight column bests into four pair winners at edge
  262, and the second level compares these four all against all in six
  comparators, with no node tied to score 0. The report leaves at edge 263 as
  in the six-column block, the top registers its beats at the spine's mouth,
  and the merged best follows the last accumulate by 6 cycles, the limit.
* The broadcast, its schedule and its latency of 4 of 5 cycles do not change.
  The class table uses 128 of its 256 entries.

Cells
~~~~~

The first synthesis at eight columns (trial t40, delay-mapped as the released
block, buffers from ABC counted) gives:

=================  ========  =========  ===================  =================
level              estimate  trial t40  revision 0x02 (r27)  Release 1.5 (r25)
=================  ========  =========  ===================  =================
``sam_partition``  21,400    20,540     16,198               16,198
top of its own     15,500    14,684     14,828               15,361
chip               101,000   96,844     79,620               80,153
=================  ========  =========  ===================  =================

Each count is the ``cells_total`` of the level's synthesis report, SRAMs and,
at the top, the four partition instances included, and the chip is four
partitions and the top. The partition grows by 4,342 cells for its two more
columns and their slots in the tree. The top's own logic does not change with
``COLUMNS`` beyond the ``CONFIG`` value and the range checks on the column
field, and its count lies 144 cells under that of revision 0x02's synthesis
at six columns. We did not trace those cells. The mapping moves by several
hundred cells between nearly equal netlists (revision 0x02 adds one register
to Release 1.5 and maps 533 cells fewer). Nothing was padded or cut.

Partition outline
~~~~~~~~~~~~~~~~~

The outline follows the six-column block's sizing rule from the synthesized
netlist of trial t40 (floorplan stage):

==================================  =============================================  ============
item                                derivation                                     area (um2)
==================================  =============================================  ============
synthesized cells                   buffers removed                                295,056
scan replacement                    2,310 flops and clock gates, +14.515 um2 each  33,530
clock tree and repair               15%                                            49,288
cells                                                                              377,874
SRAMs                               2 x 596.48 x 118.78                            141,700
core at 56%                         (cells + SRAMs) / 0.56                         927,811
core                                1,376.16 x 676.62 um, height in whole rows     931,136
outline, 2:1                        1,383.84 x 691.74 um                           957,255
==================================  =============================================  ============

The outline is 8.0% under the goal of 1,040,000 um2 in the derivative's
sign-off limits. The SRAM row is 1,193 um of 1,376 um of core, so the gap
between the macros grows from 62 to 183 um. Columns 0 to 3 stand over SRAM A
and 4 to 7 over SRAM B. Above the row and its keep-out the cells see about
50% density (377,874 um2 in 1,376 x 548 um). The placement of trial t40,
with its 25 spare clusters, measured 56.1% utilization of the core. The port field stays at 20 to
200 um on the north edge with the same 37 ports.

Top
~~~

The top region keeps its rule: 56% over the array's height, never narrower
than the widest SRAM with 20 um on each side, and never narrower than the
descriptors, their halo and the field of the 102 south ports (one every two
tracks on Metal2 and Metal4, with 10% to spare). Its rows then end on the
global router's grid of 7.2 um, so that the routing cells at the spine's
mouth hold no row. In trial t40 the rows ended 2.4 um into that column, and
the mouth was 4 tracks over after the timing repair's reroute. The
six-column block keeps its region frozen at 844.32 um since Release 1.3.

==========================  =====================================================  ==============
item                        derivation                                             value
==========================  =====================================================  ==============
top cells                   240,646 um2 with buffers removed, 2,334 flops          315,716 um2
                            scan-replaced, +15%
top SRAMs                   five macros                                            286,838 um2
array height                2 x 691.74 + 20                                        1,403.48 um
top region at 56%           602,554 um2 / 0.56 / 1,403.48 um                       767 um
widest SRAM and channels    784.48 + 2 x 20                                        824.48 um
south port field            784.48 + 0.48 + 9 + 1.1 x 102 x 0.48                   848.16 um
region                      the largest of the three, its east end 3.84 + 848.16   852.96 um
                            raised to 856.8 um on the 7.2 um grid
outline                     3.84 + 852.96 + 20 + 1,383.84 + 20 + 1,383.84 + 3.84   3,668.64 x
                            by 7.56 + 1,403.48 + 7.56, on the site and row grids   1,421.28 um
==========================  =====================================================  ==============

The port field and the grid set the region, 28 um wider than the SRAM rule,
and the top region's density is 50.3%. The partitions' origins are snapped to
the site grid, which leaves channels of 19.68 um between the region and the
near pair and between the pairs, and 4.80 um east of the far pair. The
origins below are those of the floorplan stage of trial t42.

==========================  ============================  ===========  ===============
block                       place                         orientation  origin (um)
==========================  ============================  ===========  ===============
top region                  west, full height                          (3.84, 7.56)
``u_part0``                 lower row, near               R0           (876.48, 7.56)
``u_part1``                 upper row, near               MX           (876.48, 719.30)
``u_part2``                 lower row, far                R0           (2280.00, 7.56)
``u_part3``                 upper row, far                MX           (2280.00, 719.30)
==========================  ============================  ===========  ===============

The spine runs from the mouth at x = 857 um to the far pair's port field at
2,300 to 2,480 um, between y = 699.30 and 719.30. The far pair's port fields
are 1,403.52 um farther from the mouth than the near pair's, 121 um more than
in the six-column block.

Spine
~~~~~

The partition's ports do not change, so the spine carries the same nets: 83
at the mouth (19 shared, 56 per partition, 8 scan), 87 tracks with double
spacing on the four clock nets, against 141 tracks in 20 um on Metal1,
Metal3 and Metal5, which is 62%. Past the near pair it carries 51 nets, 53
tracks with the two clock nets spaced double (38%).

Broadcast, configuration and report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the six-column block's flat run (build r25) the broadcast and configuration
inputs of the far pair arrive 0.82 to 1.34 ns after the instance's mean clock
at the slow corner, against a budget of 5.5 ns. The far pair's wire grows by
121 um, 9% of the six-column block's 1,283 um, so these arrivals stay near
1.5 ns (1.6 ns if the delay grew with the square of the length), and the
shared nets still reach all four instances on the same edge, four cycles
after the buffer read. The report's beats leave the partition 0.80 ns after its mean clock and cross
the spine to the top's input registers at the mouth (merge, class and
results above), so their outside part is the spine wire alone, as the
broadcast's is the other way. The merged best follows the last accumulate by
6 cycles (edges 261 to 267), the limit, and no cycle is left in reserve. A
setup miss from the far pair's reports is therefore closed by routing and by
the one rebudget, never by another register. The 0.21 to 0.22 ns by which
the report ports of build r25 stayed inside their 6.0 ns budget is the part
of the cycle that the budget leaves unused on the partition's side
(7.299 - 0.220 - 6.0 - 0.80), not slack on the wire. The partition's
constraints load ``rpt_data`` with 0.4 pF for the wire, and the top's timing
sees the load through the partition's timing view.

A full template load is 128 x 64 values in 4,096 writes, 0.744 ms at 9.08
``pclk`` a write, against 3,072 writes (0.558 ms) in the six-column block.

Clock tree
~~~~~~~~~~

The top's tree keeps its trunk to the mouth and its four partition branches.
The branches to the near pair are delayed to match the far pair's extra
1,404 um of spine wire (1,283 um in the six-column block) and the partition's
insertion delay from its timing view. The partition's own tree measured 1.870
ns of insertion at the slow corner at the tree stage of trial t40, against its
target of 2.0 ns, and the top's target of 3.0 ns is for the whole path to the
partition's registers. The partition clock pins must meet within 0.1 ns and
the top's registers within 0.25 ns at both corners, as in the six-column
block.

Power and IR drop
~~~~~~~~~~~~~~~~~

The grid is the six-column block's as built (floorplan note, Power grid):
Metal5 and TopMetal1 in the partition, TopMetal2 straps of 5 um at 60 um
pitch over the top, fed at the west and east edges. The partition's power
grows with its columns, by about 30% from the 35.2 mW of build r25 to about
46 mW on its own workload. The top's own part stays near 28.9 mW (169.7 mW
less four partitions of 35.2 mW), so the block draws about 213 mW. A strap of
3,656 um between its fed ends is 7% longer than one of 3,405 um, and the
derivative's grid stage (trial t42) has 23 VDD straps instead of 21. Scaling
build r25's 0.406% at the top by current (x 1.26), by strap resistance and
length together (x 1.15, since the drop at a strap's middle grows with the
square of its length) and by strap count (x 0.91) gives about 0.54% against
the top's 1.5%. The partition's 0.057% grows with its power and size to
about 0.08% against its 1.5%. The power sources of the top's sign-off are the
strap ends of the derivative's own grid, written by
``scripts/power_sources.py`` from trial t42's grid stage.

Scan and spare cells
~~~~~~~~~~~~~~~~~~~~

The partitions keep two chains each, chained across the spine by pairs. With
2,268 flops a partition, a pair's chain holds about 2,268 flops and loads in
2,268 x 40 ns = 91 us at 25 MHz. The top core's chain holds 2,230 flops (89
us) and the APB side's 98. Spare clusters follow the released rule of at
least 1% of the synthesized cells: the placement of trial t40 put 25 clusters
of 500 cells in the partition (at least 206).

Lower-power spin
----------------

Release 1.8 is a new base-layer layout of the six-column block with revision
0x02's function in its RTL. It keeps the clocks, the pixel rate, the workload
and its window, the corners, the modes, the port budgets and I/O delays, full
scan, every column and template, the outline rule (2:1 at 56% at sizing) and
every Release 1.6 target, and it must draw at most 31.7 mW in each partition
and 152.7 mW for the block, 10% under Release 1.6, by the sign-off power check
at the typical corner in ``func`` on the same windows. The derivative follows
the same sources and flow and must not rise above Release 1.7's 43.1 and
201.4 mW.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The breakdown of Release 1.6 by kind and unit is in the run record of the
lower-power spin, generated from the sign-off power check's instance table of
build r30 (Release 1.6 rebuilt byte for byte at 3bc28a0). The block's 169.7 mW
are four partitions of 35.23 mW and 28.8 mW of the top's own.

================================  ========  ========================================
part                              mW        cause
================================  ========  ========================================
partition SRAMs                   10.56     two reads a cycle, fixed by the schedule
partition clock tree              8.10      buf_16 in every level and 263 buf_16
                                            leaves
partition registers               8.89      MAC pipeline loads every cycle (6.7 mW)
partition logic and repair        7.52      multipliers, running best, 1,900 fanout
                                            buffers for the fanout limit of 8
top clock tree                    15.75     buf_16 part trees (14.8 mW), 167 leaves
top registers                     12.22     1,264 labeler registers hold their value
                                            for most cycles (7.2 mW)
top logic, repair and SRAMs       0.83
================================  ========  ========================================

The tree builder takes the root buffer for the upper levels of every net's
tree, including the trees behind the clock gates, whose first level drives
the registers. A ``sg13g2_buf_16`` has 17 fF of input against 3.7 fF for a
``sg13g2_buf_4``, so each level also loads the one above it more. The
partition's 263 leaves drew 2.58 mW as ``buf_16`` (build r30) and 1.37 mW as
``buf_8`` and ``buf_4`` (trial t44f). A register that holds its value still
draws about 5 uW from its clock pin (5.8 uW for each spare flop of build
r30's partition).

Changes
~~~~~~~

===========================================  ================================  ===============
change                                       answers                           estimate
===========================================  ================================  ===============
partition tree: buf_8 above the leaves,      partition clock tree, 8.10 mW     -4.2 mW
buf_4 leaves, root wire buffered every
200 um in place of 100 um
top part trees: the same buffers and         top clock tree, 14.8 mW           about -7 mW
spacing; the trunk, the branches to the
partitions and the taps stay ``buf_16``
===========================================  ================================  ===============

The partition's estimate comes from trial t44f at the tree stage, with the
activity of build r30's power run on the nets that keep their names; the
same estimate of build r30's tree stage read 35.3 mW against its sign-off
35.23 mW, and trial t44f read 30.9 mW. The partition then has 0.8 mW of
margin to its 31.7 mW. The top's estimate scales the partition's result to
the top's part trees, and the block then comes to about 146 mW against
152.7 mW.

The top's registers that hold their value for most cycles were the next line
of the report (5.6 mW in 1,040 registers of groups that share a load enable).
Clock gates from synthesis on those groups, with their test enable on
``scan_en``, were tried at the tree stage (trials t45a to t45e). The gated
registers followed their part's other registers by up to 0.34 ns, and with
feed buffers from the taps and a delay ahead of each early gate the top's
registers still spread over 0.299 ns at the slow corner against the 0.25 ns
limit. The gates also stood outside the RTL's clock-gate wrapper. The targets
hold without them, so this spin leaves them out (review findings H1 to H4).

Left as they are, with the reason:

* The partition's fanout buffers (2.8 mW) carry the switching of loads that
  the fanout limit of 8 splits. Their own internal power is 0.8 mW, and
  the limit is the library's.
* Hold cells draw 0.05 mW in the partition and 0.03 mW in the top, so the
  hold margins stay.
* The MAC pipeline's registers and multipliers load and switch every cycle
  of a pixel, and the SRAMs are read on every cycle.
* Downsizing on paths with positive slack after closure would save leakage
  and some internal power of cells that switch little. It is not needed for
  the targets and stays out, so that closure is not repeated for it.

Hazards of the changes
~~~~~~~~~~~~~~~~~~~~~~

* A tree of smaller buffers has a different delay spread at each corner.
  Hold at the fast corner is repaired after the tree as before, and the
  partition keeps its 0.10 ns hold margin for the flat run.
* The partition's insertion must stay within 2.0 ns, and the views carry it
  to the top's balance, which matches the near pair to the far pair's wire
  and the top registers to the partitions' registers. The trial's tree stage
  read 1.676 ns against build r30's 1.680 ns.
* The top's registers must still arrive within 0.25 ns of each other at both
  corners, with every register on a leaf, and the partition clock pins within
  0.1 ns. The clock stage's arrival check judges them on the estimate, and
  the sign-off steps on the routed top.
* The clock's slew grows with smaller drivers. The library's limit binds
  clock pins too, and sign-off's electrical check reads it at every pin.
* The new currents are lower, so static IR drop can only fall.

Verification and sign-off
-------------------------

The specification and a bit-accurate Python model come before the RTL. The
model writes the test cases into tests/cases in the format of Units of the
RTL, section Test cases. The self-checking top-level testbench is written
from the specification by someone other than the RTL's author. It loads
templates over APB, drives pixels with random gaps and takes records with
random back-pressure. Each partition is tested in place by the top's
testbench. Probe runs bind a checker to every partition instance there
(tb/sam_partition_rules.sv), which fails a run when the top breaks a partition
rule of the interface specification (Partition ``sam_partition``): one beat a
cycle, nothing in the 8 cycles after a read, ``cfg_op`` 0 while a pixel is
inside, and ``bc_valid`` high in all 256 cycles of a pixel. The sign-off bench
may not bind into the design, so these checks run in the latency probe runs
of CI and ``make signoff``, which repeat every run of the top's testbench.

The partition is signed off by its own bench at its own ports
(tb/sam_partition_tb.sv), which drives configuration beats and pixels as that
section allows and checks ``rpt_data`` after every edge once reset has acted.

================  ===========================================================
partition run     checks
================  ===========================================================
workload          a line of 256 unit-length pixels back to back against
                  unit-length templates, each pixel near one template in
                  turn; the stream's window gives the partition's power
range             full-scale references and samples, so that every score bit
                  is set and cleared, ties of three and of two
config            every word written and read back, lane writes, beats for
                  other partitions, columns 6 and above, a reset between
                  pixels
winners           every template against its own spectrum at four scales,
                  a copy of it in another template that ties and then leads
                  by one point
resets (2 seeds)  resets of one to three cycles inside a pixel's broadcast,
                  between its report beats, between a read and its return,
                  between the beats of a write, write beats next to the
                  reset's first edge, an address beat at the edge that ends
                  it, 24 resets at random points of legal traffic, and a beat
                  or pixel in the first cycle after each reset
overlap           beats and pixels inside a read's quiet cycles, where the
                  specification states the outcome
================  ===========================================================

================  ===========================================================
top run           checks
================  ===========================================================
workload          sustained full-rate lines with records free on average,
                  ``FIGURE cycles_per_line`` at most 65,550 (65,536 planned),
                  activity for power
classify          winners across and within partitions, ties, thresholds,
                  hits and foreign pixels, ``LAST_SCORE`` and ``LAST_RESULT``
objects           U, W and spiral shapes, merges, objects over 64 and 255
                  lines, records against the model
fill              all 64 IDs open, ``OVERFLOWS``, ``irq``, IDs freed and reused
backpressure      long ``rec_ready`` stalls back to ``pix_ready``, nothing
                  dropped
framing           early and missing ``pix_sol``, hunting, ``FRAME_ERRORS``
config            template window, pointer wrap, class table, read-back, every
                  ``apb_slverr`` case
resets            each reset alone and both together, at minimum length, in
                  mid-traffic, from a random state, in each cycle of the
                  crossing handshake, and an access in the first cycle after
                  each reset
dark              black and zero pixels, the floor's reset value
disable           ``enable`` falling mid-line, the flush, re-enable
================  ===========================================================

``signoff`` is configured in signoff/ for ``sam_partition`` and
``tropea_sam``, in ``func`` and ``shift``, at the slow, typical and fast
corners with extracted parasitics and 5% OCV. Our own scripts cover the rest:

* scan shift simulation through every chain
* a four-state reset simulation (Icarus) in which no control output is
  unknown after reset
* flat timing of both levels with all four instances, and the port budget
  table
* utilization, channel widths and TopMetal2 spacing on the final layout
* in CI, the placed design and the flow's settings against the floorplan and
  scan targets.

CI runs ``signoff run --only lock,design,bench,mutants,coverage`` on both
levels (the partition's with its own bench), the latency checks, ``signoff
run --early`` on each level, and both levels' flows through global placement.
``make signoff`` rebuilds both levels from a clean checkout and runs
everything above.

Changes to the architecture plan
--------------------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - reciprocal square root by digit recurrence (integer square root, then
       restoring division) with one subtraction a cycle, in place of an
       iterative multiplier
     - exact to the integer definition, no multiplier, at most 48 of the 192
       free cycles
   * - both resets synchronized on both edges, partition port reset flop plain
     - an asynchronous core reset could corrupt templates (review case A1)
   * - disabling flushes the line and closes every open object before the
       core is idle
     - disabled objects stayed open and joined unrelated objects after
       re-enable (A2)
   * - record holds the last line modulo 16 and an 8-bit saturating height,
       and the labeler waits for a line end's records
     - objects over 64 lines had a wrong extent (A3)
   * - core-side registers in the ``clk`` domain behind the crossing, irq
       status bits as synchronized levels
     - counters sit with their events, and a level cannot be lost or doubled
   * - squarer split on the sample's 6-bit halves, three 6 x 6 products
       registered and added into the sum in the next cycle; the descriptor
       join's first-line choice as three parallel compares (Release 1.3)
     - the whole square closed only with 0.3 ns of useful skew, which spread
       the top's registers over 0.500 ns; the join's subtractions and compare
       in series were the top's worst path (build r19)
   * - the top's repair margins: setup 0.25 ns at placement and the tree,
       0.35 ns at global route and in the ECO stage; hold repair keeping
       0.5 ns of setup; capacitance repaired to 70% and slew to 75% of the
       limits before detailed routing (Release 1.3)
     - a setup target of 0.2 ns at the top after the ECO reroute's loss of up
       to 0.14 ns; hold cells kept on SRAM branches (review cases D1, D2);
       SRAM pins near or over their limits after routing, which the patch
       stage then buffered (builds r19 and r21; none in trial t23 and build r22)
   * - spare cell clusters at both levels, the ID register's metal revision in
       tie cells, and a metal-only ECO stage with its own sign-off
       configurations (Release 1.4)
     - a change of function otherwise needs new base layers in all four
       partition instances and the top, and software could not tell metal
       revisions apart
   * - the broadcast's shift by 4k applied as a choice of the sum's bits and
       of the rounding constant, after the multiplier (Release 1.4)
     - the product stage's four-way mux and its fan-out were the top's worst
       path, and the Release 1.4 netlist could not close it (trials t28 to
       t32); both forms agree on every input within the pixel input's
       invariants (``make normalize-check``)
   * - the vote argmax compares the two pair winners by picking one of four
       upper-against-lower lane compares made at once, and the broadcast's
       rounding constant is a fifth term of the sum (Release 1.4)
     - two compares in series and a second 33-bit adder after the sum were
       the top's worst paths in build r23 (+0.142 and +0.123 ns); both units
       equal build r23's register by register (``make restructure-check``)
   * - the top's ECO stage repairs setup to 0.5 ns and hold to 0.10 ns,
       capacitance to 60% of each limit, and the top's data nets to 1.0 ns
       of slew at the global route and in the ECO stage; its second round
       routes the level globally first (Release 1.4)
     - each full reroute moved a path of the merge by up to 0.27 ns (a 290 um
       net from an ``a221oi_1``, 1.09 to 1.41 ns of slew) and fast hold at SRAM
       inputs by up to 0.07 ns, and the second round stopped on guides that
       missed an antenna diode's pin (trials t34 and t35)
