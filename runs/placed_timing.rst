Placed timing
=============

The target is placed timing within 5% of the 7.299 ns period (WNS no worse
than -0.365 ns) at both levels, with scan flops and clock gates in place,
5% derates and 220 ps of uncertainty, at the slow corner.

First placement
---------------

The first placement had no timing repair. The partition missed by 4.65 ns
and the top by 3.30 ns.

::

  Startpoint: sample_q[2]$_DFF_P_
  Endpoint: g_column[1].u_column.partial_low[15]$_DFF_P_
     0.55    1.86 v fanout628/X (sg13g2_buf_1)
     ...     (five sg13g2_buf_1 in series)
     1.10    5.83 ^ fanout300/X (sg13g2_buf_1)
     ...     (20 gates of the 12x6 partial product)
            12.37   data arrival time
            -4.65   slack (VIOLATED)

Three causes were read from the paths:

* one sample register fed all eight columns' multipliers, so its fanout
  tree alone took 4.5 ns;
* a 12x6 partial product was about 20 gates deep in one cycle;
* fanout trees were built from ``sg13g2_buf_1``, at 0.8 to 1 ns a stage.

With the first two fixed in the RTL (``d127cf4``: a sample copy in each
column, kept apart in synthesis, and three 12x4 partial products), the worst
path moved to the report register, which saw two 30-bit compare-and-select
levels of the best tree in series (-5.39 ns before repair). ``de62624``
compares the four pair winners all against all in one level and selects
one-hot.

Repair
------

Placement now runs ``repair_design`` and ``repair_timing`` with
``sg13g2_buf_1`` excluded, and removes chains of three or more rebuffer
cells, which the repair stacks on one spot, before repairing again.

.. list-table::
   :header-rows: 1

   * - level
     - after ``repair_design``
     - after placement
     - worst path after placement
   * - ``sam_partition``
     - -2.685
     - -0.033
     - ``g_column[7].u_column.best_score[0]`` to ``u_tree.pair_q[124]``
   * - ``tropea_sam``
     - -2.584
     - +0.042
     - recovery, ``u_core_reset.stage2`` to
       ``u_core.u_labeler.u_ids.merged_now[62]``

Both levels meet the target at placement (commit ``e5a4b00``). Hold is not
repaired at placement, since the clocks are still ideal. The figures rest on
placement parasitics, not on extraction.
