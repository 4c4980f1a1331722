Lower-power spin
================

Release 1.6 draws 35.23 mW in each partition and 169.70 mW for the block
(build r30, the sign-off power check at the typical corner in ``func`` on the
workload windows). The spin must bring them to 31.7 and 152.7 mW with every
other target held. The breakdown by group, kind and unit is in the `power
breakdown <power_breakdown.rst>`_, generated from r30's power tables.

The largest avoidable part was the clock trees: 8.10 mW in the partition and
15.75 mW at the top, almost all ``sg13g2_buf_16``. The tree builder takes the
root buffer for the upper levels of every net's tree and for the first level
of each tree behind a clock gate, which drives the registers, so a
``buf_16`` root put ``buf_16`` leaves on every gated slot of the MAC
columns. The next line at the top was its registers (12.22 mW), of which 5.6
mW sat in 1,040 registers of groups that share a load enable and hold their
value for most cycles.

Estimates before routing
------------------------

``scripts/power_estimate.tcl`` reads a stage's database at the typical
corner, annotates every output pin and input port that the activity file of a
sign-off power run names, lets the timer propagate the rest and reports power
with wires estimated from placement. On build r30 it gave:

========================  =========  ==================
database                  estimate   sign-off power
========================  =========  ==================
partition, routed         35.1 mW    35.23 mW
partition, tree stage     35.3 mW
top's own, tree stage     29.0 mW    28.8 mW (169.70 less four partitions)
========================  =========  ==================

Nets that synthesis renames get no annotation. At the top the fold of
revision 0x02 renamed about 8,800 of them, so the top's SRAMs read 6.5 mW
there against 0.3 mW in sign-off, and only the clock and register groups of
the top's estimates are compared below.

Partition tree (trials t44a to t44h)
------------------------------------

Each trial reran the tree stage from r30's placed partition with one
``clock_tree_synthesis`` line changed, and was estimated with r30's activity.
Insertion is the stage's own figure at the slow corner.

=======  ==========  ==========  ==========  =======  =========  ========  ========
trial    root        above       leaves      spacing  insertion  clock     total
                     leaves                  (um)     (ns)       (mW)      (mW)
=======  ==========  ==========  ==========  =======  =========  ========  ========
r30      buf_16      buf_16      buf_16      100      1.680      8.36      35.3
t44a     buf_16      buf_8       buf_4       100      1.883      5.53      32.4
t44b     buf_8       buf_4       buf_2       100      2.282      3.90      30.7
t44c     buf_16      buf_4       buf_4       200      1.846      5.43      32.2
t44d     buf_16      buf_4       buf_2       200      1.976      5.27      32.1
t44e     buf_16      buf_8       buf_4       200      1.706      5.36      32.2
t44f     buf_8       buf_8       buf_4       200      1.676      4.12      30.9
t44g     buf_8       buf_4       buf_4       200      1.822      4.07      30.9
t44h     buf_8       buf_8       buf_2       200      1.801      3.87      30.7
=======  ==========  ==========  ==========  =======  =========  ========  ========

With a ``buf_16`` root, 203 of the 259 leaves stayed ``buf_16`` (the first
level under each clock gate) and the delay buffers too, so t44a, t44c to t44e
saved only 3 mW. A ``buf_8`` root takes them to ``buf_8``. Smaller buffers
above the leaves lengthen the insertion (t44b: 2.28 ns against the 2.0 ns
target), and buffers every 200 um in place of 100 um take two to four levels
out of the root wire. Trial t44f keeps r30's insertion and draws 4.1 mW of
clock, and the flow takes it. t44g and t44h save 0.05 to 0.25 mW more for
0.13 to 0.15 ns more insertion.

Trial t44f was taken on to the routed partition. Its ECO stage stopped in
round 1::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout1937/X' and net 'net1932' at grid (860400, 442800): found route to 1 pins, expected 8

in the last design repair, before any change, also after the changed nets
were routed globally again. That pass now reports the stop and the round goes
on, and the second round and the patch stage repair what it left.

Top clock gates (trials t45a to t45e)
-------------------------------------

Synthesis put 43 clock gates (``sg13g2_slgcp_1``, test enable joined to
``scan_en`` after Yosys's ``clockgate`` pass) on the top's groups of at least
eight registers sharing a load enable, 1,040 registers in all, and the top was
placed and its tree built from r30's partition views. The top's clock stage
judges its registers' spread on the estimate, 0.25 ns at most:

=======  ================================================  ==========  ==========
trial    gates in the tree                                 spread      spread
                                                           slow (ns)   fast (ns)
=======  ================================================  ==========  ==========
t45a     hung on leaves by the tree builder                0.576       0.248
t45b     t45a, each late gate moved up a level             0.711       0.311
t45c     on feed buffers from the taps, 8 a feed           0.352       0.170
t45d     gates with two-level trees on the tap itself      0.490       0.222
t45e     feeds on the taps' input, a delay ahead of each   0.299       0.218
         early gate, part delays ahead of the feeds
=======  ================================================  ==========  ==========

In t45a the gated registers followed their part's other registers by up to
0.34 ns on average for one gate, the gate and its own tree standing after a
leaf. In t45e every gate was within 0.05 ns of its part when balanced, but
the trunk balance, the timing repair and legalization moved them again, and
one gate's own 44 registers spread over 0.075 ns. The review found the same
lateness and three more faults (design review H1 to H4). The targets hold
without the gates, so the spin leaves them out.

Top tree (trial t45f)
---------------------

Trial t45f is the spin's top without clock gates, with the partition's
buffers in its part trees, placed from r30's partition views. At the tree
stage:

=======================  ==========  ==========
figure                   r30         t45f
=======================  ==========  ==========
insertion, slow          2.511 ns    2.538 ns
registers' spread, slow  0.131 ns    0.139 ns
registers' spread, fast  0.077 ns    0.062 ns
tree cells               789         763
clock estimate           16.0 mW     7.7 mW
register estimate        12.2 mW     11.1 mW
=======================  ==========  ==========
