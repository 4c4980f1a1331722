Metal-only ECO rehearsal
========================

Each level's rehearsal connects one spare buffer on the branch of its worst
hold endpoint at the fast corner, a change of no function, through the
metal-only ECO stage (``flow/metal_eco.tcl``) on the Release 1.4 candidate's
databases (build ``r23``, commit ``357adb3``). Each was judged by ``signoff
run --only lock,bench,gatesim,equiv,frozen,routing,antenna,drc,lvs,timing``
on its rehearsal configuration, into a folder of its own. We ran the stage
and the sign-off runs by hand with the environment that ``make metal-eco``
sets, from ``r23``'s build folder and the stage at ``bc60d40``, at 4 threads,
in a scratch folder. ``make metal-eco`` itself was not run. Both starts
passed the checksum gate::

   METAL ECO start sam_partition/final.def equals the release, sha256 fcb85f0705f5fff494e77330016d80615bc42847b93f42e73b69159fc0763842
   METAL ECO start tropea_sam/final.def equals the release, sha256 506bf08ed2633451a0e1a8535686d8d632fd7fa580181f3107e90e179429e92f

Partition
---------

``eco/sam_partition_rehearsal.tcl`` puts ``spare_column_1_0_buf_4_0`` on the
scan input branch of ``u_cfg.target[1]`` (sign-off hold +0.039 ns at the
fast corner), about midway between the port buffer ``input20`` and the flop.
A first patch with the nearest spare buffer, 101 um from the flop, broke the
antenna rule on the scan input's rerouted wire::

   Layer: Metal3 ... Cumulative area ratio:  378.97  Required ratio:  200.00 (Cumulative area) (VIOLATED)

``repair_antennas -jumper_only`` did not clear it after the detailed route,
and ahead of it left the two rerouted nets without wires, so the stage now
stops on a violation and the patch splits the wire at a spare instead.

=====================  =====================  =====================
figure                 ``r23``                rehearsal
=====================  =====================  =====================
setup, slow            +0.163 ns              +0.163 ns
hold, fast             +0.039 ns              +0.052 ns
=====================  =====================  =====================

The frozen check gave ``cells_added`` 0, ``cells_removed`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 99, for one spare connected.
All 17 checks passed (frozen 7 of 7: base layers, placement, pins, pin order,
outline, ports and clock tree; drc 3 of 3, lvs 10 of 10, antenna, routing,
timing, equiv, bench and gatesim). The stage took 4 minutes 17 seconds and
the sign-off run 523 s. The router changed the wires of 99 nets for one
spare, the neighbours of the three touched nets included, as OpenROAD does.

Top
---

``eco/tropea_sam_rehearsal.tcl`` puts ``spare_other_0_buf_4_0`` on the
address branch of the descriptor SRAM's ``A_ADDR[4]`` (flow hold +0.06 ns at
the fast corner), between the wire buffer that drives it and the pin. The
stage passed its own checks (no antenna violation, no router marker, every
net with wires) in 3 minutes 59 seconds, and frozen passed 7 of 7 against
the released database (``cells_added`` 0, ``nets_rerouted`` 50). Setup
stayed at +0.123 ns and fast hold went from +0.055 to +0.062 ns. The
sign-off run took 3,085 s and failed::

   SIGNOFF FAIL tropea_sam-rehearsal (not signed off): 12 passed; failed: frozen, routing, drc, lvs, parasitics

=============  ==================================================================
check          item
=============  ==================================================================
routing        clk_u_part1 open: clk_branch_u_part1/X on Metal1 at (837.060,
               655.835) um does not reach u_part1/clk; Min_Area on Metal2 at
               (840.000, 654.360) um
lvs            clk_u_part1 in 3 pieces; inside/sam_partition: no sign-off of
               the partition found for this run
parasitics     clk_u_part1 without parasitics at each corner
drc            M2.d once at (840.00, 654.36) um; metal1_pin_Offgrid 6,144 times,
               first at (3368.42, 1197.94) um
frozen         outline, in this run only (start read from the DEF)
=============  ==================================================================

The stage's detailed route rewired the partition clock branch of
``u_part1`` at the spine's mouth, which the patch did not touch, and left it
open at the partition's pin. The router's own check saw no marker there.
That is the behaviour that the flow's patch stage notes at the partitions'
pins. The stage must hold the wires of the untouched nets (as special nets,
routing only the changed ones) before the top's rehearsal can pass. The
``inside/sam_partition`` item wants the partition's sign-off in the run's
own build folder, which the scratch run did not have. The metal1 pin grid
items come from the kit's extra rules, which this run ran and ``r23``'s
release run left out for its size, so ``r23``'s own GDS was not checked for
them. Frozen passed 7 of 7 when the start was read from the database.

Released wires kept
-------------------

The router had taken up nets that no patch touched: 98 in the partition and
53 at the top, mostly the top's clock branches and their neighbours at the
spine mouth, which it reads against the branches' double spacing on a
reloaded database. Removing the clock tree's own rules for the route (32
nets) or all of them (36) still left a branch open at the mouth, and marking
those nets special stopped the router's write-back with a crash in
``drt::io::Writer::updateDbAccessPoints``. The stage now keeps a copy of
each untouched net's released wire as that net's global wire, which the
router does not read, and puts the copy back wherever the router changed
the wire (commit ``7eb43ae``)::

   METAL ECO released wires put back on 98 of 21256 untouched nets
   METAL ECO released wires put back on 53 of 22996 untouched nets

A copy through ``dbWireGraph`` was tried first and lost the router's patches
and the non-default widths (103 Metal2 and 70 Metal3 minimum-area markers in
the routing check), so the copy is the wire's own encoding.

We then ran ``make metal-eco`` on ``r23``'s build folder (the released
layouts made older with ``make -o``, 4 threads). Both levels passed all 17
checks of the rehearsal configurations:

=====================  ==============  ==============
figure                 partition       top
=====================  ==============  ==============
``cells_added``        0               0
``nets_rerouted``      3               3
setup, slow            +0.163 ns       +0.123 ns
hold, fast             +0.052 ns       +0.064 ns
router violations      0               0
DRC violations         0               0
=====================  ==============  ==============

The whole target took 27 minutes: 4 and 4 minutes for the stages, 9 minutes
for the partition's sign-off run and 10 for the top's. The top's drc found
no pin off the grid, so the 6,144 items of the first top run came from that
run's hand-made stream, not from the stage.

Neighbours of the patch
-----------------------

On trial ``t36``'s layouts, the top of the Release 1.4 build (``t36``'s
checksums below; the release build's are compared in runs/releases.rst), the
top's routing check failed once::

   fail shorts: 1 shorts: net11590 to net9950 on Metal2 at 527.040 229.320 um

``net9950`` is the net that now feeds the spare buffer, and the router had
moved ``net11590`` beside the spare to make room for its new wire, so the
released copy shorted it. A net whose pins lie within 20 um of the touched
nets' pins now keeps the router's wire, and only nets changed away from the
patch get their released wires back (commit ``175cdae``)::

   METAL ECO released wires put back on 84 of 21256 untouched nets; 14 neighbours of the patch keep their new wires
   METAL ECO released wires put back on 32 of 23224 untouched nets; 11 neighbours of the patch keep their new wires

``make metal-eco`` on ``t36``'s build folder (the partition of ``r23``, both
layouts made older with ``make -o``, 4 threads) then passed all 17 checks at
both levels. The top's sign-off run was started again by hand into an empty
folder, since the first run's folder had been removed under it.

=====================  ==============  ==============
figure                 partition       top
=====================  ==============  ==============
``cells_added``        0               0
``nets_rerouted``      17              13
setup, slow            +0.162 ns       +0.370 ns
hold, fast             +0.051 ns       +0.072 ns
router violations      0               0
DRC violations         0               0
=====================  ==============  ==============

The start checksums of that run were::

   fcb85f0705f5fff494e77330016d80615bc42847b93f42e73b69159fc0763842  sam_partition/final.def
   9bb10275bf6adf607d70cc8f00234404847bab7b6104199798a465c9b7939859  sam_partition/final.gds
   45e18cc1c6c833d024ac49d49cfff88e922350622a25d5283195768f2d065662  tropea_sam/final.def
   903785e3fa10777dafaca484c068fd4d23b99052e052ca39303f07e3cd483af9  tropea_sam/final.gds

On the release build
--------------------

``make metal-eco NUM_THREADS=8`` then ran in the release build's own folder
(``r24``, the clone moved on to ``7943d83`` for the stage of ``175cdae`` and
the checksums of ``r24``, its layouts not rebuilt). Both starts passed the
checksum gate against runs/release_checksums.sha256, and both levels passed
all 17 checks of their rehearsal configurations with the figures of the
``t36`` run: partition ``nets_rerouted`` 17, setup +0.162 ns, hold
+0.051 ns; top ``nets_rerouted`` 13, setup +0.370 ns, hold +0.072 ns;
``cells_added`` 0, no router or DRC violation at either level. The target
took 22 minutes, the drc checks 420 s and 549 s of it. The rehearsal is not
released: Release 1.4 is the base.

On the Release 1.5 build
------------------------

``make metal-eco NUM_THREADS=8`` ran in ``r25``'s folder with the same
patches and stage, and with runs/release_checksums.sha256 renewed from
``r25``. The partition's start is ``r24``'s layout byte for byte; the top's
start is the new one::

   METAL ECO start tropea_sam/final.def equals the release, sha256 a233ba33db21c3d8a7fa99497c44fcf0471bcd735b2d094352b55edf4b3175ed
   METAL ECO start tropea_sam/final.gds equals the release, sha256 ec219cc3a9d787de00fa63f7e3b1178f60cd4243d06efdef227024c53f122b7e

Both levels passed all 17 checks of their rehearsal configurations in
1,268 s:

=====================  ==============  ==============
figure                 partition       top
=====================  ==============  ==============
``cells_added``        0               0
``nets_rerouted``      17              13
setup, slow            +0.162 ns       +0.477 ns
hold, fast             +0.051 ns       +0.056 ns
router violations      0               0
DRC violations         0               0
=====================  ==============  ==============

The top's figures follow Release 1.5's own slack (+0.477 and +0.056 ns).
The rehearsal is not released: Release 1.5 is the base.
