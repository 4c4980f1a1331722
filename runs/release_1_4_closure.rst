Spare cells and the Release 1.4 closure
=======================================

Release 1.4 adds spare cell clusters to both levels and a metal revision in
``ID`` (plan, Spare cells and metal revisions). The trials below placed and
routed them from the Release 1.3 flow, each level on its own: the top
against ``r22``'s partition views, the partition in a build folder of its
own. Slack is the flow's own extraction unless a line says sign-off.

Spare placement
---------------

``t24`` (partition) put one cluster at each unit's centre and more until
every register was within 200 um, with no rule for room and no fixed cells.
It routed, but its flow slack fell from ``r22``'s +0.157 to +0.027 ns.

``t25`` (top) stopped in detailed routing::

    [INFO GRT-0012] Found 9 antenna violations.
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net spare_labeler_11_dlygate4sd3_1_0_low

The legalizer had put that spare's tie 133 um away, in the crowded corner
between the vote and label SRAMs, and the later stages moved the cluster
further apart (cells up to 204 um from each other). We took ``dont_touch``
off the tie nets, fixed the clusters after the placement stage's
legalization, and chose sites with room and clear of pins. The review (E2,
E7) then asked for reach by clock and for macro pins in the clearance.

``t26`` (partition) with those rules signed off at +0.018 ns of setup
(``r22``: +0.090 ns) and +0.029 ns of hold. Its worst path was a report
output::

    rpt_data[6]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)   102.02 fF   3.3455
    output30/X (sg13g2_buf_16)                               3.7051
    0.0179   slack (MET)

The register stands at (491.5, 608.6) um in both builds, 282 um from its
buffer at the port field, and its wire there carried 70 fF in ``r22`` and
102 fF in ``t26``. A cluster stood on that wire's way at (336.9, 613.4) um.
``t27`` kept clusters out of a 50 um band along each die edge with ports,
put them in the sparser part of their units and 50 um from every pin, and
still ended at +0.042 ns (``rpt_data[4]``).

Report outputs
--------------

The report outputs were the partition's worst paths in every build (``r22``:
``rpt_data[4]`` +0.090 ns, the next three +0.129 to +0.154 ns), because the
global placer leaves each output register beside the logic that feeds it.
``t31`` moves each output register beside its port buffer after global
placement (``flow/partition/ports.tcl``, 14 registers), so the long wire
falls into the register's own cycle. Sign-off slack of ``t31``: setup
+0.163 ns, hold +0.039 ns at the fast corner.

Top product stage
-----------------

The top lost about 0.6 ns in ``t28`` (clusters as in ``t27``): global route
after repair -0.384 ns, detailed route -0.258 ns, on
``u_core.u_broadcast.product[0][19]``. Two trials without spare cells found
the cause.

====================  ================================  ==================
trial                 netlist                           global route
====================  ================================  ==================
``t29``               Release 1.4 RTL (revision field)  -0.317 ns
``t30``               ``r22``'s                         +0.172 ns, DEFs of
                                                        place, tree and
                                                        global route equal
                                                        to ``r22``'s
====================  ================================  ==================

The spare cells are not the cause. The revision field changed the top's
synthesized netlist, and with it ABC's mapping of the product stage (the
shift's four-way mux behind a four-deep fan-out tree, then 15 x 5
multipliers), which repair at the global route could no longer bring above
-0.3 ns. ``t32`` repaired the tree stage to 0.5 ns instead of 0.25 ns and
reached only -0.256 ns at the global route, since legalization took the
tree stage's result from +0.259 to +0.084 ns.

The RTL now applies the shift by 4k to the sum, as a choice of its bits and
of the rounding constant, so the product stage is the sample straight into
12 x 5 multipliers. ``make normalize-check`` compares the old and the new
form for every sample, reciprocal and shift within the pixel input's
invariants::

    NORMALIZE PASS: 2957482487 inputs compared, 5632452105 outside the invariants, 0 mismatches

With one bit of the field wrong it fails (364,402,251 mismatches). The
sequence of cycles at the ports is unchanged, and the locked testbench
passes. A Yosys SAT proof of the same comparison did not finish in 15
minutes and was not used.

Outline
-------

The Release 1.4 netlist sized the top region at 843.84 um, one site less
than Release 1.3, which would have moved the die, the pin table, the port
budgets and the power sources. The floorplan now keeps the frozen 844.32 um
and stops if the logic ever needs more.

Trial ``t33`` ran the top with the new product stage against ``r22``'s
partition views up to the detailed route: tree stage +0.447 ns, global
route +0.028 ns after repair, detailed route -0.050 ns, on
``u_core.u_labeler.vote_capture[0]`` into the class argmax, with the
broadcast's rounding stage (``product[0][10]`` to ``bc_data[10]``) at
+0.01 ns. It was stopped there for the candidate build ``r23``, whose top
ended at +0.123 ns after the ECO stage (runs/releases.rst, Release 1.4
candidate).

Top re-closure
--------------

``r23``'s top missed its setup target at +0.123 ns on two logic cones, each
about twenty cells deep: the argmax's two 16-bit compares in series
(``vote_capture[42]`` to ``u_argmax.stage_votes[1]``, +0.142 ns) and the
rounding stage, where Yosys built the sum of the four products and then a
second 33-bit adder for the rounding constant (``product[0][11]`` to
``bc_data[10]``, +0.123 ns). No other endpoint was below +0.38 ns. The
argmax now compares the pair winners by choosing one of four upper-against-
lower compares, all made at once, and the rounding constant is a fifth term
of the sum, so the stage has one carry chain. ``make restructure-check``
proves both units equal to ``r23``'s, register by register::

   RESTRUCTURE PASS: sam_label_argmax equals build r23 (148 points)
   RESTRUCTURE PASS: sam_broadcast equals build r23 (423 points)

With a compare turned into ``>=`` and one rounding constant changed it
fails (1 of 148 and 20 of 423 points unproven). The netlist grew by 279
cells and 1.1% of cell area, which the frozen region holds at 56.3% of its
planned utilization (the floorplan stage now stops above 57%).

Each top trial below ran against ``r23``'s partition views at 8 threads.

=========================  ==========  ==========  ==========
flow slack, slow / fast    ``r23``     ``t34``     ``t35``
=========================  ==========  ==========  ==========
tree stage                 +0.444      +0.535      +0.535
global route, repaired     -0.004      +0.269      +0.316
detailed route             -0.098      +0.120      +0.369
ECO round 1, routed        +0.043      +0.206      +0.344
ECO round 2, routed        +0.043      stopped     +0.173
final                      +0.123      +0.351      +0.173
final hold, fast           +0.055      +0.044      +0.060
patch stage cells          1           2           0
=========================  ==========  ==========  ==========

``t34`` is the new RTL with the flow of ``r23``. Its ECO round 1 repaired to
+0.291 ns and came back at +0.206 ns. The worst path was then
``u_merge.third`` to ``u_merge.best_template[5]``, whose last gate, an
``a221oi_1``, drives the 290 um net to a flop that stands beside the class
table it addresses::

   1   0.06   1.22   1.07   8.38 ^ _17297_/Y (sg13g2_a221oi_1)
                                   0.21   slack (MET)

Hold at the fast corner came back at +0.029 ns from +0.070 ns. Round 2
stopped on a net whose guides missed the pin of round 1's antenna diode::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout9622/X' and net 'net9618' at grid (666000, 586800): found route to 1 pins, expected 2

The patch stage then buffered the descriptor SRAM's ``A_DOUT[63]`` (over 85%
of 64 fF) and put a delay cell on the class table's ``A_ADDR[7]``, and its
reroute left +0.351 ns and +0.044 ns, which sign-off confirmed (setup
+0.351 ns, hold +0.044 ns). The two patch cells miss the target of no
patch-stage repair.

``t35`` kept the repairs of the ECO stage through its reroutes: setup to
0.5 ns instead of 0.35 ns, hold at the top to 0.10 ns instead of 0.07 ns
(``r23``'s round 1 had lost 0.056 ns of hold to the reroute), capacitance to
60% of each limit instead of 70%, and a full global route at the start of
round 2 against the missing guides. Round 2 then ran, and the patch stage
had nothing to repair, but round 2's reroute put the same net back at
1.41 ns of slew and +0.173 ns of setup. Its slew was 1.09 to 1.10 ns in the
routes where the path passed, so no setup margin reaches it: the path has
slack to spare until the wire lands on a slower layer.

``t36`` ran from ``t35``'s tree stage and also repairs the top's data nets
to 1.0 ns of slew at the global route and in the ECO stage, with a limit of
1.33 ns set in the flow only (repair_design's margin of 25% makes that
1.0 ns). In ``t35``'s final layout 52 output pins were above 1.0 ns.

=========================  ==========
flow slack, slow / fast    ``t36``
=========================  ==========
global route, repaired     +0.232
detailed route             +0.382
ECO round 1, repaired      +0.507
ECO round 1, routed        +0.412
ECO round 2, routed        +0.369
final                      +0.369
final hold, fast           +0.072
patch stage cells          0
=========================  ==========

Both ECO rounds ran, hold at the fast corner came back at +0.036 ns from
round 1's reroute and at +0.072 ns from round 2's, and the patch stage had
nothing to repair in its three rounds. A sign-off run with ``--record
--only`` on ``t36``'s layout gave setup +0.369 ns, hold +0.072 ns, cell
area 380,403 um2 and 169.7 mW (with ``r23``'s partition sign-off for the
partitions' power), and renewed the top's rows of runs/signoff.csv. Since
the flow did not change after ``t36`` and the partition is ``r23``'s, the
release build repeats ``t36``'s top at 8 threads.

Not run
-------

A trial of both levels together before ``r23``. ``r23`` is the first run of
its commit at both levels.
