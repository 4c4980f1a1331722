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
net routed) in 3 minutes 59 seconds, and frozen passed 7 of 7 against the
released database. The sign-off run failed::

   FAIL  routing      4 of 6 items passed
   FAIL  lvs          13 of 15 items passed
   FAIL  parasitics   0 of 3 items passed

The routing check found one minimum-area violation on the partition clock
branch ``clk_u_part1`` at (840.000, 654.360) um, the spine's mouth, which
the stage's detailed route rewired although the patch did not touch it. The
first run also failed frozen on the outline, because it read the start from
the DEF (fixed in the rehearsal configurations).
