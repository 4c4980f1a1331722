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

Upper score bits
----------------

The partition's mutant run on ``r8`` caught 24 of 30, and one survivor was a
stuck accumulator bit::

   27,all,survived,,"rtl/sam_mac_column.sv:88: g_column[3].u_column.g_slot[2].acc[26] stuck at 0 (Yosys's $dff, pin Q, bit 26 of 30)"

The shared cases load unit-length templates, which keep their scores within a
few thousand of 2^24 (16.78e6 at most). The winners templates are near full
scale on eight bands only, and their scores stay below 40.8e6. No case
therefore set bit 26 (67.1e6) of any accumulator, running best or tree node.
A template is a set of plain 12-bit values, so it may be longer than unit
length. The normalized pixel is about 4096 long, which bounds a score by
4096 x 4095 x 8, about 1.34e8. Bits 24 to 26 can therefore be driven, and bits
27 to 29 never.

We added three ``bigscore`` cases, run in the classify run after the winners
cases with ``LAST_RESULT`` and ``LAST_SCORE`` read after every pixel. A case
palette holds 64 pixels, so the 192 pixels need three cases. The 96 templates
are 3800 to 4095 on 48 bands, with a notch of eight bands and eight dump bands
(every eighth band) near zero. Two notches share at most two bands. Each
template wins two pixels that are dark in its notch. The share of a pixel's
energy in the dump bands lowers every score alike, which sets the winning
score without changing the winner. Bits 26 to 24 of a template's two winning
scores are complements (110 and 001, 101 and 010, or 100 and 011), so a stuck
bit 24, 25 or 26 in the winner's accumulator changes ``LAST_SCORE`` or the
winner in one of the two. Winning scores run from 19.7e6 to 110.3e6, and the
runner-up trails by 2.2e6 to 13.5e6, which is below 2^24. A losing template
whose bit 24, 25 or 26 is clear and forced to 1 therefore takes the win on at
least one pixel for every template and bit (288 of 288 in the model). Every
threshold is 4095, which such scores always pass. The generator stops if a
template misses a bit value, or if some losing template never takes the win
with one of these bits forced to 1. It was seen to stop when one pattern was
set to 111, which no template reaches, when both patterns of a template were
equal, and when the second check was given the first pixel only.

With the mutant in place the classify run fails first at pixel 26 of
``bigscore0``, which template 0x8E (partition 2, column 3, slot 2) wins with
bit 26 set::

   BENCH FAIL [2976921.680 ns] classify: case bigscore0 line 0 pixel 26: LAST_RESULT is 0x1641, expected 0x1b8e
   BENCH FAIL [2977081.680 ns] classify: case bigscore0 line 0 pixel 26: LAST_SCORE is 0x3b7aa42, expected 0x432c2d6

.. list-table::
   :header-rows: 1

   * - figure
     - ``r8``
     - ``build/bigscore``
   * - partition mutants, all
     - 24 of 30 (80%), FAIL
     - 25 of 30 (83.3%), FAIL
   * - partition mutants, control
     - 17 of 20 (85%)
     - 17 of 20 (85%)
   * - top bench, 10 runs
     - PASS, 21.1 s
     - PASS, 21.8 to 24.0 s (three runs)
   * - classify run
     - 2.39 s, 316933 cycles
     - 3.50 to 3.57 s, 478744 cycles

The mutant figures come from ``signoff run signoff/sam_partition.toml --only
lock,design,bench,mutants -D build=build/r8`` with ``--out
build/bigscore/pmut``, and the bench figures from ``signoff run
signoff/tropea_sam.toml --only lock,design,bench`` with ``--out
build/bigscore/bench``. The bench times are simulation wall times on a shared
machine. The partition check still fails its 85% bar. The five survivors of
the main draw below cannot be seen at the top's ports from a cleared start, so
no new test raises this draw above 25 of 30.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - reason it is not observable
   * - 5
     - read enable of SRAM B held high in configuration writes
     - the macro then writes through to its output, which a later read
       replaces before use, because template accesses need the core stopped
       and empty
   * - 8
     - accumulator enable of column 3, slot 0, on between pixels
     - a pixel is broadcast in 256 consecutive cycles and every slot restarts
       at band 0. After band 63 the extra enables start at slot 0, once the
       running best has taken slots 0 to 2, and reach slot 3 three edges
       after the tree has taken it
   * - 12
     - bit 28 of slot 1 always fed back in column 2
     - no accumulator reaches 2^27, so the bit ORs a 0 unless the
       accumulator, which has no reset, powers up with it set
   * - 18
     - SRAM B enabled for every configuration access
     - a write to columns 0 to 2 has every lane mask of SRAM B off, and a
       read there changes SRAM B's output, which the read return does not
       select and the next pixel read replaces
   * - 20
     - SRAM B enabled for column 2 as well
     - the same as 18, for column 2 only
   * - 90 (control)
     - partition reset taken straight from ``rst_n``
     - the partition enters and leaves reset one ``clk`` edge earlier, in step
       with the core. A configuration write beat taken at the edge where the
       partition's reset falls is then dropped, so a cut ``TEMPLATE_DATA``
       write leaves both bands unchanged instead of band b written, or band b
       alone written instead of both. The core-in-reset flag is set when
       ``rst_n`` falls at the pin, before that write's acknowledge can rise,
       so the access ends with ``apb_slverr``, and the interface
       specification (APB registers) allows each outcome. Not observable at
       the top's ports, though the partition's own ports show it
   * - 95 (control)
     - SRAM A enabled in every cycle for columns 0 to 2
     - outside pixels it reads the configuration target word, which is the
       word a configuration read of that target returns
   * - 102 (control)
     - ``column < COLUMNS`` held true in the SRAM B decode
     - the template pointer never names column 6 or above, because a
       ``TEMPLATE_ADDR`` write with such a column is refused and the pointer
       steps only through existing templates

Mutated copies
--------------

The reasons above first came from reading the RTL and the SRAM model. We then
ran survivors 5, 8, 12, 18 and 20 on mutated copies of the RTL, with the
Verilator command, flags and SRAM models of sign-off's bench. The copies, the
scratch testbench and their logs stay in a build folder and are not part of
the repository.

- All ten runs of the top-level testbench pass on each of the five copies.
  A copy with SRAM A's enable stuck at 0, run the same way as a check of the
  set-up, fails the config run (97 failure lines) and the classify run (834).
- A scratch testbench runs the partition and its mutated copy side by side,
  compares ``rpt_data`` at every edge, and checks the unmutated partition
  against expected read data and best template and score. Its traffic keeps
  to the partition interface of the interface specification (no beat in the 8
  cycles after a read, no configuration while a pixel is inside, normalized
  samples) with random gaps, back-to-back pixels and resets at any edge. Each
  set of 40 seeds gave 59,352 pixels, 185,907 reads, 205,636 lane writes and
  12,755 resets, with winning scores up to 134,215,652.
- On sign-off's mutated netlist it catches the 25 mutants that the bench
  catches and none of the five survivors.

.. list-table::
   :header-rows: 1

   * - survivor
     - legal traffic, 40 seeds, cleared start
     - what it takes to show (outside the specification)
   * - 5
     - 0 mismatches; SRAM B's output differs in 821,903 cycles, read
       returns and compare-tree inputs never
     - a configuration beat inside a read's 8 quiet cycles (10 of 10 runs)
   * - 8
     - 0 mismatches; the accumulator differs in 4.1 million cycles,
       compare-tree inputs never
     - ``bc_valid`` low for one cycle inside a pixel (6 of 10)
   * - 12
     - 0 mismatches with the flops at all zeros or all ones at power-up
     - raw samples, not normalized (10 of 10); 22 of 40 runs also show it
       with random power-up values
   * - 18
     - 0 mismatches; SRAM B's output differs in 1,178,908 cycles, read
       returns never
     - a beat inside a read's quiet cycles (10 of 10)
   * - 20
     - 0 mismatches; SRAM B's output differs in 438,401 cycles, read
       returns never
     - a beat inside a read's quiet cycles (10 of 10)

The partition's check therefore stays at 25 of 30 (83.3%) on this draw. A
run with ``--out`` of its own repeated the figure and the survivors. The side
by side runs also showed that control mutant 90 changes the partition's ports
when ``rst_n`` falls in the cycle right after a write beat, which drops that
write. Probes in a scratch copy of the testbench show that the reset run
(seed 1) cuts a template write at that edge once, on its second beat in
``u_part1``, and never in ``u_part0``, the instance that the partition's
mutant run mutates. Seeds 5 and 9 cut a first beat in ``u_part0``. On a copy
with the mutant written into every partition, all ten runs pass and the reset
run reports one partly written access, which ends with ``apb_slverr`` as the
specification allows, so no test within the specification catches it. The
partition's own mutant run on that clone gave 25 of 30 and 17 of 20 again,
with survivors 5, 8, 12, 18 and 20, and 90, 95 and 102. Scan shift was not
exercised in these runs. Bits 27 to 29 of the accumulators, running bests and
tree are covered by no case, because no input can set them.

Partition bench
---------------

Survivor 12 forces bit 28 of slot 1's feedback on in column 2, so that once
that accumulator holds bit 28, every slot of the column adds it in. The top
sends normalized samples, so no accumulator of the top's cases reaches 2^27.
The requirements ask for 30-bit dot products, and the interface specification
(Partition ``sam_partition``) now states that scores are exact for any 12-bit
samples and references. The top's bench cannot check that, so the partition
got a bench of its own at its ports, ``tb/sam_partition_tb.sv``, written from
that section. It drives configuration beats and pixels as the section allows
them (one beat a cycle, none in the 8 cycles after a read, no pixel in those
cycles, no beat while a pixel is in the partition), keeps its own copy of the
templates, and checks ``rpt_data`` after every edge once reset has acted:
the read return in the one cycle after edge 6, the three report beats after
edges 263 to 265, and 0 in every other cycle.

- ``+test=range``: random full-scale references and samples (scores up to
  1.07e9, every score bit set and cleared), large and small pixels in turn
  with gaps of 0 to 5 cycles, a tie of three full-scale templates across both
  SRAMs, then of two, an all-zero pixel (a tie of all 24), and six ties
  between random columns and slots.
- ``+test=config``: unit-length references, every word of the six columns
  read back, lane writes followed by reads of every lane of the word, beats
  with ``cfg_sel`` low, targets of columns 6 to 15 (a write has no effect, a
  read returns 0), unit-length pixels back to back and with gaps, and a reset
  between pixels after which the templates are still there.

``signoff/sam_partition.toml`` runs both as an extra bench, and CI runs the
partition's bench, coverage and mutants. Seen to fail: on a copy of the RTL
with bit 28 of slot 1 fed back in every column, the range run fails at the
report of its first pixel (three ``rpt_data`` mismatches), while the config
run passes; a run with an unknown test name fails.

``signoff run signoff/sam_partition.toml --only
lock,design,bench,coverage,mutants,gatesim`` on build ``r15``'s netlists
(``--out`` of its own, commit ``0612674``) gave:

.. list-table::
   :header-rows: 1

   * - figure
     - ``r15``
     - with the partition bench
   * - mutants, all
     - 25 of 30 (83.3%), FAIL
     - 26 of 30 (86.7%), PASS
   * - mutants, control
     - 17 of 20 (85%)
     - 17 of 20 (85%)
   * - coverage, lines and branches
     - 100%, 97.4%
     - 100%, 97.4%
   * - gatesim, the top's 10 runs on both netlists
     - PASS
     - PASS

Mutant 12 is now caught by the range run::

   12,all,caught,sam_partition_tb.test=range,"rtl/sam_mac_column.sv:72: g_column[2].u_column.acc_select[1] stuck at 1 in 'acc_q[s] & {SCORE_BITS{acc_select[s]}}', in the logic of g_column[2].u_column.acc_feedback (Yosys's $and, pin B, bit 28 of 30)"
   BENCH FAIL [24455.000 ns] range: rpt_data after edge 3350 is 0xf4c, expected 0x8f2 (report beat 0 of pixel 0 (full scale): score 600335190, column 0, slot 3)

It fails the same way with the flops at zeros, ones or random values at
power-up. The partition's sign-off in build ``r16`` (``make signoff`` at
``0612674``) gave the same figures and survivors, and SIGNOFF PASS. The survivors are 5, 8, 18 and 20, and 90, 95 and 102 in control,
for the reasons in the tables above: each needs traffic that the section
rules out, and the partition bench keeps to it.

What this does not change:

- An extra bench counts for the mutant score but not at a release. The
  command prints ``all: 83.3% by the design's own bench alone, which is what
  binds at a release``, so ``signoff run --release`` on the partition still
  fails on its mutant score (25 of 30 with the top's bench alone).
- gatesim runs the top's ten runs only, not the extra bench. We built the
  partition bench by hand on the command's own copies of build ``r15``'s
  synthesized and final partition netlists (its ``gatesim`` folder, with its
  cell and SRAM models and Verilator flags), and both runs passed on each
  from flops at zeros, ones and random values (12 of 12). That build is not
  part of ``make signoff``. The bench's runs on the RTL take about 0.1 s.
- The partition bench checks only ``rpt_data``. Scan ports are held at 0
  (``scan_en`` and ``test_mode`` low), and resets are applied between pixels,
  not at every edge.

The partition's own bench at sign-off
-------------------------------------

A release counts only a design's own bench, so the partition bench became the
partition's sign-off bench (``designs/sam_partition.json``) in commit
``92d9d16``, and the top's bench no longer runs at the partition's sign-off.
The top's bench still tests all four partitions in place at the top. The
extra-bench entry and the hand build of its gate-level runs, described above,
are gone, because the command now runs this bench on both netlists. With the
partition bench alone and its first two runs, the draw gave 22 of 30 and 13
of 20, below both bars. The top's bench had caught eight of these through its
``winners`` and ``bigscore`` cases and its resets. The partition bench saw
only three random full-scale pixels, so a running best that keeps the wrong
slot, or a stuck upper accumulator bit, rarely reached the report.

::

   fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
   fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

We added four runs, written from the interface specification (Partition
``sam_partition``). The specification now states the partition's reset (its
minimum length of one cycle, what it clears and keeps, and the first cycle
that it acts on again) and the outcome of each request inside a read's quiet
cycles, except two cases that it leaves undefined.

- ``workload``: 256 unit-length pixels back to back against unit-length
  templates. The pixel stream's window gives the power activity.
- ``winners``: every template against its own full-scale spectrum at four
  scales, then a tie with a copy of it and a one-point lead for the copy.
- ``resets`` (seeds 1 and 2): 60 resets of one to three cycles each, inside
  broadcasts, between report beats, between a read and its return, between
  the beats of a write, beside write beats, at the release edge and at random
  points of legal traffic.
- ``overlap``: every defined case of the quiet-cycle table.

Runs of ``--only lock,design,bench,coverage,mutants`` with ``--out`` of their
own (``build/i16/base`` before, ``build/i16/m3`` after) gave:

.. list-table::
   :header-rows: 1

   * - figure
     - 2 runs
     - 7 runs
   * - mutants, all
     - 22 of 30 (73.3%), FAIL
     - 26 of 30 (86.7%), PASS
   * - mutants, control
     - 13 of 20 (65%), FAIL
     - 18 of 20 (90%), PASS
   * - coverage, lines and branches
     - 100%, 97.4%
     - 100%, 97.4%
   * - bench, simulated clk cycles
     - 37,835
     - 206,799
   * - bench check, wall time
     - 10 s
     - 15 s

The uncovered branch is the ``test_mode`` arm of the partition's reset
select. The seven runs also passed in the command's gate-level simulation on
build ``r16``'s synthesized and final netlists (``--only gatesim``, 14 of 14
items). We compiled the partition rules checker into the partition bench in a
scratch build, with the instance count set to one. Every run kept the rules
except ``overlap``, which breaks them on purpose. The first version of
``winners`` and of the random part of ``resets`` sent a beat while a pixel
was still inside, which this check and a failing read return showed, and
both were fixed before the runs above.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - reason it is not observable
   * - 5
     - the SRAM wrapper's read enable held high in writes
     - the SRAM then changes its output on a write, which a read uses only
       when the read and the write meet at one SRAM edge (a write beat 2
       edges after the read beat) or when the read's lane comes from an SRAM
       that it did not read (an address beat 2 or 3 edges after the read
       beat). The specification leaves both undefined
   * - 8
     - accumulator enable on between pixels
     - shows only when ``bc_valid`` falls inside a pixel (undefined)
   * - 18, 20
     - SRAM B enabled for configuration accesses to columns 0 to 2
     - SRAM B's output then changes without a read of SRAM B, which shows
       only with an address beat 2 or 3 edges after a read beat (undefined)
   * - 95 (control)
     - SRAM A enabled in every cycle for columns 0 to 2
     - the same as 18, for SRAM A
   * - 102 (control)
     - SRAM B enabled for columns 6 and above
     - the same as 18

The reasons come from reading the RTL and from the earlier runs on mutated
copies above. We did not run mutated copies with address beats 2 or 3 edges
after a read, because the specification does not define what a read returns
there.

Top draw of the six-column design
---------------------------------

The top's sign-off in builds ``r12`` to ``r14`` caught 28 of 30 and 17 of 20.
Its survivors are 4, 21, 99, 107 and 110. Survivors 4, 99 and 110 are the
``queue_is_pixel``, ``commit_merge`` and ``!line_end_due`` mutants of the first
table under their new numbers. We ran the other two on mutated copies of the
RTL, with the top-level testbench as sign-off runs it, and with probes in a
scratch copy that count where the mutated signal differs.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - reason it is not observable
   * - 21
     - ``test_mode`` branch of the port reset flag stuck at 1
     - the branch is used only while ``test_mode`` is 1, which the interface
       specification rules out in functional use. On a copy with the mutant
       all ten runs pass, and the flag never differs in 2,887,625 ``clk``
       cycles. With ``test_mode`` held at 1 in a scratch testbench the
       unmutated RTL passes all ten runs and the mutant fails nine, because
       ``pix_ready`` stays low
   * - 107 (control)
     - ``state == ST_READ`` inverted as the load condition of the labeler's
       ``right_in_range``
     - equivalent under every input. The flag is read only in
       ``ST_RIGHT_LOOKUP``, which always follows ``ST_READ`` and ``ST_WAIT``.
       The mutant skips the load in ``ST_READ`` and loads in ``ST_WAIT`` from
       the same ``pixel_x`` and ``prev_pixels``, since ``pixel_x`` loads only
       in ``ST_IDLE`` and ``prev_pixels`` changes only at a line end, a flush
       or a reset. In the ten runs the flag differed in 278,161 cycles and in
       none of the 7,211 lookups

In the ``test_mode`` scratch runs, the mutant's resets run (seed 1) stopped
with a crash of the simulator (exit -11) and printed nothing, twice. That run
is outside the specification and was not looked into further.

Saturation case
---------------

Release 1.4's top branch coverage was 98.25% (506 of 515, build ``r24``)
against Release 1.3's 98.41%, because no run reached the saturation of the
rounding stage for k = 1 (``rtl/sam_broadcast.sv:233``). The broadcast takes
k = j >> 2 from the reciprocal's shift j = (30 - bitlen(S)) // 2, so k = 0
serves S of 2^22 and above, k = 1 S from 2^14 to below 2^22, k = 2 S from 2^6
and k = 3 S below 64. A band's normalized sample is about 4096 x / sqrt(S), so
it reaches 4096, and saturates to 4095, when that band holds nearly all of
the pixel's energy. In the model every single-band pixel saturates, at every
j from 3 to 14. For j = 0 to 2 (S of 2^24 and above) no band can saturate,
since x^2 <= 4095^2 = 16,769,025 < 2^24 <= S. So k = 0 saturates only at
j = 3. The shared palette's single-band pixel (3000, j = 3) and the dark run's
pixels (64 on one band, S = 4096, j = 8, and 1 on one band, j = 14)
saturate at k = 0, 2 and 3. No pixel of any case was close enough to a
single band for k = 1.

``tests/gen_cases.py`` now writes a ``saturation`` case (function
``saturation_case``). It has 47 pixels on one line, each one a single-pixel
object between zero pixels. For each j from 3 to 14 it has single-band
pixels at the lowest and the highest value with that shift, and for j = 3 to
8 a middle one (1024, 1500 and 2047 for j = 4). For j = 3 to 8 it also has
a dominant band with one side band: the largest side value that still
saturates, and the smallest values that give an unclipped sample of 4095 and
of 4094 (for 1500 at j = 4: 23, 24 and 42). Of these pixels, 4, 16, 10 and
5 saturate at k = 0, 1, 2 and 3.
The case's 96 templates are 47 spikes, 4095 on the dominant band of one pixel
and 0 elsewhere, with class 1 to 15 and a threshold of 4094, and 49 low
templates that never win. A spike therefore hits at a sample of 4095,
saturated or not, and misses at 4094, so a fault in the saturation changes
the class of that pixel's record. ``DARK_FLOOR`` is 0, so that pixels with
S below 4096 count. The last pixel saturates at k = 1, which the case's final
``LAST_SCORE`` check reads. The generator stops if some k has no saturating
pixel, or if a pixel's hit does not follow its sample. ``python3
tests/gen_cases.py`` writes it with the other cases, and the cases' table
(``tests/cases/README.rst``, no longer a locked file) lists it. Rerunning
the generator, into the checkout and twice into scratch folders, reproduced
every committed case file and the README byte for byte. After the generator
took its ``--columns`` option for the derivative of 128 templates, a run
without arguments again left every six-column case file unchanged.

The new bench run, ``+test=classify +case=saturation`` in ``design.json``,
runs the classify test on this case in place of the ``classify`` case. It
checks all 47 records against ``expect.hex``, the counters and registers,
and ``LAST_RESULT`` and ``LAST_SCORE`` at the end against the bench's model,
and then runs the winners and bigscore cases as the classify run does. It
passes: 17,526 checks, 434,955 ``clk`` cycles, 3.2 s. In a scratch build of
the bench on a copy of the RTL where the k = 1 arm is ``rounded[25:14]`` with
no saturation (in a scratch folder outside the repository), the new run
fails 18 checks: 16 records have class 0 in place of the spike's class, and
at the end ``LAST_SCORE`` is 0x3cfc3 against 0xffe001 and ``LAST_RESULT``
0x188 against 0x1857 (another template wins, and misses). The ``classify``
and ``dark`` runs pass on that copy.

Commands, from the checkout, on a shared machine:

- ``signoff run signoff/tropea_sam.toml --only lock,design,bench,coverage
  --out /var/cache/tropea-s26/cov30/top -j 4``: PARTIAL, with all four checks
  passing, 58 s wall (bench 57 s, coverage 58 s, run side by side).
- ``signoff run signoff/sam_partition.toml --only lock,design,bench,coverage
  --out /var/cache/tropea-s26/cov30/part -j 4``: PARTIAL, with all four checks
  passing, 27 s wall.
- ``signoff run signoff/tropea_sam.toml --only mutants --out
  /var/cache/tropea-s26/cov30/mut -j 6``: PARTIAL with mutants passing, 284 s
  wall. It drew the same mutants as ``r24`` and gave the same verdict for
  each of them. No mutant of the draw lies in the rounding stage.

.. list-table::
   :header-rows: 1

   * - figure
     - ``r24`` (Release 1.4)
     - with the saturation run
   * - top lines
     - 99.805% (1026 of 1028)
     - 99.805% (1026 of 1028)
   * - top branches
     - 98.252% (506 of 515)
     - 98.447% (507 of 515)
   * - ``rtl/sam_broadcast.sv:233`` (k = 1 saturation)
     - not reached
     - reached
   * - partition lines, branches
     - 100%, 97.436% (38 of 39)
     - 100%, 97.436% (38 of 39)
   * - top mutants, all
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - top mutants, control
     - 17 of 20 (85%)
     - 17 of 20 (85%)
   * - bench runs
     - 10, PASS
     - 11, PASS
   * - bench simulation time
     - 21.9 s
     - 25.0 s

The ``r24`` figures come from that build's sign-off report. The uncovered
branches that are left are the seven of ``r24`` other than line 233 (vote
and pixel sums that saturate at 16 bits, the ``test_mode`` arms and the
pixel input's full queue). The two uncovered lines are still the pixel input's
``default`` arm (``rtl/sam_pixel_in.sv:181`` and 182). Line coverage is
99.805%, which rounds to the 99.81% recorded for Release 1.4, and is not
raised by this case. Not run: the partition's mutants (its bench is its own,
and this change does not touch it), gatesim, which would repeat the new run
on both netlists, and a whole sign-off run.
