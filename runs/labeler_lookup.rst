Labeler above-right lookup
==========================

The worst setup path of the top, in the sign-off of the build after the
rebudget (flow ``6dfb343``, build ``r7``), starts at the labeler's capture of
the previous-line label and ends at its target and action registers:

::

  fail setup/func/slow_1p08V_125C: -0.34581 ns (at least 0), u_core.u_labeler.label_capture[1]$_DFF_P_/Q
       to u_core.u_labeler.target[4]$_DFFE_PN0P_/D; 15 of 4951 endpoints miss, by 2.579 ns in all

The route before it missed by -0.048 ns on the same RTL (``label_capture[3]``
into ``action[4]``). In ``ST_DECIDE`` the captured above-right label selected
one of the 64 entries of the alias table, and the root it read was compared
with the group's root and chose the target, the merged ID, the action and the
commit strobes, all in one cycle. The slack then depended on where the 384
alias flops were placed.

Change
------

The above-right lookup has its own state, ``ST_RIGHT_LOOKUP``, between
``ST_WAIT`` and ``ST_DECIDE``, as the group's lookup already had in
``ST_WAIT``. It loads ``right_root`` from the table and ``right_label`` from
``label_capture``, so ``ST_DECIDE`` starts from flops only. Nothing else
reads ``label_capture`` except ``ST_PRIME_LOAD`` at a line end, which does not
use the table and is unchanged. The table is written at the end of a pixel's
``ST_COMMIT``, and the next pixel's first lookup comes at least six cycles
later, so no bypass is needed.

A pixel takes one cycle more. A probe bound to the labeler in a scratch build
of the testbench (objects, fill and workload runs) counted the cycles from the
one that takes a pixel to its return to ``ST_IDLE``, with the same number of
pixels for each action before and after:

.. list-table::
   :header-rows: 1

   * - action
     - cycles before
     - cycles after
   * - background, overflow
     - 5
     - 6
   * - new object, vote
     - 9
     - 10
   * - merge
     - 25
     - 26

Results
-------

Both runs were made with ``-j 4`` with ``COLUMNS`` = 6 and the testbench of
``d20e1e9``, before the latency monitor was added to it.

.. list-table::
   :header-rows: 1

   * - check
     - before (``build/labeler-pipe/before``)
     - after (``build/labeler-pipe/full``)
   * - bench
     - 10 of 10 runs pass, 65,536 cycles a line
     - 10 of 10 runs pass, 65,536 cycles a line
   * - line coverage
     - 99.702% (1004 of 1007)
     - 99.802% (1010 of 1012)
   * - branch coverage
     - 98.193% (489 of 498)
     - 98.410% (495 of 503)
   * - mutants, all
     - 28 of 30
     - 28 of 30
   * - mutants, control
     - 18 of 20
     - 17 of 20

Every run checks the same records as before. The backpressure run shows 9
long record stalls instead of 13, because its stalls are drawn from one random
sequence each cycle that a record waits, and the records now leave one cycle
later for each pixel of the line. The state case no longer has an unused code,
so its default branch is no longer counted in coverage.

The draw of control mutants changed with the design. One mutant in the pixel
input that was caught before is replaced by a new survivor in the labeler:

::

  survivor 107 (control): rtl/sam_labeler.sv:257: 'state == ST_READ' inverted as the condition of
       'right_in_range <= {1'b0, pixel_x} + 9'd1 < prev_pixels;', in the logic of u_core.u_labeler.right_in_range

It cannot be observed. With the enable inverted, ``right_in_range`` is
loaded in ``ST_WAIT`` from the same ``pixel_x`` and ``prev_pixels``, so
``ST_RIGHT_LOOKUP`` reads the same value. The enable was just as redundant
before the change, when ``ST_DECIDE`` read it. The other survivors are the
ones of the run before (``queue_is_pixel`` never reset, ``~foreign_rst_n``
stuck at 1, ``commit_merge`` never reset, ``!line_end_due`` stuck at 1).

Unchecked
---------

The top has not been synthesized, placed or routed with the change, so the
gain in slack is not measured. A synthesis of ``sam_labeler`` alone with
``flow/synth.tcl``, timed by OpenSTA at the slow corner with ideal clocks, no
wires and no buffering, is only a guide to logic depth (its high-fanout nets
are far too slow). Before the change, the path from ``label_capture`` to
``target`` had 12 cells, 5 for the table's select and mux tree and 7 for the
compare and the decision, and arrived at 7.88 ns. After it, ``label_capture``
ends at ``right_root`` and ``above_root`` after those 5 cells, the table's
output reaches no other register, and the deepest path into ``target``,
``action``, ``merged`` and the commit strobes starts at the object sets and
arrives at 2.55 ns. The extra state adds 7 flops in that synthesis
(1,258 to 1,265). The sign-off's entry for the recoded left label register
names a register that synthesis derives from the state, which may change with
the new state. Gate-level simulation, equivalence and the RTL check were not
run.
