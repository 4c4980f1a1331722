Mutants
=======

``signoff run signoff/tropea_sam.toml --only mutants`` draws 30 mutants over
all modules and 20 more in control logic. The first run on the passing
testbench (commit ``cdcf17e``) caught 26 of 30 and 16 of 20, which meets the
bars (85% and 70%) but left eight survivors. Each got a test where the
specification lets the ports show it.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - outcome
   * - 11
     - ``~apb_reset_seen`` stuck at 1 in the core's enable
     - killed: the testbench checks that ``pix_ready`` is low from the
       fourth ``clk`` edge after ``presetn`` falls, in the resets and dark
       runs (now stated in the interface specification, section Resets)
   * - 13, 97
     - alias redirect stuck at 0 and at 1
     - killed: the ``aliases`` case merges each ID in turn and ends with a
       chain of two merges read back through both aliases (fill run)
   * - 5
     - ``queue_is_pixel`` of the pixel input never reset
     - not observable: a queue entry is always written before it is read,
       and a reset clears the pointers and the count
   * - 24
     - first stage of the clk-side APB-reset flag stuck at 1
     - not observable: the flag clears one edge earlier, at most 4 ``clk``
       edges after ``presetn`` rises, while the APB side can set ``CTRL``
       no earlier than 2 ``pclk`` edges after it and the core sees that 2
       ``clk`` edges later
   * - 98
     - ``commit_merge`` of the labeler never reset
     - not observable: the strobe stays high for one cycle inside the reset,
       where it redirects ID 0 to ID 0 while the object sets are held
   * - 103
     - ``in_sram_a`` of partition 1's configuration stuck at 1
     - not observable: a write to columns 4 to 7 enables SRAM A with an
       all-zero bit mask, and a read never selects its data (all 16
       templates of those columns written and read back in a scratch
       testbench with the mutant on)
   * - 109
     - ``!line_end_due`` stuck at 1 in the broadcast start
     - not observable under the specification: the mutant differs only if
       the result FIFO stays full for the 255 cycles after pixel 255 of a
       full line starts, and the labeler stalls only after it has taken a
       line end (six full lines with 129 long record stalls never reached
       that state)

After the new tests (same draw): 28 of 30 and 17 of 20 caught, mutants
PASS, with survivors 5, 24, 98, 103 and 109 left for the reasons above.

Partition mutants
-----------------

``signoff run signoff/sam_partition.toml --only mutants`` draws its own 30
mutants and 20 more in control logic from the partition, and every run of the
top-level testbench sees all four instances mutated. On the routed partition of
run ``r6`` it caught 24 of 30, below the 85% bar. Most survivors sat in the
running best of the MAC columns and in the best tree. The testbench reached
those only through the few templates that win its palette pixels, and it read
the winning template and score at three paused pixels only, so a compare that
picks the wrong one of two close scores, or a wrong score bit, rarely showed.

We added four ``winners`` cases, run after the classify case in the classify
run. They carry 128 templates of their own in 64 pairs. The two templates of a
pair differ by one step in two bands, so one pixel ties them and the lower
template must win, and the next pixel puts the higher template one point
ahead. The pairs are placed so that such near-ties are settled between the
slots of every column, between the columns of a partition and between every
two partitions, and every template wins twice. The bench reads ``LAST_RESULT``
and ``LAST_SCORE`` after each of the 256 pixels (Tropea-SAM interface, APB
registers) and compares them with its model. With a lead of zero or one point,
a score bit that flips in a compare changes the winner whenever it flips
towards the loser, so inverted or stuck compare bits now show as a wrong
template.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - outcome
   * - 2
     - score bit 13 of columns 0 and 1 inverted in one compare of the tree's
       last level
     - killed: near-ties between columns 0 or 1 and columns 2 to 7 of a
       partition
   * - 18
     - bit 10 of slot 2 stuck at 0 in the running best of column 5
     - killed: ``LAST_SCORE`` of the slot 2 winners of column 5
   * - 91 (control)
     - bit 0 of the best slot of column 7 stuck at 1
     - killed: ``LAST_RESULT`` when slot 0 or 2 of column 7 wins
   * - 109 (control)
     - running-best compare of column 2 inverted
     - killed: wrong winner in column 2
   * - 6
     - read enable of SRAM A held high in configuration writes
     - not observable: the macro then puts the written word on its output,
       which is used only after a later read of SRAM A replaces it. A
       configuration read reads the SRAM again (no beat follows a read for 8
       cycles), and a pixel reads every word it uses, while no configuration
       beat reaches a partition that holds a pixel
   * - 12
     - bit 28 of slot 1's accumulator in column 2 kept at band 0
     - not observable from the initial state of the runs: no score reaches
       2^28 (a score is at most 4095 times the sum of the normalized samples,
       about 2^27), so the bit is set only if the accumulator, which has no
       reset, powers up with it. With random initial values the classify run
       fails at its first snapshot
   * - 14
     - accumulator enables on in every cycle, not only during a pixel
     - not observable: between pixels the accumulators take whatever the idle
       multipliers hold, but every slot restarts from zero at band 0 of the
       next pixel, and the extra accumulates of a slot come only after the
       running best and the tree have taken its score
   * - 20
     - SRAM B enabled for configuration accesses to columns 0 to 3
     - not observable: such a write has every lane mask of SRAM B off and
       changes nothing, and such a read changes SRAM B's output, which the
       read return does not select and the next pixel read replaces
   * - 92 (control)
     - partition reset taken straight from ``rst_n``, one cycle ahead of its
       register
     - not observable: the partition leaves reset one edge earlier, while the
       top still drives the reset values of the broadcast
   * - 98 (control)
     - SRAM A enabled in every cycle outside pixels for columns 0 to 3
     - not observable: it reads the configuration target word, which is what
       a configuration read returns, and a pixel reads its own words

We also ran all ten runs on copies of the RTL with mutants 6, 12, 14, 20, 92
and 98 written in, from the same initial state as the signoff runs. All pass,
and mutant 12 fails the classify run only with random initial values. We list
the accumulators without reset as a weakness of the check: a fault in the
clearing of their upper bits at band 0 is invisible from a cleared start.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - partition mutants, all
     - 24 of 30 (80%), FAIL
     - 26 of 30 (86.7%), PASS
   * - partition mutants, control
     - 16 of 20 (80%)
     - 18 of 20 (90%)
   * - top mutants, all
     - 28 of 30
     - 28 of 30 (93.3%), PASS
   * - top mutants, control
     - 17 of 20
     - 17 of 20 (85%)
   * - bench runs
     - 10
     - 10
   * - bench simulation time
     - 28.3 s
     - 26.2 to 26.6 s (two runs)
   * - classify run
     - 1.9 s
     - 3.4 s

The report lines after the change::

   all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The bench time before is that of the ``r6`` sign-off run and the one after
comes from a less loaded machine, so the classify run's own time shows the
cost of the new cases. The top's draw has changed since the section above:
its survivors are now 5, 22, 98, 103 and 109. Survivor 22 holds the
``test_mode`` branch of the port reset flag at 1, which functional runs with
``test_mode`` = 0 never use.
