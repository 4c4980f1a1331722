Top region arrangement
======================

Release 1.2 rearranges the top region's five SRAMs and its clock tree, with
the partition, the RTL and the constraint set unchanged. Every trial below
ran the top from the floorplan to global route at 4 threads on the
partition of build ``r18`` (same final DEF), with the synthesized top netlist
of ``r18``. Each was judged at the clock tree and at global route, against
``r18``'s own databases.

Measures
--------

* Slack: the stage logs' ``TIMING`` lines at the slow corner, after the
  clock stage's repair (``cts``) and after the global-route stage's repair
  (``gr``), both on estimated wires.
* Crossing: nets with pins on both sides of an SRAM
  (``scripts/net_detours.py`` on the global-route database).
* Detours: of the clock nets and the crossing nets, those longer than twice
  their pins' half-perimeter (``2x``) and longer than that plus 100 um
  (``over``), with lengths from the global route's guides, an estimate.
  On ``r18`` the estimate gave 29 over and the routed wires 25.

Trials
------

=====  ================================================================  =======  ========  ======  ==============================  ====  =====
trial  arrangement                                                       cts      overflow  gr      crossing                        2x    over
=====  ================================================================  =======  ========  ======  ==============================  ====  =====
r18    votes north edge, descriptors across the north strip, labels in   +0.084   0         -0.292  descriptors 120, labels 8,      41    29
       the labeler, pixel buffer and class table on the south edge                                  pixel buffer 1
t19a   votes north, descriptors south (flush east); labels west edge     -        360       -       -                               -     -
       above the ports (R0); pixel buffer and class table east, either
       side of the mouth (R0, MX)
t19b   as t19a with votes and descriptors swapped                        -        1,047     -       -                               -     -
t19c   as t19a with labels west edge below the ports (MX)                -0.269   0         -0.745  class table 88, labels 68,      124   95
                                                                                                    pixel buffer 51
t19d   as t19c with labels west above the ports, class table above the   -0.010   0         -0.749  class table 32, labels 50,      107   84
       mouth and pixel buffer below it
t19e   as t19c with labels east, above the pixel buffer (R0)             -0.326   0         -0.773  class table 57, labels 30,      45    38
                                                                                                    pixel buffer 33
t19f   as t19c with labels east, below the class table (MX)              -0.576   0         -1.160  class table 75, labels 128,     116   81
                                                                                                    pixel buffer 45
t19g   votes north, descriptors south; labels standing (R90) on the      -0.450   0         -0.886  class table 17, labels 1,       0     0
       west edge above the ports; pixel buffer and class table standing                             pixel buffer 1
       (R270) at the east end, either side of the mouth
=====  ================================================================  =======  ========  ======  ==============================  ====  =====

t19a and t19b stopped at their first global route (overflow, not repaired).
t19a's register tree was still the ``r18`` one; t19b to t19g have the tree of
Release 1.2 (four parts with their taps), without the useful skew.

Findings
--------

* Lying at R0 or MX, the labels and the pixel buffer are 420 um wide, half
  the region. At one height on opposite edges (t19a) they left a 7 um gap for
  every net between the north and south halves: 329 congestion markers at
  x = 150 to 650 um, y = 700 to 900 um. t19b repeated it.
* Wherever the lying small SRAMs stood (t19c to t19f), they stood between the
  labeler's vote and descriptor logic and the record ports or the mouth,
  with 95 to 211 crossing nets and 38 to 95 detours, no better than ``r18``.
* Standing (t19g), they are 119 to 137 um wide: the class table keeps 17
  crossing nets, and no net of the global route is longer than twice its
  half-perimeter. It is the chosen arrangement.
* Every trial's worst setup paths at global route are in the pipeline, not
  in the labeler as in ``r18``: the pixel input's squarer (``in_data`` to
  ``square``, -0.89 ns in t19g) and the broadcast's rounding into
  ``bc_data`` (-0.51 ns). In t19g the wirelength-driven placer spread them:
  ``in_data`` at (89, 590) um and ``square`` at (266, 310) um, and the
  rounding of ``bc_data[3]`` ran from (556, 601) down to (617, 310) and back
  to the mouth, its last gate an ``a22oi_1`` driving 0.98 ns into the
  register. The release build therefore adds, to t19g, a timing-driven second
  pass of global placement at the top. Useful skew on the squarer's registers
  was tried at the clock stage of build r19a and left out: the paths that
  they launch into the 30-bit sum had -0.021 ns there.

Build r19a
----------

Build r19a is t19g with the class table moved to the east end just above the
descriptors (review finding C2), the leaf fix of the SRAM clocks (C3) and the
timing-driven global placement, taken from the floorplan to GDS at 8 threads
at commit ``c02bf09`` in the working build folder, on the partition of build
``r18``.

==============================  ====================  ====================
figure                          r19a                  r18
==============================  ====================  ====================
placed slack (place stage)      -0.260 ns             not recorded
global route, after repair      -0.557 ns, TNS -2.32  -0.292 ns, TNS -1.01
detailed route                  -0.368 ns, 0 markers  -0.968 ns, 0 markers
ECO stage (round 1 stands)      -0.222 ns             -0.053 ns
final setup, slow (sign-off)    -0.194 ns             +0.088 ns
final hold, fast (sign-off)     +0.044 ns             +0.007 ns
top registers on clk, spread    0.156 ns slow,        0.588 ns slow,
                                0.082 ns fast         0.320 ns fast
partition clock pins, spread    0.018 ns slow,        0.040 ns slow,
                                0.042 ns fast         0.042 ns fast
crossing nets, routed           1 (pixel buffer)      129 (descriptors 120)
nets over the detour limit      0                     25
patch stage                     2 buffers on slow     5 clock delay buffers,
                                nets, 4 hold delay    11 buffers, 4 hold
                                cells, no clock cell  delay cells
==============================  ====================  ====================

``signoff run`` on r19a's top (with ``r18``'s partition report): 29 checks
passed, among them drc, lvs, antenna, grid, electrical, clocks, power and ir
on the standing SRAMs; it failed slack (-0.194 ns) and record (the recorded
setup figure). Every path under 0.13 ns of setup after the ECO stage was one of
the squarer's top four bits (``square[20]`` to ``square[23]``, -0.19 to
-0.22 ns): ``in_data`` bits drive a series of five fanout buffers (0.64 ns)
before the partial products, and repair added six rebuffers (0.9 ns) along
the path. The release build therefore skews the squarer and the sum that it
feeds together by three ``sg13g2_buf_2`` at the clock stage (Tropea-SAM
floorplan note, Clock), which moved the squarer's global-route slack from
-0.557 to -0.207 ns.

Release build r19
-----------------

Build ``r19`` is the release build of Release 1.2 (runs/releases.rst): one
``make signoff NUM_THREADS=8`` at commit ``a32fb9a`` in a fresh clone, with
the squarer and the sum skewed together by three ``sg13g2_buf_2``.

==============================  ====================  ====================  ====================
figure                          r19                   r19a (no skew)        r18
==============================  ====================  ====================  ====================
global route, after repair      -0.207 ns, TNS -0.89  -0.557 ns, TNS -2.32  -0.292 ns, TNS -1.01
ECO, repaired before reroute    +0.153 ns             -0.059 ns             +0.034 ns
ECO, routed (round stands)      +0.014 ns (round 2)   -0.222 ns (round 1)   -0.053 ns
final setup, slow (sign-off)    +0.090 ns             -0.194 ns             +0.088 ns
final hold, fast (sign-off)     +0.042 ns             +0.044 ns             +0.007 ns
top registers on clk, spread    0.500 ns slow,        0.156 ns slow,        0.588 ns slow,
                                0.215 ns fast         0.082 ns fast         0.320 ns fast
partition clock pins, spread    0.028 ns slow,        0.018 ns slow,        0.040 ns slow,
                                0.038 ns fast         0.042 ns fast         0.042 ns fast
crossing nets, routed           1 (pixel buffer)      1 (pixel buffer)      129
nets over the detour limit      0                     0                     25
patch stage                     5 buffers on the      2 buffers, 4 hold     5 clock delay
                                pixel buffer's read   delay cells           buffers, 11 buffers,
                                data, no clock cell                         4 hold delay cells
==============================  ====================  ====================  ====================

The worst setup path of r19 is in the labeler (``desc_acc[16]`` to
``desc_acc[30]``, +0.090 ns); the squarer has more. Its worst hold at the fast
corner is the pixel buffer's write data (``buf_write_data[4]``, +0.042 ns).
Excerpts of both corners' worst paths are in runs/release_1_2_paths.rst.

The patch stage's five ``sg13g2_buf_8`` each take over the loads of a read
data bit of the pixel buffer (``B_DOUT``), whose nets run from its pins at the
east end to the multipliers of the broadcast and were over the slew limit on
the routed wires.

The clock spread target
~~~~~~~~~~~~~~~~~~~~~~~

The top's own registers on ``clk`` are to be clocked within 0.25 ns of each
other at both corners. r19 meets it at the fast corner (0.215 ns) and misses
it at the slow corner: 0.500 ns, from 2.140 ns to 2.640 ns, where the latest
are the 54 registers of the squarer and the sum, clocked three
``sg13g2_buf_2`` late on purpose. The other registers spread as in r19a.

* Attempt 1, build r19a: no useful skew. Spread 0.156 ns slow and 0.082 ns
  fast, but the squarer missed setup by 0.194 ns, so the top failed
  sign-off.
* Attempt 2, build r19: the squarer and the sum skewed together. Setup
  +0.090 ns and sign-off passed; spread 0.500 ns slow.
* A third build, ``r20`` at ``514813c``, repairs the top's setup to 0.3 ns
  in the ECO stage instead of 0.15 ns. It was stopped at the top's detailed
  route to leave the machine to r19's sign-off, and is not a result. It keeps
  the skew, so it would not meet the spread either. The change is reverted on
  ``main``.

Meeting both needs the squarer itself shortened: its 12 ``in_data`` bits
each drive a series of five fanout buffers (0.64 ns) before the partial
products, and the repair adds about 0.9 ns of rebuffers along the path. A
balanced fanout tree on those 12 nets, or a second pipeline stage in the
squarer (an RTL change), would let the skew go.

Checks of the release targets, seen to fail
-------------------------------------------

Each of the three new steps of ``make signoff``, and the flat-timing step
with its new targets, was run on build ``r18``'s final layout, which misses
the targets.

* ``scripts/net_detours.py`` (net-detours): ``DETOURS FAIL: 25 nets over
  twice the half-perimeter plus 100 um``, 4 of them clock nets, the longest
  ``_11918_`` at 1,319.9 um against a limit of 1,249.0 um, across the
  descriptors.
* ``scripts/clock_arrivals.tcl`` (clock-arrivals): ``SPREAD FAIL slow top
  registers on clk: 0.588 ns`` and ``SPREAD FAIL fast ...: 0.320 ns``;
  ``CLOCK ARRIVALS FAIL`` at both corners, the partition pins passing
  (0.040 and 0.042 ns).
* ``scripts/release_targets.py`` (release-targets): setup +0.088 ns passed,
  ``FAIL fast-corner hold slack: worst +0.007 ns`` and ``FAIL patch clock
  buffers: 5 clock delay buffers``. With a missing report and an empty
  netlist it failed every line.
* ``scripts/flat_timing.tcl`` (flat-timing), with the release targets:
  ``FLAT FAIL hold fast: WNS 0.007 ns, TNS 0.000 ns, target at least
  0.030 ns`` on ``r18``, setup passing at +0.088 ns.
