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
