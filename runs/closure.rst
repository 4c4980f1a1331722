Closure after the sizing change
===============================

These are the runs between the first full pass (build ``r7``, eight columns)
and the release build, with six columns. Builds ``r8`` and ``r9`` are
development builds in a build folder of their own. ``r9``'s top was built
against ``r8``'s partition, which the release build reproduces exactly (same
scripts, same thread count). Each section gives the tool's lines, the cause we
found and the fix, in the order the misses were met.

Routing of the far clock branches
---------------------------------

Build ``r7``'s top sign-off had the partitions' registers clocked from 2.65 to
2.98 ns. The routed DEF showed why. The far pair's branches left the mouth
southwards, ran along the die margin under the lower pair and came up through
the channel between the pairs:

::

  clk_u_part2 {'Metal1': 1595, 'Metal2': 1358, 'Metal3': 26, 'Metal4': 26}   (um of wire, r7)
  ARR slow u_part2 rise 1.224 slew 1.008                                        (pin of the far lower partition)

The partition's abstract leaves its margins of 4 to 7 um open, and with the
top's die margin that made a corridor of about 14 um around the array. The
clock layer range (Metal4 and above) did not hold either, because the global
router applies it only to nets that drive tree buffers, and a branch ends on
the partition's clock pin. We block every routing layer over the margins and
over the channels outside the spine (flow/top/channels.tcl), and Metal1 in the
spine between the near and the far pin fields, so the far pair's nets take
Metal3 and Metal5. At the top both keep their full global-routing capacity.

.. list-table::
   :header-rows: 1

   * - far lower branch
     - r7
     - r9
   * - route
     - round the lower pair, 2.98 mm
     - through the spine, 1.54 mm
   * - layers
     - Metal1 1,595 um, Metal2 1,358 um
     - Metal3 1,503 um
   * - slew at the pin, slow
     - 1.008 ns
     - 0.376 ns

The first build with the blockages (``r8``) stopped converging in detailed
routing at 42 Metal2 spacing violations. The channel blockage started exactly
at the top region's last site, so cells there had pins within spacing of it.
The blockages now keep 2 um from the rows, and ``r9`` routed to 0 violations.

Record buffer and the descriptors
---------------------------------

Global routing of ``r8`` reported the record path as its worst:

::

  rec_ready (in) -> ... _23409_/Y (sg13g2_a21oi_1) 0.17 pF 2.17 ns slew -> u_record.head[39]/D    slack -0.68 ns

The descriptors stood flush with the west edge of the labeler strip, 785 of
the region's 848 um, and split the labeler band from the middle band with the
record ports. The head registers were placed by the ports and part of their
next-value logic above the descriptors, so that net crossed them on
TopMetal1, the only layer over an SRAM, 0.9 mm round. A placement region for
the record buffer below the descriptors was not honoured by the placer, and
its 130 registers' inputs overflowed the TopMetal1 tracks over the
descriptors (2,776 global-routing overflows in a trial). The descriptors now
take the east end of the strip, and the labeler reaches the ports through the
58 um gap at the west end. Global routing of ``r9`` has no overflow, and the
record path is no longer among its worst.

Clock balance
-------------

The clock stage matches the branches and the register tree on estimated
wires. Routed, ``r9`` had the far pair ahead and the top's registers late
(``scripts/clock_arrivals.tcl``, slow corner):

::

  ARRIVAL slow u_part0/clk rise 1.060 ns     ARRIVAL slow u_part2/clk rise 0.856 ns
  ARRIVAL slow u_part1/clk rise 1.092 ns     ARRIVAL slow u_part3/clk rise 0.847 ns
  REGISTERS slow clk: 2233 pins, mean 2.720 ns

With the partition's own insertion of 1.33 ns, the partitions' registers were
about 0.43 ns ahead of the top's. Flat timing then missed hold at a record
input by 0.035 ns, measured from the mean arrival of all registers. The clock
stage now uses buffers only (a delay cell had driven the register tree's root
wire at 1.25 ns of slew in ``r8``), and the ECO stage balances again on the
extracted wires (flow/top/balance.tcl): it takes out or puts in buffers ahead
of the near pair's branch buffers and at the head of the register tree's
chain. On ``r9``'s routed database it took two of the three buffers out of
each near branch and four buffers out of the chain:

::

  BALANCE near pair 1.077 ns, far pair 0.841 ns   ->   0.854 ns, 0.841 ns
  BALANCE branches 0.847 + partition 1.330 against registers 2.591   ->   0.842 + 1.330 against 2.182

The release build repeats ``r9`` up to its ECO stage and took out the same
buffers. Its final layout, measured with ``scripts/clock_arrivals.tcl``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``r9``, before the balance
     - release build
   * - partition pins, slow
     - 0.847 to 1.092 ns (0.245 ns apart)
     - 0.850 to 0.867 ns (0.017 ns apart)
   * - partition pins, fast
     - 0.426 to 0.479 ns
     - 0.385 to 0.429 ns (0.044 ns apart)
   * - top registers, mean, slow
     - 2.720 ns
     - 2.297 ns

Electrical
----------

``r7``'s global-route stage repaired hold with delay cells on the long scan
nets to the far pair (482 fF against 300 fF). The top now repairs hold with
buffers only, and ``r9``'s sign-off has no hold cell over a limit. It still
failed slew at one labeler net and capacitance at two port buffers:

::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_labeler.right_label[6]$_DFFE_PN0P_/D 3.363 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 3 pins over; worst input69/X 656 fF (at most 600), input68/X 612.7 fF (at most 600)

The labeler net runs from below the descriptors through the west gap into the
band, about 1 mm, from an ``o21ai_1``. The ECO stage repairs the design on
extracted wires and then routes every net again, which moves such wires, so
it now runs a second round on the second extraction when the first leaves a
miss.

Setup and hold
--------------

``r9`` after one ECO round:

::

  fail setup/func/slow_1p08V_125C: -0.015493 ns, u_core.u_labeler.desc_acc[16]$_DFFE_PP_/Q to u_core.u_labeler.desc_acc[18]$_DFFE_PP_/D; 1 of 4965 endpoints miss
  fail hold/func/fast_1p32V_m40C: -0.002222 ns, u_core.u_labeler.close_id[2]$_DFFE_PN0P_/Q to u_core.u_labeler.u_vote_ram.u_macro/A_ADDR[4]; 1 of 4955 endpoints miss

The labeler's old worst path (``label_capture`` to the decision, -0.346 ns in
``r7``) is gone after its RTL change (runs/labeler_lookup.rst). The new worst
is the descriptor join, logic that fills the cycle (26 cells on the path). We
tried three ways to close it on the routed database:

.. list-table::
   :header-rows: 1

   * - attempt
     - repaired to
     - after the reroute
   * - one ECO round, setup margin 0.05 ns (``r9``)
     - -0.021 ns (design repair left the gap)
     - -0.015 ns
   * - a second round on ``r9``'s first, margin 0.05 ns
     - +0.057 ns
     - -0.049 ns
   * - clock balance, margin 0.15 ns (release build)
     - +0.034 ns
     - -0.053 ns

Every reroute of the whole level moves these wires by up to 0.1 ns, and the
repair cannot take the path past +0.06 ns without new logic. In the release
run the second round stopped on RSZ-0074, a net whose guide misses a pin that
the first round's antenna repair had added. The stage now keeps the first
round's database when that happens, which is the release build's layout.
Hold at the fast corner is +0.011 ns in the flow's own extraction.

Nets across the descriptors
---------------------------

The release build's top registers are clocked from 2.06 to 2.65 ns at the
slow corner (``scripts/clock_arrivals.tcl`` with a histogram), and the setup
miss at ``desc_acc[18]`` is mostly this spread: its launch flop sits on a leaf
at 2.646 ns and its capture flop on one at 2.165 ns. The register tree's
nets that cross the descriptor SRAM are the cause. The SRAM spans 785 of the
region's 860 um, and over it only TopMetal1 runs vertically (Metal4 is
blocked over every SRAM). In the routed top, 87 of the 154 nets with pins on
both sides of it do not use TopMetal1 and go round through the 58 um gap at
the west end:

::

  clknet_1_1_0_clk_regs   207 um between its pins, 1,004 um of wire (Metal4 197, Metal5 807)
  u_core.u_labeler.action[1]   329 um between its pins, 1,235 um of wire
  _00829_ (right_label[6])     184 um between its pins, 1,171 um of wire

So the slew at ``right_label[6]`` and the load on ``action[1]`` have the
same cause. We ran the global router alone on the release build's tree stage
to find what sets the crossing (nets with pins on both sides, 159 there):

.. list-table::
   :header-rows: 1

   * - global routing of the release build's tree stage
     - nets on TopMetal1
     - nets more than 40 um round
   * - as built
     - 66
     - 80
   * - TopMetal1 adjustment 0 (0.15 built)
     - 68
     - 77
   * - TopMetal1 tracks at the technology's 2.28 um pitch
     - 66
     - 80
   * - no TopMetal1 straps over the region
     - 63
     - 78
   * - TopMetal1 tracks at 1.14 um (not routable, a probe only)
     - 117
     - 2
   * - Metal2 and Metal4 capacity of the west gap cut by 90%
     - 132
     - 88, and 73 TopMetal1 overflows

The global router's TopMetal1 capacity over the SRAM is the limit, and it
does not follow the track pitch or the straps in a way that we could set.
We then tried to cut the crossing instead, with the labeler's cells fenced
above the descriptors during global placement (an exclusive region, with
the unnamed gates that feed only labeler cells as members), in a build of
its own (``r10``):

.. list-table::
   :header-rows: 1

   * - fence
     - result
   * - labeler cells, band of 350 um
     - detailed placement failed in the tree stage (DPL-0036, 12 cells at
       the vote SRAM's pins)
   * - the same, band of 420 um
     - 153 crossing nets, 113 round the gap; global routing demand 25.96%
       against 18.45%, 36 overflows
   * - only gates that are also driven from the labeler
     - 200 crossing nets
   * - with the result FIFO and the record buffer, record ports moved beside
       the labeler
     - 179 crossing nets; global routing did not finish in 300 s

The labeler talks to the result FIFO, the record ports and the rest through
more nets than the crossing holds, wherever its cells stand, and the fence
only moved the cut. We dropped it and kept the floorplan.

Patch stage
-----------

The remaining misses are few and local, so a new stage after the ECO
(``flow/patch.tcl``) repairs them on the routed database, up to three rounds
of a session each:

- A net over its slew or capacitance limit gets a ``buf_8`` beside its
  driving pin, which takes all its loads.
- A register that misses setup, or is within 0.05 ns of it, gets its clock
  pin behind a ``buf_2`` on its own leaf, about 0.1 ns later at the slow
  corner. It needs 0.15 ns of hold at its inputs and of setup on the paths
  that it launches, and each register is delayed once.

The first version routed only the changed nets. On the release build's
routed top (``r11``) it gave +0.047 ns of setup in the flow's extraction
after two rounds, with 0 router markers, but sign-off found the four
partition clock branches open at the partitions' pins:

::

  fail opens: 4 of 22578 signal nets open: clk_u_part0 (u_part0/clk on Metal2 at 1054.560 638.460 um does not reach clk_branch_u_part0/X), ...
  fail rules/Short/Metal2: 5 in .../routing/violations.txt: clk_u_part2 and inst:u_part2 at 2336.970 638.820 um, ...

Its setup figure (+0.047 ns, the same as the flow's) does not count, since
the partitions' clock nets had no complete parasitics. The detailed router
routes every net that has a guide, over its old wires if they are still
there, and so rebuilt the branches badly. With the guides of
all unchanged nets removed, about 100 Metal1 violations stayed where the new
buffers stood under other nets' wires, which the router could not move. The
stage now removes every signal wire and routes the level from its guides, as
the ECO stage does. The same sign-off also found the descriptor SRAM's
``A_DOUT[10]`` at 64.56 fF against 64 fF, and a buffer for an SRAM output now
goes beside the pin rather than at the macro's origin.

On the release build's ECO database again (``r11b``), with the full reroute,
three rounds gave in the flow's extraction:

.. list-table::
   :header-rows: 1

   * - round
     - repairs
     - setup after, slow
     - hold after, fast
     - router markers
   * - input
     - 
     - -0.053 ns
     - +0.011 ns
     - 
   * - 1
     - ``buf_8`` on ``right_label[6]`` and ``action[1]``; clock buffers for
       ``desc_acc[18]`` to ``desc_acc[23]`` on four leaves
     - +0.016 ns
     - +0.012 ns
     - 0
   * - 2
     - ``buf_8`` on the vote SRAM's ``A_MEN`` net; clock buffer for
       ``desc_acc[17]``
     - +0.066 ns
     - +0.019 ns
     - 0
   * - 3
     - ``buf_8`` on the port buffer ``input69``
     - +0.120 ns
     - +0.019 ns
     - 0

Sign-off of the third round's layout, without DRC, gave setup +0.120 ns and
hold +0.019 ns, and failed two SRAM pins that the flow's own check had
passed: the label SRAM's ``A_ADDR[1]`` at 0.5978 ns (limit 0.5952 ns) and the
descriptor SRAM's ``A_DOUT[10]`` at 64 fF (limit 64 fF). Each full reroute
left a new net near a limit: the vote SRAM's enable after
round 1, ``input69`` (640 fF against 600 fF) after round 2, and the label
SRAM's ``A_ADDR[1]`` at its 0.5952 ns slew limit after round 3. SRAM pins
within 15% of their slew or capacitance limit now count as misses too. The last report of
round 3 stopped the session (``invalid command name "-violators"`` after its
slew table), which we could not repeat in a session of its own; the stage now
prints such an error and goes on, since the database is saved before it.

Build ``r12``: one ``make signoff`` from a clean clone
------------------------------------------------------

``make signoff`` ran in a fresh clone with an empty build folder, started at
commit ``3717720``. The clone was moved forward twice while the partition was
being built, each time before any stage that reads the changed files:

- to ``f403733`` (the SRAM output margin in ``flow/patch.tcl``) before the
  top's first stage. The partition's patch rounds had already run with the
  older script and passed it on unchanged; the newer script finds nothing to
  repair on that database either (a selection-only run of its first round).
- to ``a2aaee3`` and ``c289679``, which change only ``signoff/pending``,
  before any sign-off step.

The partition and the top up to the ECO stage repeat the release build
exactly (ECO: setup -0.053 ns, hold +0.011 ns). The patch stage then made 15
repairs in its first round and none in the next two:

::

  PATCH _20073_/Y: patch_buffer_06481 drives the loads of _00829_ from _20073_
  PATCH u_core.u_labeler.u_label_ram.u_macro/A_ADDR[1]: patch_buffer_46485 drives the loads of net3879 from fanout3883
  PATCH patch_clock_116492 on clknet_leaf_106_clk_regs delays 1 clock pins: u_core.u_labeler.desc_acc[18]$_DFFE_PP_/CLK
  TIMING patch_1 slow: setup wns 0.061 tns 0.00 hold wns -0.091 tns -0.20
  TIMING patch_1 fast: setup wns 2.112 tns 0.00 hold wns -0.042 tns -0.11

Setup and the electrical limits were met in the flow's extraction, but the
``buf_8`` on the label SRAM's address nets took away the hold that their weak
drivers' slow edges gave (four address pins, -0.091 ns at the slow corner and
-0.042 ns at the fast one). The stage did not look at hold, so its later
rounds found nothing to do.

The stage now also looks at hold: an endpoint that misses it at either corner
gets a ``dlygate4sd1_1`` right in front of it, where setup at the endpoint
has 0.6 ns to give, and partition pins in the channels are left alone. Build
``r13`` took ``r12``'s patched top through the new stage once more, in a
build folder of its own with ``r12``'s partition:

.. list-table::
   :header-rows: 1

   * - round
     - repairs
     - setup after, slow
     - hold after, slow / fast
   * - input (``r12``)
     - 
     - +0.061 ns
     - -0.091 / -0.042 ns
   * - 1
     - delay cells at ``A_ADDR[0..2]`` and ``B_ADDR[0]`` of the label SRAM
       (setup there 3.5 to 6.7 ns)
     - -0.000 ns
     - +0.097 / +0.013 ns
   * - 2
     - ``buf_8`` on the port buffer ``input68``; clock buffer for
       ``desc_acc[17]``
     - +0.088 ns
     - +0.099 / +0.007 ns
   * - 3
     - none
     - 
     - 

The top's ``signoff run`` on ``r13`` passes slack (36 of 36 items),
electrical, parasitics, routing, clocks, equivalence, gate-level simulation,
coverage and mutants. LVS and DRC could not judge it there: that folder holds
no sign-off of its partition for the command to find, so LVS stopped on the
partition ("nothing shows that this macro is clean"), and DRC, run on its own
later, looked inside the partition and failed on 6,144 ``metal1_pin_Offgrid``
markers. Those lie in the kit's SRAM subcell ``RM_IHPSG13_1P_BLDRV`` (a pin
box at x = 0.001 um) inside the partition's ``RM_IHPSG13_1P_256x48_c2_bm_bist``
macros, which a top with its partition signed off treats as a black box.

Build ``r14``: one clean ``make signoff`` with the hold repair
--------------------------------------------------------------

``make signoff NUM_THREADS=8`` ran in a fresh clone with an empty build
folder from ``a340181``. While the partition was being routed, the clone was
moved to ``0d8f747`` and then ``94efa37``, which change only the pending list,
the interface specification's reset paragraph and the mutant record. It took
112 minutes and printed::

   PASS partition (597 s), PASS top (633 s), PASS latency-rtl, PASS latency-final,
   PASS scan-flush, PASS reset-xcheck, PASS flat-timing, PASS port-budgets,
   PASS tm2-spacing, PASS partition-floorplan, PASS top-floorplan, PASS views
   12 passed, 0 failed

The partition's DEF and the top's ECO DEF are the same as ``r12``'s, and the
top's patch DEF is the same as ``r13``'s. The patch stage took three rounds
on the top: ``buf_8`` at the SRAM pins and the clock buffers of ``r12``'s
round 1, the four delay cells of ``r13``'s round 1, then ``input68`` and
``desc_acc[17]``. The partition's rounds found nothing.

.. list-table::
   :header-rows: 1

   * - figure
     - ``r12``
     - ``r14``
   * - top setup, slow
     - +0.061 ns
     - +0.088 ns
   * - top hold, slow / fast
     - -0.091 / -0.042 ns
     - +0.099 / +0.007 ns
   * - flat setup, slow / fast
     - +0.061 ns
     - +0.088 / +2.199 ns
   * - flat hold, slow / fast
     - miss
     - +0.099 / +0.007 ns
   * - top DRC, LVS, electrical
     - PASS
     - PASS
   * - top verdict
     - SIGNOFF FAIL (slack, record row)
     - SIGNOFF OPEN (levels)
   * - partition verdict
     - SIGNOFF OPEN (mutants)
     - SIGNOFF OPEN (mutants)

The sign-off lines::

   SIGNOFF OPEN sam_partition (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN tropea_sam (not signed off): 29 passed; open: levels; not applicable: lock, frozen, rebuilt, faults

The fast-corner hold of the top (+0.007 ns) is thin. It is at ``A_DIN[16]``
of the vote SRAM, from ``pixel_vote[0]``, where the SRAM's hold time is
0.352 ns at that corner and the ECO stage's hold buffer leaves 7 ps. Flat
timing shows the same figure. The register tree's spread of about 0.56 ns (sign-off's clock skew)
is unchanged, since the patch stage does not touch the tree.

Build ``r15`` ran ``make signoff`` once more at ``422bc64``, from a fresh
clone that was not moved during the run, to include the plain SDC views of
``1d413f8``. It took 112 minutes, printed 12 passed and 0 failed, and gave the
same final DEF at both levels as ``r14``, the same sign-off figures and the
same verdicts (partition SIGNOFF OPEN on mutants, top SIGNOFF OPEN on
levels).

Build ``r16``: both levels signed off
-------------------------------------

Build ``r16`` ran ``make signoff NUM_THREADS=8`` at ``0612674`` in a fresh
clone with an empty build folder, not moved during the run. That commit adds
the partition bench (``tb/sam_partition_tb.sv``) as the partition's extra
bench and empties ``signoff/pending``; RTL, constraints and flow are those of
``r15``. It took 114 minutes and printed::

   PASS partition, PASS top, PASS latency-rtl, PASS latency-final,
   PASS scan-flush, PASS reset-xcheck, PASS flat-timing, PASS port-budgets,
   PASS tm2-spacing, PASS partition-floorplan, PASS top-floorplan, PASS views
   12 passed, 0 failed

The final DEF of each level equals ``r15``'s byte for byte, and so do the
sign-off figures. The partition's mutant check now catches 26 of 30 (86.7%),
with survivor 12 caught by the partition bench's range run
(``runs/mutants.rst``, Partition bench), and the top's ``levels`` check reads
the partition's PASS. The sign-off lines::

   SIGNOFF PASS sam_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS tropea_sam: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable because a clone outside the project's folder has
no lock to compare; ``signoff lock`` in the working copy passed on the same
files. The command notes at the partition's mutant and coverage checks that
at a release only the design's own bench counts: 25 of 30 (83.3%) there.

``signoff run --release`` on build ``r16``'s folder, one run for each level
with an ``--out`` of its own, gave::

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL sam_partition (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS tropea_sam: 30 passed; not applicable: lock, frozen, rebuilt, faults

The release bars count only the design's own bench, the top's testbench, for
the partition's mutants. The top's ``levels`` check read the partition's
report of the ``make signoff`` run (SIGNOFF PASS), not the release run's.
