Tropea-SAM floorplan
====================

The top ``tropea_sam`` holds its own logic and five SRAMs in a region at the
west end of the die, and four hardened ``sam_partition`` in a 2x2 array east
of it, with a horizontal spine between the rows for every partition net. Both
levels size their outline from the synthesized netlist. The figures are from
the Release 1.0 build (flow ``ac52a89``) with ``COLUMNS`` = 6.

Partition
---------

The core holds cells and SRAMs at 56%. Cells are counted after synthesis with
ABC's buffers removed, every sequential cell as a scan flop (3.84 um wider
than the plain flop, 14.52 um2), and with 15% for the clock tree and repair.

======================  ==========================================  ===================
item                    derivation                                  Release 1.0
======================  ==========================================  ===================
cells                   synthesized, buffers removed                229,208 um2
sequential cells        flops and clock gates                       1,755
planned cells           (cells + 1,755 x 14.52 um2) x 1.15          292,884 um2
SRAMs                   2 x 596.48 x 118.78 um                      141,700 um2
core area A             (planned cells + SRAMs) / 0.56              776,044 um2
core                    height in whole rows                        1,255.20 x 616.14 um
die                     2:1, width on the site grid                 1,262.88 x 631.26 um
======================  ==========================================  ===================

The core is inset by m_x = 3.84 um (8 sites) at the sides and m_y = 7.56 um
(2 rows) north and south. The die is 2:1, so a core of height h is
2h + 4 m_y - 2 m_x wide, a little wider than 2:1, and the floorplan takes h
from the quadratic below.

::

  2h^2 + e h - A = 0,   e = 4 m_y - 2 m_x = 22.56 um,   h = (sqrt(e^2 + 8A) - e) / 4

In the Release 1.0 build this gives 617.30 um, rounded to 163 rows (616.14 um),
and the planned area fills 56.2% of the core. Placement measured 19,939 cells
of 285,959 um2 with 1,723 scan flops, which with the SRAMs is 55.3% of the
core.

SRAM row, ports and columns
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Both SRAMs (``RM_IHPSG13_1P_256x48_c2_bm_bist``) sit on the south core
  edge, A at the west end and B at the east end (x = 4.26 to 600.74 and
  662.34 to 1,258.82 um). They are placed MX, so the pins on the LEF's
  bottom edge face north into the logic.
* Rows are cut 10 um above the pins, where the read-capture flops are wired,
  and 5 um at the sides. Only Metal5 crosses the SRAMs.
* All signal ports are constrained to the north edge from x = 20 to 200 um,
  as vertical Metal2 pins (Metal3 is the horizontal pin layer and is unused).
  With the lower pair R0 and the upper pair MX every field faces the spine,
  and the west end is nearest the mouth, which keeps the far pair's nets
  short. The pin placer put all 37 ports between x = 165.1 and 199.7 um.

With ``COLUMNS`` = 6, columns 0 to 2 read lanes of SRAM A and 3 to 5 lanes of
SRAM B. The flow does not constrain where a column goes. The partition has no
region, group or fence, and the placer puts each column over its SRAM only
through its read lanes, as the 253 flops and clock gates of each column show
after placement.

======  =====  ==================  ====================  ===========
column  SRAM   mean x of flops     10% to 90% of flops   mean y
======  =====  ==================  ====================  ===========
0       A      240 um              85 to 462 um          500 um
1       A      284 um              166 to 420 um         344 um
2       A      515 um              421 to 585 um         350 um
3       B      738 um              646 to 813 um         340 um
4       B      914 um              832 to 1,007 um       366 um
5       B      1,051 um            859 to 1,152 um       469 um
======  =====  ==================  ====================  ===========

.. image:: ../runs/pictures/sam_partition_place.png
   :width: 100%

Top
---

The top region follows the partition's rule over the height of the array, and
is never narrower than the widest SRAM (784.48 um) with a channel each side.

==================  ===============================================================  ================
item                derivation                                                       Release 1.0
==================  ===============================================================  ================
top cells           partitions excluded, buffers removed                             245,953 um2
sequential cells                                                                     2,329
SRAMs               five macros                                                      286,838 um2
array height H      2 x 631.26 + 20                                                  1,282.52 um
region width        max(((cells + flops x 14.52) x 1.15 + SRAMs) / 0.56 / H,         847.68 um
                    784.48 + 2 x 20), on the site grid
die width           2 x 3.84 + region + 2 x 20 + 2 x 1,262.88, on the site grid      3,421.44 um
die height          2 x 7.56 + H, in whole rows                                      1,300.32 um
==================  ===============================================================  ================

Array, channels and spine
~~~~~~~~~~~~~~~~~~~~~~~~~

====================  ===========  ===========  ======================
partition             row, pair    orientation  origin (um)
====================  ===========  ===========  ======================
``u_part0``           lower, near  R0           871.20, 7.56
``u_part1``           upper, near  MX           871.20, 658.82
``u_part2``           lower, far   R0           2,153.76, 7.56
``u_part3``           upper, far   MX           2,153.76, 658.82
====================  ===========  ===========  ======================

* The spine is 20 um high (y = 638.82 to 658.82 um). The channels west of
  each pair are 20 um before the origins snap down to the site grid
  (19.68 um), and hold no rows and no cells.
* Seven blockages on Metal1 to TopMetal1 close the die margins south, north
  and east of the array and the channel west of each pair, above and below
  the spine. They reach 8 um over the partitions, because the partition's
  abstract leaves its own 4 to 7 um margins open. Without them the global
  router took a far clock branch under the lower pair along the die edge.
* Past the near pair's pin fields the spine carries only far-pair nets.
  Metal1 is blocked there, from 20 um east of the near pair's last pin to
  20 um west of the far pair's first pin (x = 1,091.0 to 2,298.8 um), so
  these nets run on Metal3 and Metal5, and Metal1 serves the hops at the mouth.
* The spine uses Metal1, Metal3 and Metal5, 47 tracks each at 0.42 um pitch.
  The global route had 89 nets at the mouth on these 141 tracks (63%),
  11 on Metal1, 41 on Metal3 and 37 on Metal5.

Top region and its SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 arranges the region from its data flow so that no SRAM stands
across its logic. Each SRAM lies on an edge of the region, with its pins
facing the logic and nothing beyond it on the axis that its pins face.

* The votes lie on the north core edge and the descriptors on the south core
  edge, both facing the labeler, which fills the region between them. The
  descriptors stand flush with the region's east end, so that the APB and
  scan ports keep the south edge's west end (x = 4 to 62 um, on Metal2 and
  Metal4).
* The previous-line labels, the pixel buffer and the class table stand at R90
  or R270, 119 to 137 um wide. The labels stand on the west core edge above
  the pixel and record ports, facing east. The pixel buffer stands at the
  region's east end above the spine's mouth, and the class table at the east
  end just above the descriptors, both facing west. The strip below the mouth
  is left to the merge and the broadcast launch: with the class table
  standing there (trial t19g), ten of their nets ran round it.
* The pixel and record ports, ``clk`` and ``rst_n`` keep the west edge within
  60 um of the spine's centre, below the labels.

Lying at R0 or MX, the three small SRAMs are 237 to 420 um wide, and each
split the region's north-south flows wherever it stood: the labels and the
pixel buffer at one height on opposite edges left a 7 um gap between them,
and on the west edge the labels stood between the descriptors' logic and the
record ports. Standing, they leave those flows free, and the kit's abstracts
allow it (``SYMMETRY X Y R90``). Their signal pins are 0.26 um squares on
Metal2, the same at any orientation. Their supply pins run across on Metal4
there, so a grid of their own crosses them with TopMetal1 straps (section
Power grid).

Signals between the top's units and its SRAMs, counted from the netlist by
``scripts/region_nets.py`` (a signal is a register, SRAM or port output that
reaches an input of the other side through logic; scan paths left out):

===========================================  ===================================
between                                      signals
===========================================  ===================================
labeler and votes                            97 in (addresses, data, enables), 64 out
labeler and descriptors                      92 in, 64 out
labeler and labels                           29 input pins, 32 outputs used
labeler and the pipeline                     197 to the pipeline, 69 from it
labeler and the record ports                 65
pipeline and pixel buffer                    34 input pins, 32 outputs used
pipeline and class table (APB side too)      28 input pins, 16 outputs used
pipeline and partitions                      20 to the partitions, 48 from them
===========================================  ===================================

The comparison of the arrangements at placement and global route is in the
run records (Top region arrangement). On the routed top of build r25
(Release 1.5), as in r24, ``scripts/net_detours.py`` finds one net with pins on both
sides of an SRAM, across the label SRAM (none in build r22, one in r19, 129
in r18, 120 of them across the descriptors), and no clock net or crossing
net longer than twice its pins' half-perimeter plus 100 um, against 25 in
r18.

============  ===================================  ======  ==================  =====  ====================================
SRAM          macro                                orient  origin (um)         pins   origin from the script
============  ===================================  ======  ==================  =====  ====================================
votes         ``RM_IHPSG13_1P_256x64_c2_bm_bist``  R0      4.26, 1,173.98      south  y = core top - 118.78
descriptors   ``RM_IHPSG13_1P_64x64_c2_bm_bist``   MX      66.66, 7.56         north  x = region east - 784.48 - 0.48
labels        ``RM_IHPSG13_2P_256x16_c2_bm_bist``  R90     3.84, 718.20        east   y = spine centre + 70
pixel buffer  ``RM_IHPSG13_2P_256x16_c2_bm_bist``  R270    713.76, 698.82      west   x = region east - 136.97 - 0.48,
                                                                                      y = spine centre + 50
class table   ``RM_IHPSG13_1P_256x16_c2_bm_bist``  R270    732.00, 90.72       west   x = region east - 118.78 - 0.48,
                                                                                      y = descriptors top + 2 x 10
============  ===================================  ======  ==================  =====  ====================================

The top's ports use the partition's pin layers.

* ``clk`` on the west edge within 10 um of the spine's centre (y = 648.82 um),
  where both its trunks start.
* ``pix_*``, ``rec_*`` and ``rst_n`` on the west edge within 60 um of the
  spine's centre.
* APB, ``irq``, ``pclk``, ``presetn``, ``test_mode`` and scan on the south
  edge west of the descriptors, on Metal2 and Metal4 (102 ports).

.. image:: ../runs/pictures/tropea_sam_place.png
   :width: 100%

Spare cells and port registers
------------------------------

From Release 1.4 each level carries spare cell clusters, placed by the rules
of the plan (Spare cells and metal revisions). In the partition of build
``r23`` they are 21 clusters of 20 spares, 420 spare cells or 2.6% of its
16,198 synthesized cells. One cluster stands over each MAC column, the compare
tree, the port registers and the remaining registers, and 12 more fill the
reach, six of them along the SRAM row, three at the west and east edges and
three south of the port edge's band. The farthest register
(``g_column[3].u_column.g_slot[3].acc[19]``) is 224.0 um from a whole cluster
on its clock.

=======================================  ===================  ==========
partition utilization                    build                value
=======================================  ===================  ==========
at sizing (cells x 1.15 and SRAMs)       ``r22``, ``r23``     56.1%
placed, final                            ``r23`` to ``r25``   60.7%
placed, final, without spares and ties   ``r23`` to ``r25``   59.5%
=======================================  ===================  ==========

The spares and their ties take 9,945 um2 of the partition. The partition's
output registers stand beside their port buffers at the port field, from
Release 1.4, so that every output path inside the partition is a flop and a
buffer.

.. image:: ../runs/pictures/sam_partition_spares.png
   :width: 100%

At the top of builds ``r24`` and ``r25`` there are 28 clusters, 560 spare cells or 3.65%
of the top's 15,361 synthesized cells, all in the top region. Seventeen are
named for the labeler, whose registers spread over the region's whole
height, three for the APB registers, two each for the broadcast and the unit
other (one on ``clk`` and one on ``pclk``), and one each for the pixel
input, the classification, the record output and the core port. The
farthest register (``u_apb.req_wdata[11]``) is 227.8 um from a whole
cluster on its clock. The partition's clusters are those of ``r23``, since
the partition layouts of ``r24`` and ``r25`` are ``r23``'s byte for byte.
The picture is the top of ``r25``.

.. image:: ../runs/pictures/tropea_sam_spares.png
   :width: 100%

Revision 0x02 of the top takes ten of the 20 cells of cluster ``apb_0``, which
stands at x 57 to 97 um and y 204 to 231 um in the south strip, above the APB
registers, and changes no placement. The patch's wires run from the cluster
down to the APB registers, the input buffers of ``apb_wdata[2]`` and
``apb_addr[2]`` near the south edge and the ``irq`` register at x 16 um. The
top then has 550 spares left (3.58% of its synthesized cells), and one
register, ``u_apb.req_wdata[14]``, is left 255.1 um from its nearest whole
cluster on ``pclk`` (``other_1``), 5.1 um beyond the 250 um of a release.
The picture shows the patch site: the used spares in red and the touched
nets in black over the cell outlines.

.. image:: ../runs/pictures/revision_02_patch_site.png
   :width: 60%

The top's region width is frozen at Release 1.3's 844.32 um, which that
netlist filled at the planned 56%. The Release 1.4 netlist, with the
restructured argmax and rounding stage, would have sized it at 848.16 um, so
it fills the frozen width at 56.3% (trial t34). The floorplan stage stops if a
netlist ever needs more than 57% there.

Routing layers
--------------

=========  ================  ================  ==========================================================
level      signals           clock tree nets   global routing adjustment
=========  ================  ================  ==========================================================
partition  Metal1-Metal5     Metal2-Metal5     Metal1 0.8, Metal2 0.65, Metal3 0.5, Metal4-Metal5 0.15
top        Metal1-TopMetal1  Metal4-TopMetal1  Metal1 0.4, Metal2 0.65, Metal3 0, Metal4 0.15, Metal5 0,
                                               TopMetal1 0.15
=========  ================  ================  ==========================================================

The clock range holds only for nets that drive tree buffers, so the partition
branches take the signal range. At the top Metal3 and Metal5 keep their full
capacity, because with less the far clock branches were routed around a whole
partition. TopMetal1 tracks are at 3.28 um pitch (1.64 um wire and space)
rather than the technology's 2.28 um, to avoid counting tracks that the
detailed router cannot use.

.. image:: ../runs/pictures/sam_partition_routed.png
   :width: 100%

.. image:: ../runs/pictures/tropea_sam_routed.png
   :width: 100%

Power grid
----------

=========  =========  ==========  ==========  =============  ==========  ==========================================
grid       layer      direction   width (um)  spacing (um)   pitch (um)  use
=========  =========  ==========  ==========  =============  ==========  ==========================================
core       Metal1     horizontal  0.44                                   cell rails, both levels
core       TopMetal1  vertical    4.0         6.0            60          partition supply pins, top region straps
core       TopMetal2  horizontal  5.0         10.0           60          top only, its supply pins
SRAM       Metal5     horizontal  2.0         2.0            10          across the lying SRAMs' Metal4 supply pins
SRAM       TopMetal1  vertical    2.0         2.0            10          across the standing SRAMs' Metal4 supply pins
=========  =========  ==========  ==========  =============  ==========  ==========================================

* The first straps lie 20 um from the core edge. The SRAM grid covers each
  lying SRAM (R0, MX) and its halo and joins Metal4, Metal5 and TopMetal1. On
  a standing SRAM (R90, R270) the supply pins run across on Metal4, so its grid
  crosses them with TopMetal1 straps, joined to Metal4 by via stacks through
  Metal5 (free over the SRAMs) and to the TopMetal2 straps above.
* The partition's core grid joins Metal1 directly to TopMetal1. At the top a
  macro grid on each ``sam_partition`` only places TopMetal1 to TopMetal2 vias
  where the straps cross, one for each net in every 60 x 60 um.
* The top has 14 TopMetal1 pairs over its region (x = 23.84 to 813.84 um)
  and TopMetal2 straps from core edge to core edge.
* No strap is wider than 5 um, so the kit's rule TM2.bR (5 um of space beside
  a line wider than 5 um over more than 50 um) does not apply inside the
  block. The plan, section Power, sized 10 um straps every 100 um, which the
  rule would cover. Chip metal that meets the straps must still keep it.

The chip's grid feeds the TopMetal2 straps at both ends, the sources of the
drop analysis. ``scripts/power_sources.py`` lists each end 2.5 um inside the
strap on its centre line, from the top's power grid stage. On the release
build it gives 21 VDD and 22 VSS straps with sources at x = 6.34 and
3,415.10 um, VSS at y = 27.56 + 60k um and VDD at y = 42.56 + 60k um, the
same points as the sign-off configuration holds.

Clock
-----

The partition's tree starts at the centre of its registers, and its trunk,
the root wire from the ``clk`` port in the north-west field, is buffered
every 200 um. Leaves take at most eight sinks within 60 um, for the library's
fanout limit of 8, and a net that the tree builder leaves with more than
eight loads gets a level of buffers. From the lower-power spin on, the tree
is built of ``sg13g2_buf_8`` above ``sg13g2_buf_4`` leaves. Release 1.6's
tree was ``sg13g2_buf_16`` throughout, buffered every 100 um, with 720 cells
and 1.648 ns of mean register arrival at slow, and drew 8.1 of the
partition's 35.2 mW (run record of the lower-power spin). The top takes the
midpoint of the slow view's clock tree paths as the partition's insertion
delay (1.330 ns in Release 1.6).

At the top ``clk`` enters at the west edge at the spine's height and feeds two
trunks. Every sink is taken off ``clk`` first: the partitions, the SRAMs and
the region's registers and clock gates.

* The partition trunk is four ``sg13g2_buf_16`` from 10 um east of the port
  to the mouth, 10 um west of the region's east end at the spine's centre,
  about 277 um apart. One ``sg13g2_buf_16`` at the mouth drives each partition
  branch, which runs the spine without cells at double width and spacing,
  because a far branch at single width on Metal3 had too much slew.
* The region trunk is a ``sg13g2_buf_16`` at the port driving a junction
  buffer at the centre of the region's registers. The registers split at
  their median height, and each half at its median x, into four parts of about
  520 sinks. The junction drives each part through a ``sg13g2_buf_16`` midway
  and a tap ``sg13g2_buf_16`` at the part's centre, so each branch leaves the
  trunk before it meets an SRAM. The tree builder then builds only the nets
  that it is given: the four taps, the six nets behind the clock gates and
  ``pclk``, with leaves of at most eight sinks within 60 um, for the
  library's fanout limit of 8. From the lower-power spin on these part trees
  are ``sg13g2_buf_8`` above ``sg13g2_buf_4`` leaves, as in the partition,
  while the trunks, taps and branches stay ``sg13g2_buf_16``.
* Each SRAM clock pin joins the nearest leaf of a part that has room and is not
  behind a clock gate, so that it is clocked with its capture flops. So does
  every register that the tree builder left on a net that also drives a tree
  cell (a buffer, delay cell or clock gate). A leaf drives registers and no
  tree cell, so the first level of the clock gates' own tree is no leaf. The
  stage fails on any register or SRAM clock pin of the parts off the leaves,
  and ends with the clock arrivals of its legalized tree on the placement
  estimate.
* At the slow corner, with clock wires estimated at Metal5's values, the near
  pair gets ``sg13g2_buf_2`` buffers ahead of its branch buffers until it is
  less than 0.05 ns earlier than the far pair. Each part earlier than the
  latest by 0.05 ns or more gets a ``sg13g2_buf_2`` ahead of its tap, one at a
  time, each ahead of the last.
* The partitions' registers are clocked at the mean branch arrival plus the
  partition's insertion delay, and the region's registers are balanced to that
  by a chain at the head of the region trunk, up to 24 buffers until the two
  are within 0.05 ns. The first is a ``sg13g2_buf_16``, and each later
  ``sg13g2_buf_2`` goes ahead of it.
* No register is clocked late on purpose. Release 1.2 clocked the pixel
  input's squarer and sum three ``sg13g2_buf_2`` late, because a whole 12 x 12
  square in one cycle missed setup without it. The squarer is now split on the
  sample's halves (plan, Pixel input and root), and the skew is gone.

The routed wires do not follow the estimate, so the ECO stage balances again
at slow on the extracted wires before it repairs timing. It takes out or puts
in one ``sg13g2_buf_2`` at a time, first ahead of the near pair's branch
buffers, then ahead of the latest or earliest part's tap until the parts are
within 0.1 ns, and then at the head of the region trunk's chain, until each
side is within 0.05 ns. The patch stage adds no clock cells.

The figures below are from the Release 1.0 build, on the tree before the
region's four parts, and show how far one balance pass moves the arrivals.

===============  ==========  =============  =================
slow corner      routed      after balance  target
===============  ==========  =============  =================
near pair        1.077 ns    0.854 ns       0.841 ns
top registers    2.591 ns    2.182 ns       0.842 + 1.330 ns
===============  ==========  =============  =================

The final arrivals of build r25 (Release 1.5, commit ``7c47791``), from
``scripts/clock_arrivals.tcl`` on the final database and its extracted wires,
are below. The chip's arrivals are in the Tropea-SAM integration notes,
section Clocks.

====================================  ===============================  ===============================
clock pins                            slow                             fast
====================================  ===============================  ===============================
``u_part0``, ``u_part1``              0.883, 0.882 ns                  0.397, 0.394 ns
``u_part2``, ``u_part3``              0.868, 0.873 ns                  0.436, 0.443 ns
slew at the partition pins            0.099 to 0.361 ns                0.050 to 0.263 ns
top registers on ``clk`` (2,285)      mean 2.262 ns, 2.158 to 2.308    mean 0.998 ns, 0.946 to 1.023
top registers on ``pclk`` (105)       mean 0.548 ns                    mean 0.242 ns
====================================  ===============================  ===============================

The top's registers on ``clk`` spread 0.150 ns at the slow corner and
0.078 ns at the fast one, against the target of 0.25 ns (``r22``: 0.154 and
0.080 ns). In Release 1.4 they spread 0.649 ns, because the tree stage had
put ``u_core.u_broadcast.recip_use[15]`` on the first level of the clock
gates' tree, and Release 1.2 spread them over 0.500 ns with the squarer's
skew (run records, Release 1.5 clock tree and Top closure without useful
skew).

Derivative of 128 templates
---------------------------

The derivative (eight columns, 128 templates; plan, Derivative of 128
templates) is laid out by the same scripts with three readable switches under
``DERIVATIVE=128``: its own port budget table, the top region sized by the
rule (``TOP_REGION=sized``) instead of the frozen Release 1.3 width, and a
data slew limit of 1.0 ns in the partition. The sizing derivations are in the
plan. The figures below are those of the release build of Release 1.7,
``r29`` (runs/releases.rst, Release 1.7), whose partition equals trial
``t41``'s byte for byte.

Partition
~~~~~~~~~

=====================================  ====================================  ==================================
item                                   six-column block (``r25``)            derivative (``r29``)
=====================================  ====================================  ==================================
synthesized cells (``cells_total``)    16,198                                20,540
die                                    1,262.88 x 631.26 um                  1,383.84 x 691.74 um (957,255 um2)
core                                   1,255.20 x 616.14 um                  1,376.16 x 676.62 um
utilization after placement            55.3% (Release 1.0)                   56.1%
SRAM A, SRAM B (x)                     4.26 to 600.74, 662.34 to 1,258.82    4.26 to 600.74, 783.30 to 1,379.78
ports                                  37 on the north edge, x = 165.1       37 on the north edge, x = 165.1
                                       to 199.7 um, Metal2                   to 199.7 um, Metal2
spare clusters                         21 (420 cells)                        25 (500 cells)
=====================================  ====================================  ==================================

The SRAMs keep their corners, so the gap between them grows from 62 to
183 um, and columns 0 to 3 read SRAM A and 4 to 7 SRAM B. The grid, the
routing layers and the tree's rules are the six-column block's.

Top
~~~

==========================  ====================================  ====================================
item                        six-column block (``r25``)            derivative (``r29``)
==========================  ====================================  ====================================
die                         3,418.08 x 1,300.32 um                3,668.64 x 1,421.28 um
top region                  844.32 um, frozen since Release 1.3   852.96 um, sized, east end on the
                                                                  router's 7.2 um grid
``u_part0``, ``u_part1``    (871.20, 7.56) R0, (871.20, 658.82)   (876.48, 7.56) R0, (876.48, 719.30)
                            MX                                    MX
``u_part2``, ``u_part3``    (2,153.76, 7.56) R0, (2,153.76,       (2,280.00, 7.56) R0, (2,280.00,
                            658.82) MX                            719.30) MX
channels                    19.68 um between the columns, 20 um   19.68 um between the columns, 20 um
                            spine                                 spine (y = 699.30 to 719.30 um)
ports                       83 west on Metal3, 102 south on       83 west on Metal3 (y = 676.2 to
                            Metal2 and Metal4                     745.1 um), 102 south on Metal2 and
                                                                  Metal4 (x = 6.7 to 64.3 um)
TopMetal2 straps            21 VDD, 22 VSS                        23 VDD, 24 VSS, the same widths and
                                                                  pitch
==========================  ====================================  ====================================

The top's SRAMs stand where the six-column block has them, against the
region's edges, and the descriptor SRAM runs along the south edge from x =
71.94 to 856.42 um. The power sources of the top's sign-off are the strap
ends of the derivative's own grid (x = 6.34 and 3,662.30 um), written by
``scripts/power_sources.py`` from trial ``t42``'s grid stage.

In trial ``t42`` the global route had 108 nets at the mouth on 141 tracks
(77%), 17 on Metal1, 45 on Metal3 and 38 on Metal5, against 89 nets (63%) in
the six-column block: the far pair's wires take Metal1 at the mouth as well.

The final clock arrivals of ``r29`` (``scripts/clock_arrivals.tcl``, the
clock-arrivals step of ``make signoff-128``) are in the integration notes,
section Derivative of 128 templates. The pictures below are ``r29``'s placed
partition and routed top.

.. image:: ../runs/pictures/sam_partition_128_place.png
   :width: 100%

.. image:: ../runs/pictures/tropea_sam_128_routed.png
   :width: 100%
