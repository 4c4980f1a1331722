Cell growth from synthesis to the final layout
==============================================

Synthesis gives the partition 16,198 instances, of which two are the SRAM
macros, and the final database of build r8 holds 51,682. We counted the
difference by kind with ``scripts/cell_growth.py``::

  openroad -exit -no_init -python scripts/cell_growth.py LEVEL_DIR

It counts the instance lines of the level's module in ``synth.v`` and fails
unless the count equals the cell total of ``synth_stat.rpt``. Every instance of
``final.odb`` is then given a kind, first by its master (macros, fill, decap,
tap, antenna diodes, tie cells, clock gates, flops and scan flops), then by
whether its name is in the synthesized netlist, and last by the name prefix of
the stage that inserted it:

.. list-table::
   :header-rows: 1

   * - kind
     - names
   * - clock tree
     - ``clkbuf_*``, ``clkload*``, ``delaybuf_*``, and at the top
       ``clk_trunk_*``, ``clk_branch_*``, ``clk_delay_*``, ``*_split_*_buffer``
   * - setup repair
     - ``rebuffer*``, ``split*``, ``clone*``
   * - hold repair
     - ``hold*``
   * - design repair
     - ``fanout*``, ``wire*``, ``load_slew*``, ``max_cap*``, ``max_length*``
   * - port buffers
     - ``input*``, ``output*``

An instance that matches none of these is counted as ``other`` and printed
with its master. Areas are the LEF outlines of the masters, so the synthesized
standard cells come to 229,222 um2 against the 229,182 um2 that Yosys takes
from the Liberty files.

Partition, build r8 (the release build repeats it)
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - kind
     - synth
     - synth (um2)
     - final
     - final (um2)
     - added
     - added (um2)
   * - synthesis logic
     - 14,439
     - 143,813
     - 14,437
     - 143,962
     - -2
     - +149
   * - flops
     - 1,723
     - 84,408
     - 0
     - 0
     - -1,723
     - -84,408
   * - scan flops
     - 0
     - 0
     - 1,723
     - 109,439
     - +1,723
     - +109,439
   * - clock gates
     - 32
     - 987
     - 32
     - 987
     - 0
     - 0
   * - clock tree
     - 0
     - 0
     - 720
     - 28,459
     - +720
     - +28,459
   * - setup repair
     - 0
     - 0
     - 63
     - 744
     - +63
     - +744
   * - hold repair
     - 0
     - 0
     - 77
     - 1,257
     - +77
     - +1,257
   * - design repair
     - 0
     - 0
     - 1,867
     - 17,995
     - +1,867
     - +17,995
   * - port buffers
     - 0
     - 0
     - 35
     - 778
     - +35
     - +778
   * - tie cells
     - 2
     - 15
     - 1,844
     - 13,383
     - +1,842
     - +13,368
   * - antenna diodes
     - 0
     - 0
     - 9
     - 49
     - +9
     - +49
   * - fill
     - 0
     - 0
     - 30,873
     - 297,057
     - +30,873
     - +297,057
   * - decap, tap, other
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - macros
     - 2
     - 141,700
     - 2
     - 141,700
     - 0
     - 0
   * - cells (without fill and macros)
     - 16,196
     - 229,222
     - 20,807
     - 317,054
     - +4,611
     - +87,831

Nothing was left unclassified. The cell total and area agree with
``scripts/placement_report.py`` on the same database (20,807 cells,
317,054 um2).

Fill cells are most of the instances, but they only fill the rows. Among the
cells the growth is shared by four kinds. Design repair adds the most cells
(1,867, nearly all ``fanout*`` buffers of ``sg13g2_buf_2``), and the clock
tree the most area (28,459 um2, in ``sg13g2_buf_16``). The scan flops replace
the plain flops one for one and add 25,031 um2 between them. The tie cells come
from the placement stage, which gives every tied pin a cell of its own. Of the
1,844, 1,600 tie high the ``RESET_B`` pins of flops that have no asynchronous
reset in the RTL, because every scan flop of the library has one. The other 244
tie the BIST, delay and unused mask pins of the two SRAMs. The placement log
reads:

::

  [INFO RSZ-0042] Inserted 1602 tie sg13g2_tiehi instances.
  [INFO RSZ-0042] Inserted 242 tie sg13g2_tielo instances.
  [INFO RSZ-0035] Found 507 fanout violations.
  [INFO RSZ-0038] Inserted 1848 buffers in 518 nets.

Hold repair is small at the partition, with 77 delay cells
(``sg13g2_dlygate4sd3_1``, 1,257 um2). The logs of the clock tree and global
route stages report 63 and 8 inserted hold buffers, which leaves six of the 77
unaccounted for by the logs. The partition's hold margin of 0.10 ns at those two
stages is therefore not where area can be won.

Synthesis logic lost two ``sg13g2_buf_1`` cells, and resizing added 149 um2
to what was kept.

Top, release build
------------------

``openroad -exit -no_init -python scripts/cell_growth.py build/tropea_sam`` on
the release build (commit ``ac52a89``). Synthesis gives 15,330 instances, nine
of them macros (the five SRAMs and the four partitions).

.. list-table::
   :header-rows: 1

   * - kind
     - synthesis
     - final
     - final area (um2)
   * - synthesis logic
     - 12,990
     - 12,987
     - 133,416
   * - flops, then scan flops
     - 2,323
     - 2,323
     - 147,542
   * - clock gates
     - 6
     - 6
     - 185
   * - clock tree
     - 0
     - 799
     - 28,649
   * - setup repair
     - 0
     - 428
     - 4,365
   * - hold repair
     - 0
     - 1,280
     - 11,612
   * - design repair
     - 0
     - 2,226
     - 24,015
   * - port buffers
     - 0
     - 177
     - 1,642
   * - tie cells
     - 2
     - 2,245
     - 16,293
   * - antenna diodes
     - 0
     - 167
     - 909
   * - fill
     - 0
     - 38,571
     - 382,987
   * - cells without fill and macros
     - 15,321
     - 22,638
     - 368,630

At the top, design repair (2,226 buffers, mostly on fan-out trees and long
nets between the strips) and tie cells (one for each flop reset and SRAM test
pin) add the most cells, and hold repair follows with 1,280 buffers; the top
repairs hold with buffers only (runs/closure.rst, Electrical). The
partition's hold repair stays small (77 cells), so its 0.10 ns hold margin
costs little, and we kept it.

The chip holds four partitions of 16,196 synthesized cells and the top's own
15,321, 80,105 in all against the estimate of about 77,000.

Bad input
---------

The script was run on a level folder that does not exist, on a folder without
``final.odb`` (build r8 top), on a ``synth.v`` cut short at line 100,000 and on
a ``final.odb`` that is not a database:

::

  ERROR cannot read build/growth/missing
  ERROR cannot read build/r8/tropea_sam/final.odb
  ERROR synth.v has 14821 instances, synth_stat.rpt counts 16198

The first three exited with status 1. The false database made OpenROAD abort
with status 134.
