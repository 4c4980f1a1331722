First synthesis and sizing
==========================

The first synthesis of the full RTL was run with ``make synth`` (Yosys,
delay-oriented ABC script against the slow Liberty). Logic cells are all
mapped cells less buffers, macros and the black-boxed partitions
(``cells.rpt`` of each level).

.. list-table::
   :header-rows: 1

   * - level
     - ``COLUMNS``
     - logic cells
     - flops
     - plan
     - commit
   * - ``sam_partition``
     - 8
     - 19,391
     - 2,020
     - about 16,000
     - ``e2b3172``
   * - ``sam_partition``
     - 8
     - 21,411
     - 2,200
     - about 16,000
     - ``de62624``
   * - ``tropea_sam`` (own cells)
     - 8
     - 16,174
     - 2,266
     - about 13,000
     - ``de62624``

The second partition row includes the timing fixes of the placed-timing
record (a sample copy per column, three partial products and the one-level
best tree). An area-oriented mapping of the same partition RTL at
``e2b3172`` gave 14,464 cells at 8 columns, 12,647 at 7 and 10,873 at 6, so
most of the difference is the mapping, not the logic.

Choice of ``COLUMNS``
---------------------

We keep 8 columns, so the chip holds the 128 templates that the requirements
ask for. The partition is 34% over the planned cell count at ``de62624``,
but not over the planned area:

* flops are 2,200, exactly the plan's 2,200 scan flops;
* the placed standard-cell area is 361,474 um2, 3.5% above the plan's
  349,140 um2 (2,200 x 69 um2 plus 13,800 x 11 um2, plus 15% for the tree and
  repair);
* at placement the outline of 1,391.04 x 695.52 um holds cells and macros at
  53.5% of the core, below the 56% sizing target.

The delay-oriented mapping uses more, smaller gates than the plan's
11 um2 average, so the count rises while the area stays near the plan.
Seven columns would bring the count to about 18,700 and six to about 16,100,
at the cost of 16 or 32 templates, which the requirements do not ask for.

The top's own logic is 24% over its 13,000 estimate. The labeler alone is
7,754 cells (synthesized alone), of which the flat alias table of 64 entries
is about 3,000.
