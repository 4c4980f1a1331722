Flat timing
===========

Sign-off times the top with the partition's Liberty view, so paths that cross a
partition edge are only seen whole in a flat run. ``make flat-timing`` links the
top's netlist with the partition's netlist under all four instances, reads each
level's parasitics (the partition's under each instance path) and the top's
constraints in ``func``, one session for each corner. ``make port-budgets``
then holds every port of the four instances to its budget, in a table that is
generated with the run records.

First runs
----------

The first figures are on mixed databases, so the top's side of them is an
estimate. The partition is routed (``final``), with its own extraction scaled
to each corner as the flow does (capacitance times 1.12 and 0.88). The top was
not yet routed, and its netlist and SPEF were written for these runs from two
of its databases, with parasitics estimated by ``estimate_parasitics`` and
scaled the same way:

* run A, the top after the clock tree (``cts.odb``), estimated from placement;
* run B, a later top after global routing (``global_route.odb``, with a new
  clock tree), estimated from the global routes.

.. list-table::
   :header-rows: 1

   * - run
     - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - hold TNS (ns)
   * - A
     - slow
     - -1.057
     - -81.34
     - 0.115
     - 0
   * - A
     - fast
     - 1.909
     - 0
     - -0.019
     - -0.046
   * - B
     - slow
     - -2.691
     - -107.33
     - -0.677
     - -1.966
   * - B
     - fast
     - 1.039
     - 0
     - -0.963
     - -16.20

The worst setup path of run B lies inside the top (``u_core.u_labeler``), as
expected at global routing. The worst path across each partition edge, setup
at the slow corner and hold at the fast corner, was:

.. list-table::
   :header-rows: 1

   * - run
     - instance
     - inputs setup (ns)
     - inputs hold (ns)
     - ``rpt_data`` setup (ns)
     - ``rpt_data`` hold (ns)
   * - A
     - ``u_part0``
     - 1.589
     - 0.273
     - -0.150
     - 0.597
   * - A
     - ``u_part1``
     - 2.382
     - 0.265
     - -0.080
     - 0.651
   * - A
     - ``u_part2``
     - -0.285
     - 0.201
     - -1.057
     - 1.598
   * - A
     - ``u_part3``
     - 2.899
     - 0.203
     - -0.882
     - 1.573
   * - B
     - ``u_part0``
     - 1.601
     - 0.066
     - 0.056
     - 0.689
   * - B
     - ``u_part1``
     - 2.870
     - 0.091
     - -0.112
     - 0.711
   * - B
     - ``u_part2``
     - 0.536
     - 0.427
     - -0.159
     - 0.805
   * - B
     - ``u_part3``
     - 4.536
     - -0.963
     - -1.246
     - 1.920

The port table (port budgets before the rebudget) was generated from run B.

Findings
--------

The report digits bind, as expected. The worst path of run A runs from the
report register of the far pair into the merge::

  Startpoint: u_part2/rpt_data[8]$_DFF_PN0_
     0.66    4.25 ^ u_part2/rpt_data[8]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     0.82    5.09 ^ u_part2/output32/X (sg13g2_buf_2)
     0.58    5.67 ^ rebuffer4930/A (sg13g2_buf_16)
     ...     (the merge compare)
            -1.057   slack (VIOLATED)

The output buffer is an ``sg13g2_buf_2`` that drives 0.34 pF of the top's wire,
where the budget assumes 10 fF. The partition's own part of ``rpt_data`` is
therefore 1.08 to 1.76 ns after the mean clock arrival in run A, against the
1.079 ns that a 6.0 ns budget leaves. Every ``rpt_data`` port is outside its
budget in run A, and 43 of the 48 in run B. The rebudget has to start from the
real load on these ports, or the partition has to drive them harder.

In run A, ``scan_in[2]`` of the top reaches the scan input of ``u_part2``
0.285 ns late in ``func``. The top's scan inputs carry the pixel budget of
2.9 ns in this mode, and this chain runs across the die to the far pair.

The partitions' registers are clocked later than the top's, and the pairs move
against each other:

.. list-table::
   :header-rows: 1

   * - registers
     - run A, slow (ns)
     - run A, fast (ns)
     - run B, slow (ns)
     - run B, fast (ns)
   * - top
     - 2.941
     - 1.307
     - 2.725
     - 1.203
   * - ``u_part0``
     - 3.449
     - 1.416
     - 3.114
     - 1.413
   * - ``u_part1``
     - 3.443
     - 1.414
     - 3.087
     - 1.390
   * - ``u_part2``
     - 3.367
     - 1.778
     - 2.633
     - 1.252
   * - ``u_part3``
     - 3.365
     - 1.777
     - 4.117
     - 2.437

In run A the top's branches to the near pair end in ``sg13g2_dlygate4sd1_1``
and those to the far pair in ``sg13g2_buf_16``, and the two scale differently
between corners. The far pair is 0.08 ns ahead of the near pair at the slow
corner and 0.36 ns behind it at the fast corner. The hold miss of run A lies
inside ``u_part2``, on a shift path (``g_column[7].u_column.g_slot[3].acc[3]``
to the ``SCD`` pin of ``product[5]``).

In run B the clock net into ``u_part3`` (``clk_u_part3``) has 13.9 kOhm in its
global routes, against 1.2 kOhm into ``u_part2``. Its slew at the first clock
buffer inside the instance is 2.8 ns and the wire takes 1.47 ns, so ``u_part3``
is clocked 1.5 ns after ``u_part2`` at the slow corner. The scan chain from
``u_part2`` into ``u_part3`` then misses hold by 0.963 ns at the fast corner,
and the top's inputs reach ``u_part3`` up to 0.99 ns before its mean clock
arrival, below the budget's minimum of 0.

The SPEF reader missed nodes on clock nets of the top, 83 on eight nets in run
A and 163 on six in run B (``clk_trunk_0`` to ``clk_trunk_3``, ``clk_delay_0``
to ``clk_delay_3``). These nets carry the names of the buffers that drive them,
and the reader takes ``NAME:N`` as pin ``N`` of instance ``NAME``. An extracted
SPEF names its nodes the same way, so the top's final parasitics will lose
these nets too until the nets are renamed.

In the flat session the top's constraints pick their reference register
(``at_mean_arrival``) among all registers, the partitions' included. The top's
own port budgets therefore count from a slightly different register here than
in the top's sign-off, which sees the partitions as Liberty views.

Not run
-------

The ``shift`` mode was not timed flat. The top was not routed, so no figure
here rests on extracted parasitics of both levels, and neither run is the
first flat run with extraction that the rebudget waits for.

Routed levels
-------------

Both levels routed to GDS: the partition's third route (flow ``3548df4``,
``final`` with its own extraction) and the top's route of ``6cbf09e`` and
``f95dbcf`` with the RTL of ``a9f9126`` (after its ECO stage). Every SPEF node
was found.

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS / TNS (ns)
     - hold WNS / TNS (ns)
     - recovery / removal WNS (ns)
   * - slow
     - -0.048 / -0.077
     - +0.149 / 0
     - +2.023 / +0.747
   * - fast
     - +1.978 / 0
     - -0.016 / -0.016
     - +5.284 / +0.252

::

  FLAT FAIL setup slow: WNS -0.048 ns, TNS -0.077 ns
    worst setup path: u_core.u_labeler.label_capture[3]$_DFF_P_/Q -> u_core.u_labeler.action[4]$_DFF_PN0_/D
  FLAT FAIL hold fast: WNS -0.016 ns, TNS -0.016 ns
    worst hold path: u_part2/u_seq.step[2]$_DFF_PN0_/Q -> u_part2/u_sram_b.u_macro/A_ADDR[0]
  clock clk: top registers mean 2.674 ns (2219 registers)
  clock clk: u_part0 registers mean 2.660 ns, spread 0.311 ns (2268 registers)
  clock clk: u_part1 registers mean 2.657 ns, spread 0.311 ns (2268 registers)
  clock clk: u_part2 registers mean 2.926 ns, spread 0.311 ns (2268 registers)
  clock clk: u_part3 registers mean 2.666 ns, spread 0.311 ns (2268 registers)

The setup miss is the top's own, and sign-off of the top gives the same
figure. The hold miss lies inside ``u_part2``, whose own sign-off gives
+0.021 ns at the fast corner. Its clock arrives 0.27 ns after the other
three instances' (its branch was routed longer than the tree builder
estimated), and with the slower edge at its pin the path into the SRAM lost
0.037 ns. Recovery and removal, which the review asked for (finding 7), pass
in every instance. Within the partition alone they are +3.287 / +1.778 ns at
the slow corner and +0.583 ns of removal at the fast one, from the port reset
flop ``rst_n_q``.

The partition now repairs hold to 0.10 ns instead of 0.05 ns, and the
rebudget of the scan ports follows this run (runs/port_budgets.rst). Neither
has been through a flat run yet.

After the rebudget
------------------

Both levels built again with the rebudgeted constraints (partition flow
``6dfb343``, top flow of ``6dfb343`` and the RTL of ``dc6b0c0``). Every port
of the four instances is now inside its budget (runs/port_budgets_after.rst).
The flat run:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS / TNS (ns)
     - hold WNS / TNS (ns)
     - recovery / removal WNS (ns)
   * - slow
     - -0.346 / -2.631
     - +0.120 / 0
     - +1.371 / +0.847
   * - fast
     - +1.844 / 0
     - -0.043 / -0.191
     - +5.188 / +0.289

::

  FLAT FAIL setup slow: WNS -0.346 ns, TNS -2.631 ns
    worst setup path: u_core.u_labeler.label_capture[1]$_DFF_P_/Q -> u_core.u_labeler.target[4]$_DFFE_PN0P_/D
  FLAT FAIL hold fast: WNS -0.043 ns, TNS -0.191 ns
    worst hold path: u_core.u_labeler.u_record.head[61]$_DFFE_PP_/Q -> rec_data[61]

The hold miss inside ``u_part2`` is gone with the partition's larger hold
margin. Both misses left are the top's own: the labeler's label capture into
its action decode, where a small gate drives 0.13 pF after routing (the ECO
stage took it from -0.659 to -0.346 ns only), and the record outputs' hold
against their 0 ns minimum budget. The top's route is worse in setup than the
one before (-0.048 ns); why has not been analysed.

Correlation with the top's sign-off
-----------------------------------

The flat run reads each level's flow extraction (``final_slow.spef`` and
``final_fast.spef``), while the top's sign-off extracts the top again on its
own and times the partitions by their Liberty views. Paths that start and end
on the top's own registers or SRAMs see neither partition, so both runs must
give them the same slack. We compared them on the development build r9: the
flat run of ``make flat-timing BUILD=build/r9`` (``build/r9/flat``) against
the top's sign-off of the same build (``build/r9/signoff_top``), in ``func``.

``scripts/flat_correlation.py`` takes the ten worst endpoints of the sign-off
at each corner (setup at ``slow_1p08V_125C``, hold at ``fast_1p32V_m40C``)
whose worst path starts on a top cell and ends on one, ports and partition
pins excluded. It then loads the flat design exactly as the flat run did,
from the netlists and parasitics named in the flat run's report, and times
each endpoint from the same startpoint. The limit is 2% of the ``clk``
period, 0.146 ns. The script fails when a report, an input of the flat run or
an endpoint is missing, when an input has changed since the flat run, or when
a difference exceeds the limit.

.. list-table:: Setup at the slow corner (ns)
   :header-rows: 1

   * - endpoint
     - sign-off
     - flat
     - difference
   * - ``u_core.u_labeler.desc_acc[18]$_DFFE_PP_/D``
     - -0.015
     - -0.015
     - 0.000
   * - ``u_core.u_labeler.desc_acc[19]$_DFFE_PP_/D``
     - 0.002
     - 0.002
     - 0.000
   * - ``u_core.u_labeler.desc_acc[20]$_DFFE_PP_/D``
     - 0.009
     - 0.009
     - 0.000
   * - ``u_core.u_labeler.desc_acc[22]$_DFFE_PP_/D``
     - 0.020
     - 0.020
     - 0.000
   * - ``u_core.u_labeler.desc_acc[21]$_DFFE_PP_/D``
     - 0.027
     - 0.027
     - 0.000
   * - ``u_core.u_labeler.desc_acc[17]$_DFFE_PP_/D``
     - 0.047
     - 0.047
     - 0.000
   * - ``u_core.u_labeler.desc_acc[23]$_DFFE_PP_/D``
     - 0.049
     - 0.049
     - 0.000
   * - ``u_core.u_labeler.u_ids.open[5]$_DFFE_PN0P_/D``
     - 0.090
     - 0.090
     - 0.000
   * - ``u_core.u_labeler.u_ids.open[45]$_DFFE_PN0P_/D``
     - 0.100
     - 0.100
     - 0.000
   * - ``u_core.u_labeler.desc_acc[26]$_DFFE_PP_/D``
     - 0.112
     - 0.112
     - 0.000

.. list-table:: Hold at the fast corner (ns)
   :header-rows: 1

   * - endpoint
     - sign-off
     - flat
     - difference
   * - ``u_core.u_labeler.u_vote_ram.u_macro/A_ADDR[4]``
     - -0.002
     - -0.002
     - 0.000
   * - ``u_core.u_labeler.u_vote_ram.u_macro/A_DIN[16]``
     - 0.013
     - 0.013
     - 0.000
   * - ``u_core.u_labeler.u_vote_ram.u_macro/A_DIN[15]``
     - 0.014
     - 0.014
     - 0.000
   * - ``u_core.u_labeler.u_vote_ram.u_macro/A_ADDR[0]``
     - 0.018
     - 0.018
     - 0.000
   * - ``u_core.u_labeler.u_alias.root[59][1]$_SDFFCE_PN1P_/SCD``
     - 0.021
     - 0.021
     - 0.000
   * - ``u_core.u_labeler.u_descriptor_ram.u_macro/A_DIN[45]``
     - 0.023
     - 0.023
     - 0.000
   * - ``u_core.u_labeler.u_alias.root[12][0]$_SDFFCE_PN0P_/SCD``
     - 0.023
     - 0.023
     - 0.000
   * - ``u_core.u_classify.u_class_table.u_macro/A_DIN[3]``
     - 0.024
     - 0.024
     - 0.000
   * - ``u_core.u_labeler.u_alias.root[54][4]$_SDFFCE_PN1P_/SCD``
     - 0.026
     - 0.026
     - 0.000
   * - ``u_core.u_labeler.u_descriptor_ram.u_macro/A_DIN[59]``
     - 0.027
     - 0.027
     - 0.000

::

  CORRELATION PASS slow: 10 endpoints, mean |difference| 0.000000 ns, max 0.000000 ns, limit 0.146 ns
  CORRELATION PASS fast: 10 endpoints, mean |difference| 0.000000 ns, max 0.000000 ns, limit 0.146 ns

The mean and the largest difference are 0 at both corners, to the six
decimals of the sign-off's endpoint table, far inside 0.146 ns. In every row
the flat run's worst path into the endpoint starts at the same register as
the sign-off's. The agreement is exact because on r9 the sign-off's
extraction of the top is the same file as the flow's ``final_slow.spef`` and
``final_fast.spef`` apart from its date line. Both take the nominal rules'
capacitance times 1.12 and 0.88. The flat run therefore needs no change for
top-internal paths on this build.

This holds for r9 only. The comparison will be repeated on the release build,
whose flat run and top sign-off are kept under
``/var/cache/tropea-release/build``. The script is run from the project's
root, and reads the netlists and parasitics named in the flat run's reports::

  python3 scripts/flat_correlation.py --flat-dir build/r9/flat \
    --signoff-dir build/r9/signoff_top --work build/corr --threads 3

  python3 scripts/flat_correlation.py --flat-dir /var/cache/tropea-release/build/flat \
    --signoff-dir /var/cache/tropea-release/build/signoff/tropea_sam \
    --work build/corr/release --threads 3

The script was seen to fail on three altered copies of the sign-off's
endpoint tables and on a missing flat run. With the fast corner's table
removed it stops at the missing file. With one slow endpoint renamed
(``desc_acc[99]``) the flat run cannot find it. With one hold slack lowered
by 0.2 ns it reports ``CORRELATION FAIL fast`` with a largest difference of
0.200 ns.

Paths that cross a partition edge, ports, recovery and removal, and the
``shift`` mode were not part of this comparison.

Release build
-------------

``make signoff`` of the release build (commit ``ac52a89``) timed both levels
as one layout at each corner:

::

  FLAT FAIL setup slow: WNS -0.053 ns, TNS -0.168 ns
    worst setup path: u_core.u_labeler.desc_acc[16]$_DFFE_PP_/Q -> u_core.u_labeler.desc_acc[18]$_DFFE_PP_/D
  FLAT PASS hold slow: WNS 0.098 ns, TNS 0.000 ns
  FLAT PASS recovery slow: WNS 2.990 ns at u_core.u_labeler.u_ids.open[24]$_DFFE_PN0P_/RESET_B
  FLAT PASS removal slow: WNS 0.793 ns at u_apb.u_overflow_sync.stage2$_DFF_PN0_/RESET_B
  FLAT PASS setup fast: WNS 2.195 ns, TNS 0.000 ns
  FLAT PASS hold fast: WNS 0.011 ns, TNS 0.000 ns
  FLAT PASS recovery fast: WNS 5.606 ns at u_core.u_labeler.state[4]$_DFF_PN0_/RESET_B
  FLAT PASS removal fast: WNS 0.269 ns at u_apb.u_overflow_sync.stage2$_DFF_PN0_/RESET_B

The setup miss is the top's own (runs/closure.rst, Setup and hold). Every
path into and out of the four instances meets setup and hold. The hold miss
at ``rec_data[61]`` after the rebudget (-0.043 ns) and the one at
``rec_ready`` on build ``r9`` (-0.035 ns) are gone, since the partitions'
registers (2.225 to 2.316 ns) and the top's (2.297 ns) are now clocked
together. ``scripts/flat_correlation.py`` gave the same slack as the top's
sign-off on the ten worst top-internal endpoints at each corner, to the
picosecond, as on ``r9``.

.. list-table::
   :header-rows: 1

   * - figure
     - after the rebudget (eight columns)
     - release build
   * - setup, slow
     - -0.346 ns
     - -0.053 ns
   * - hold, fast
     - -0.043 ns
     - +0.011 ns
   * - ports within budget
     - 148 of 148
     - 148 of 148
