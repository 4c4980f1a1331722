Revision 0x02 of the top
========================

Revision 0x02 adds ``IRQ_STATUS[2]`` (``idle``) and its enable
``IRQ_ENABLE[2]`` and raises ``ID[7:0]`` to 0x02, in metal and vias alone on
Release 1.5's top (build ``r25``). The plan is in the plan's section Spare
cells and metal revisions, Revision 0x02, and the review's findings are F1 to
F9 of the design review. The partition does not change.

Trials
------

Trial ``t39`` ran the metal-only stage by make on ``r25``'s final databases,
whose DEF and GDS passed the checksum gate::

   METAL ECO start tropea_sam/final.def equals the release, sha256 a233ba33db21c3d8a7fa99497c44fcf0471bcd735b2d094352b55edf4b3175ed
   METAL ECO start tropea_sam/final.gds equals the release, sha256 ec219cc3a9d787de00fa63f7e3b1178f60cd4243d06efdef227024c53f122b7e

Each patch was judged first at global route (``METAL_ECO_STOP=global_route``,
6 s), on the slack through each new net with the global routes' parasitics.
The design-wide figures of that estimate (hold -0.368 ns slow, -0.148 ns
fast) come from the router's estimate of every net, not from the patch: the
released layout reads +0.056 ns at the fast corner after extraction.

==========  ================================================  =========================================
trial       patch                                             result
==========  ================================================  =========================================
``t39a``    ``apb_addr[4]`` and ``[2]`` from ``net11877``     global route: every new net's setup at
            and ``net11881``                                  least +5.03 ns, hold at least +0.205 ns
                                                              (fast); final: routed clean in 2.7
                                                              minutes, but sign-off electrical failed:
                                                              ``fanout11881/X 9 (at most 8)``,
                                                              ``fanout11885/X 9 (at most 8)``
``t39b``    the same from ``net11878`` (4 loads) and          global route: setup at least +5.03 ns,
            ``net7148`` (3 loads)                             hold at least +0.205 ns; final: routed
                                                              clean in 2.8 minutes, see below
==========  ================================================  =========================================

The two fan-out buffers of ``apb_addr[4]`` and ``apb_addr[2]`` that the first
patch tapped already drove Liberty's limit of 8, which the stage does not
check. The second patch takes the other fan-out buffer of ``apb_addr[4]`` and
the input buffer of ``apb_addr[2]``.

Trial ``t39b``
--------------

The stage connected 10 spares of cluster ``apb_0`` and touched 37 nets:

* 10 new nets (``revision_02_*``);
* 13 released nets that gained or lost a pin: ``u_apb.idle_seen``,
  ``u_apb.core_reset_seen``, ``u_apb.u_core_reset_sync.stage1``,
  ``apb_rst_n``, ``net11469`` (``scan_en``), ``net11878`` (``apb_addr[4]``),
  ``net7148`` (``apb_addr[2]``), ``net7180`` (``apb_wdata[2]``),
  ``_05806_``, ``_09914_``, ``_09924_``, ``_00001_`` and ``_00081_``, which
  the register ``apb_rdata[2]`` left;
* the 4 tie nets of revision bits 0 and 1;
* the 10 tie nets of the used spares, 9 of them left with no load and
  ``nor2_1_1``'s still holding its B input.

The router took up the released wires of 42 nets in all. 36 untouched nets got their released wires
back: the 35 clock nets of the top's trunk, taps, gated branches and
partition branches (``clk_u_part0`` to ``clk_u_part3``, ``clk_tap_net_*``,
``clknet_*``, ``clknet_0_pclk``) and ``rpt_data[14]``. Six neighbours within
20 um of the patch's pins kept new wires:

================================  ====================  ====================
net                               released (um, parts)  revision (um, parts)
================================  ====================  ====================
``pclk``                          364.66, 84            364.66, 87
``u_core_reset_flag.stage1``      171.43, 112           171.43, 97
``u_apb.framing_seen``            52.99, 97             53.95, 127
``net7219``                       191.74, 103           191.00, 79
``_09935_``                       19.23, 89             18.27, 91
``_01522_``                       5.40, 30              4.09, 37
================================  ====================  ====================

The stage found no antenna violation and no router marker, and every net had
wires. The frozen check gave ``cells_added`` 0, ``cells_removed`` 0,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 42. Equivalence
with the synthesis of the revision's RTL proved 101 of 101 outputs and 2,328
of 2,328 registers' next states, clocks and resets, with ``points.txt``
empty.

Paths through the change, slack in ns on the extracted layout of ``t39b``
(setup at the slow corner, hold at the fast corner):

===============================  ======  ====  ================================
new net                          setup   hold  hold endpoint
===============================  ======  ====  ================================
``revision_02_irq_enable_2``     18.235  0.196 ``u_apb.req_wdata[2]`` scan input
``revision_02_irq_enable_2_next`` 8.017  0.191 the new register's D
``revision_02_idle_seen_n``      17.895  0.356 ``u_apb.irq``
``revision_02_idle_status``      17.817  0.356 ``u_apb.irq``
``revision_02_irq_next_n``       18.007  0.290 ``u_apb.irq``
``revision_02_irq_next``         18.007  0.290 ``u_apb.irq``
``revision_02_word_select``       7.806  0.307 ``u_apb.apb_rdata[2]``
``revision_02_word``              9.265  0.327 ``u_apb.apb_rdata[2]``
``revision_02_word_n``            9.265  0.327 ``u_apb.apb_rdata[2]``
``revision_02_read_next``         4.553  0.307 ``u_apb.apb_rdata[2]``
===============================  ======  ====  ================================

The revision's sign-off configuration passed every check on ``t39b`` over
four runs of ``signoff run`` (the layout and logic checks, then the bench,
coverage, mutants, gatesim, power and IR, then drc, lvs and levels once the
partition's own sign-off of ``r25`` was in the build folder). The first drc
run, without that sign-off, checked inside the partition and reported
6,144 ``metal1_pin_Offgrid`` markers there, which the partition's own run
had judged. drc passed 3 of 3 (546 s) and lvs 14 of 14 (231 s).

The worst path of the whole top is unchanged: setup +0.477 ns and fast hold
+0.056 ns, as ``r25``. Flat timing gave setup +0.171 ns and fast hold
+0.056 ns, as ``r25``, with the new register's removal arc the worst removal
at both corners (+0.815 ns slow, +0.282 ns fast). The scan flush traced
chain 5 with 98 flops and passed, and the spare-cell measurement counted 550
spares left of 560 (3.58% of the synthesized cells). One register,
``u_apb.req_wdata[14]``, lost its whole cluster in reach: its nearest whole
cluster on ``pclk`` is now ``other_1`` at 255.1 um.

The bench
---------

The revision's bench is the released bench with
``eco/tropea_sam_revision_02_tb.patch``, whose header names the four
expectations that the revision changes, and a new run ``+test=idle_irq``. On
the revision 0x02 RTL all 12 runs passed (``idle_irq``: 3,879 checks). On the
released RTL (revision 0x01) the bench failed 5 of its 16 items:

* config, 5 failures: ``ID is 0x53414d01, expected 0x53414d02``,
  ``IRQ_STATUS is 0x0, expected 0x4``, ``IRQ_ENABLE unused bits is 0x0,
  expected 0x4``, ``IRQ_ENABLE through address bits 1:0 is 0x3, expected 0x7``
* fill, 5 failures, such as ``after fill: IRQ_STATUS is 0x3, expected 0x7``
* framing, 3 failures, such as ``after framing case: IRQ_STATUS is 0x2,
  expected 0x6``
* resets, 12 failures: ``ID read in the first cycle after reset fails``
* idle_irq, 37 failures, such as ``IRQ_ENABLE write of 00000004: irq is 0x0,
  expected 0x1``

Release build
-------------

Build ``r27`` (``make signoff`` at ``553e793``, Release 1.6) rebuilt Release
1.5 byte for byte and made the revision's layout, which equals ``t39b``'s
byte for byte, and its revision steps all passed (runs/releases.rst). Beside
the Release 1.5 top of the same build, one worst path moved by more than
0.02 ns: in shift mode the worst setup path at both corners now ends at
``u_apb.apb_rdata[2]`` through the revision's ``o21ai_1_0`` (from
``u_core_port.ack_error``, +4.885 to +4.553 ns slow and +6.387 to +6.315 ns
fast), where Release 1.5's ended at ``apb_rdata[5]``. Its excerpts are in
`the revision's worst paths <revision_02_paths.rst>`_. The worst removal
arc of the APB reset is now the new register's, fed from the reset root
(+0.815 ns slow, +0.282 ns fast, against Release 1.5's +0.764 and
+0.270 ns at ``u_apb.u_framing_sync.stage1``).

The command's gate-level runs of the bench use no cell or wire delays, so
the revision's bench on the routed netlist checks its function from four
start states, and the timing at the slow and fast corners rests on the
sign-off static timing. No simulation with delays from the layout was run.
The model holds no APB register, so the revision changes neither the model
nor the case generator.

Picture
-------

``pictures/revision_02_patch_site.png`` shows the south-west corner of the
top (0 to 250 um by 0 to 260 um): the used spares in red and the touched
nets, tie nets aside, in black, over the cell outlines and the pixel buffer
SRAM.
