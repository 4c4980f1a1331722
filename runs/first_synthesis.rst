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

Six columns
-----------

The sizing rule of the requirements asks for the column count, from 6 to 10,
whose partition comes nearest to 16,000 cells at synthesis. The 21,411 logic
cells at 8 columns are 34% over, and the estimates above put 7 columns at
about 18,700, so ``COLUMNS`` is now 6 (``5485625``) and the choice of 8 above
no longer holds. The chip then holds 96 templates. Build r8 synthesized the
partition at 6 columns with the same script:

.. code-block:: text

       16198 2.29E+05 cells
           2        -   RM_IHPSG13_1P_256x48_c2_bm_bist
        1723 8.44E+04   sg13g2_dfrbpq_1
          32  987.034   sg13g2_slgcp_1
      Chip area for module '\sam_partition': 229181.853600
        of which used for sequential elements: 84407.702400 (36.83%)

Of the 16,198 cells, 2 are buffers and 2 the SRAMs, which leaves 16,194 logic
cells, 1.2% over the plan. The floorplan stage counts the cells with the
buffers removed, adds the scan flop's extra 14.52 um2 to each of its 1,755
sequential cells (1,723 flops and 32 clock gates) and 15% for the tree and
repair, and sizes the 2:1 outline so that the core holds cells and SRAMs at
56%:

.. code-block:: text

   FLOORPLAN cells 229208 um2 flops 1755 planned 292884 um2 macros 141700 um2
   FLOORPLAN die 1262.88 x 631.26 core 1255.20 x 616.14

.. list-table::
   :header-rows: 1

   * - figure
     - 8 columns (``de62624``)
     - 6 columns (build r8)
   * - logic cells at synthesis
     - 21,411
     - 16,194
   * - flops
     - 2,200
     - 1,723
   * - cell area at synthesis
     -
     - 229,182 um2, 84,408 um2 of it sequential
   * - outline (die)
     - 1,391.04 x 695.52 um
     - 1,262.88 x 631.26 um (797,200 um2)
   * - core
     -
     - 1,255.20 x 616.14 um
   * - placement
     - 53.5% of the core
     - 19,939 cells, 55.3% of the core

The partition's sign-off limits now lock the die area at 860,000 um2 or less.
Each SRAM carries three columns, and the fourth lane of every word is unused.
The top of build r8 synthesized to 15,318 logic cells of its own and 2,323
flops (``cells.rpt``). This record holds no cell area or core at 8 columns,
so those entries are empty.
