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
