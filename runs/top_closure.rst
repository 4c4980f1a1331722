Top closure without useful skew
===============================

Release 1.2 (build ``r19``) met setup at the top only by clocking the pixel
input's squarer and sum about 0.3 ns late, which spread the top's registers
over 0.500 ns at the slow corner against the 0.25 ns target. Release 1.3
removes the long paths at their cause instead, with the partition, the
arrangement and the constraint set unchanged.

Causes in ``r19``
-----------------

We read the top's sign-off reports of ``r19`` and of ``r19a`` (the same
arrangement without the skew) and timed ``r19``'s final top at the slow
corner with its extracted wires.

* ``in_data`` to ``square`` (12 x 12 partial products in one cycle) missed
  by 0.194 ns in ``r19a``. Each ``in_data`` bit drove five fanout buffers in
  series before the partial products.
* ``desc_acc[16]`` to ``desc_acc[30]`` (+0.090 ns) is the descriptor join's
  choice of the earlier first line: two 16-bit subtractions (the ages) and a
  16-bit compare in series, 23 cells of 0.15 ns or more. Its first cell was
  ``hold16071``, a hold buffer that the ECO stage put on the register's
  output net ahead of a fanout buffer that fed both the logic and the
  descriptor SRAM, since hold was repaired with no setup margin.
* The patch stage added five ``sg13g2_buf_8`` on the pixel buffer's read
  data. The ``sample`` registers stood 180 to 240 um from the pins, several
  behind wire buffers up to 280 um away, and the routed nets came to
  0.07 pF against the SRAM's 64 fF limit.
* The ECO stage repaired setup to 0.15 ns and the reroute took up to
  0.14 ns of it back (``+0.154`` repaired, ``+0.014`` routed).

Changes
-------

* RTL (``3abaf0e``): the squarer is split on the sample's 6-bit halves,
  ``x^2 = 4096h^2 + 128hl + l^2``. The three 6 x 6 products are registered
  where the square was, and added into the sum in the next cycle, so every
  cycle at the ports stays as it was. The first-line choice is three
  compares side by side (each first line against the current line, and the
  two first lines against each other). Both were proven equal to the old
  expressions for every input by SAT in Yosys, and a bad copy of the compare
  was seen to fail the proof.
* Flow (``eabcca0``), top only: no useful skew; setup repaired to 0.25 ns at
  placement and the tree and 0.35 ns at global route and in the ECO stage;
  hold repaired with a setup margin of 0.5 ns, so that a hold cell goes on
  an SRAM's own branch; ``repair_design -cap_margin 20`` at global route and
  in the ECO stage; the ECO stage passes the top on unchanged only at
  0.2 ns. The partition's settings are the same values as before, and its
  final DEF is unchanged.
* ``scripts/release_targets.py`` asks for +0.20 ns of top setup. On
  ``r19``'s report it printed ``FAIL setup slack: worst +0.090 ns
  (setup_slack_func_slow_1p08V_125C_ns), target at least +0.200 ns``.

A review of these changes before layout found three faults (design review,
D1 to D3): the first hold margin of 0.25 ns and the first setup margins of
0.3 ns were too small, and the documents still described the skew. Both
margins were raised before the trial's clock stage.

Trial t22
---------

Trial ``t22`` ran the top at ``eabcca0`` from synthesis to GDS at 8 threads
on ``r19``'s partition, then ``clock-arrivals``, ``net-detours`` and the
command's timing groups (``corners``, ``parasitics``, ``slack``, ``clocks``,
``electrical``). The release build ``r21`` repeated it: its top synthesis,
placement and global-route DEF are equal to ``t22``'s byte for byte.

Setup at the slow corner, from the stage logs (estimated wires up to global
route, extracted after):

=========================================  ===========  ===========
stage                                      ``r19``      ``t22``
=========================================  ===========  ===========
clock tree, after repair                   -0.398 ns    +0.223 ns
global route, before and after repair      -0.954 ns,   -0.577 ns,
                                           -0.207 ns    +0.167 ns
detailed route                             -0.437 ns    +0.327 ns
ECO round 1, repaired                      +0.153 ns    +0.350 ns
ECO round 2, input and repaired            +0.068 ns,   +0.287 ns,
                                           +0.154 ns    +0.360 ns
patch stage, input                         +0.014 ns    +0.348 ns
final (flow)                               +0.090 ns    +0.349 ns
sign-off, top                              +0.090 ns    +0.349 ns
sign-off hold, fast corner                 +0.042 ns    +0.069 ns
=========================================  ===========  ===========

* The squarer and the descriptor join left the worst paths. At global
  route the worst were the broadcast's products (``shift_use`` to
  ``product[3]``, +0.17 ns) and the argmax stage (+0.26 ns).
* Hold cells: 1,355 in all (``r19`` 1,426). After detailed routing none of
  the 1,247 then placed lay on a path with less than +0.72 ns of setup
  (worst setup slack at each hold cell's output, on the routed wires).
* Clock arrivals (``scripts/clock_arrivals.tcl``): top registers on ``clk``
  within 0.159 ns at the slow corner and 0.080 ns at the fast one
  (``r19``: 0.500 ns and 0.215 ns); partition pins 0.036 ns apart at the
  fast corner.
* Net detours: none over the limit; no net with pins on both sides of an
  SRAM (``r19``: 1).
* The patch stage added no clock cell and four ``sg13g2_buf_8``, all on SRAM
  pins inside its own guard band of 15%, none over a limit: descriptor
  read data ``A_DOUT[60]`` (54.5 fF) and, after that round's reroute,
  ``A_DOUT[62]``; pixel buffer read data ``B_DOUT[9]`` (54.8 fF); the label
  SRAM's ``B_MEN`` (0.514 ns of slew against 0.506 ns). The capacitance
  margin before routing is 20% of the Liberty limit, and the guard band
  counts from 64 fF, so routing that lengthens a net by a few percent still
  reaches it. Placing the capture flops at the SRAM pins was not tried.

Not run on ``t22``: the command's other groups (bench, layout, decks, power),
flat timing and the port budgets. Build ``r21`` ran them on the same layout.

Build r21
---------

``r21`` is the clean ``make signoff`` at ``eabcca0`` (runs/releases.rst). Its
partition DEF equals ``r19``'s and its top DEF equals ``t22``'s. The
release-targets step passed on the top's own sign-off report::

   PASS setup slack: worst +0.349 ns (setup_slack_func_slow_1p08V_125C_ns), target at least +0.200 ns
   PASS fast-corner hold slack: worst +0.069 ns (hold_slack_func_fast_1p32V_m40C_ns), target at least +0.030 ns
   PASS patch clock buffers: 0 clock delay buffers from the patch stage

Flat timing gave +0.178 ns of setup and +0.065 ns of hold at the fast corner,
and the 148 partition ports all met their budgets. The worst setup path is
now the broadcast's product stage (``recip_use[14]`` to ``product[2][16]``,
+0.349 ns), and the worst slow-corner hold path runs from ``desc_acc[46]``
through its hold cell straight into the descriptor SRAM
(runs/top_closure_paths.rst). The top's sign-off failed only on its
configuration: the power sources named the strap ends of ``r19``'s wider die,
and the record held ``r18``'s slack. Both were renewed from ``r21`` in
``51f3f49``, and ``ir`` then passed at 0.399% and 0.389%.

Trial t23: SRAM pin margins
---------------------------

``r21``'s patch stage buffered four SRAM pins that were inside its own guard
band (15% below a limit) but over nothing. The cause is the margin before
routing: 20% on capacitance alone, against routed wires a few percent longer
than the global route's estimate, and no margin on slew, where the label
SRAM's ``B_MEN`` came to 0.514 ns against the band's 0.506 ns. The top now
repairs capacitance to 70% and slew to 75% of each limit at global route and
in the ECO stage (``repair_design -cap_margin 30 -slew_margin 25``).

Trial ``t23`` ran the top from ``t22``'s clock stage (the change starts at
global route) to GDS at 8 threads, then ``clock-arrivals``, ``net-detours``
and the command's ``corners``, ``parasitics``, ``slack``, ``clocks``,
``electrical`` and ``routing`` groups, all of which passed.

=========================================  ===========  ===========
figure                                     ``r21``      ``t23``
=========================================  ===========  ===========
buffers of the global route's repair_design  14         21
detailed route, setup                      +0.327 ns    +0.343 ns
ECO round 2, input                         +0.287 ns    +0.319 ns
patch stage repairs (three rounds)         4            none
sign-off setup, top                        +0.349 ns    +0.380 ns
sign-off hold, fast corner                 +0.069 ns    +0.064 ns
register spread, slow and fast             0.159,       0.154,
                                           0.080 ns     0.080 ns
partition pins apart, slow and fast        0.029,       0.040,
                                           0.036 ns     0.038 ns
nets over the detour limit; across an SRAM 0; 0         0; 0
hold cells                                 1,355        1,362
=========================================  ===========  ===========

The patch stage printed ``PATCH round 1: nothing to repair`` in each of its
three rounds. Not run on ``t23``: the command's bench, layout and deck
groups, power and IR, flat timing and the port budgets.

Build r22: Release 1.3
----------------------

``r22`` is the clean ``make signoff`` at ``54e4288``, which holds the SRAM
pin margins of ``t23`` (runs/releases.rst). Its clock stage left four cells
mirrored against ``r21``'s (the last detailed placement ended at 1,055,462.7 um
of estimated wire against 1,055,466.1 um), and its global route and every later stage
gave DEFs equal to ``t23``'s byte for byte. The patch stage printed
``PATCH round 1: nothing to repair`` in each of its three rounds. The
release-targets step read the top's own sign-off report::

   PASS setup slack: worst +0.380 ns (setup_slack_func_slow_1p08V_125C_ns), target at least +0.200 ns
   PASS fast-corner hold slack: worst +0.064 ns (hold_slack_shift_fast_1p32V_m40C_ns), target at least +0.030 ns
   PASS patch clock buffers: 0 clock delay buffers from the patch stage

and the clock-arrivals step::

   SPREAD PASS slow top registers on clk: 0.154 ns, target at most 0.250 ns
   SPREAD PASS fast top registers on clk: 0.080 ns, target at most 0.250 ns
   SPREAD PASS slow partition clock pins: 0.040 ns, target at most 0.100 ns
   SPREAD PASS fast partition clock pins: 0.038 ns, target at most 0.100 ns

Flat timing gave +0.179 ns of setup and +0.064 ns of hold at the fast corner.
The worst setup path is still the broadcast's product stage, now from
``shift_use[0]`` to ``product[3][15]`` (+0.380 ns), and the worst fast-corner
hold path is ``creg_wdata[13]`` into the class table's SRAM (+0.064 ns), with
no hold cell on any of the 20 worst setup paths
(runs/release_1_3_paths.rst).
