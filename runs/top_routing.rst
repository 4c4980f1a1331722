Routing the top
===============

The top was taken through the clock tree and global routing several times
while its detailed routing did not converge. Each run below used the
partition views named with it. Slack is the flow's own (slow corner,
estimates from the global routes), not sign-off's.

First detailed route
--------------------

Flow of ``8427d1c``, partition views of the first routed partition. Global
routing had no overflow and -0.846 ns of setup after repair. Detailed routing
stalled from its sixth iteration on and was stopped after the thirteenth:

::

  [INFO DRT-0199]   Number of violations = 125.
  Viol/Layer      Metal4 Metal5 To..l1
  Metal Spacing       19      2     48
  Short               43      2     11

A diagnostic run of five iterations on the same global route wrote the
markers out. All 186 of them lay in one spot over the vote SRAM (x 280 to
485 um, y 1155 to 1297 um): Metal4 shorts with the SRAM's ``VDD!`` pins,
via spacing to the SRAM grid, and spacing between signal wires on
neighbouring TopMetal1 tracks. Two causes were found.

* In the first floorplan the descriptor and vote SRAMs faced each other
  across a 60 um band, while most of the labeler was placed south of the
  votes. Both SRAMs' nets, about 280, crossed the vote SRAM, where only
  TopMetal1 and the gaps of its Metal4 obstruction between the supply pins
  are free.
* TopMetal1 wires are 1.64 um wide with 1.64 um of space, but its tracks
  were made at the technology's 2.28 um pitch. The global router counted
  twice the tracks that the detailed router could use.

Fixes and the global routes after them
--------------------------------------

The TopMetal1 tracks were set to 3.28 um and Metal4 was blocked over the
top's SRAMs. With the same floorplan, global routing had no overflow but
sent nets round the partition array (wire 2.078 m against 1.789 m), and
setup before repair read -24.6 ns: the net into the descriptors'
``A_DIN[35]`` had 0.79 pF, its guides spanning x 468 to 2,261 um. The
crossing over the vote SRAM was now counted at its true capacity and did not
fit.

The north strip was then reordered: the votes face south like the
descriptors, and the previous-line labels face the votes across a band of
their own, so that only the descriptors' 138 nets cross an SRAM. Global
routing gave no overflow and 1.916 m of wire, and setup after repair was
-2.43 ns, all of it from the far pair's reports into the merge compare:

::

     1    0.42    0.04    0.12    0.65 ^ clk_branch_u_part2/X (sg13g2_buf_16)
                  1.85    0.97    1.62 ^ u_part2/clk (sam_partition)
     2    0.52    0.50    2.87    4.49 v u_part2/rpt_data[8] (sam_partition)
     2    0.06    0.17    2.85    7.34 v rebuffer5025/X (sg13g2_buf_16)
  ...
                                 -2.43   slack (VIOLATED)

The far branch of the clock had been routed 1,548 um on Metal3 (on Metal5
in the first route), so it reached ``u_part2`` late and with 1.85 ns of
slew, and the report nets ran on Metal1 and Metal3 along the 20 um spine.

* The clock branches now have double width and spacing, as the spine budget
  of the plan assumed.
* ``07156e9`` registers the report buses at the mouth, in the cycle that the
  plan kept in reserve, so the spine has a cycle of its own and the compare
  starts from registers.


Descriptors across the votes
----------------------------

With the branch rule and the report register (flow ``3548df4``, partition
views of its third route), global routing again sent nets round the array:
-22.7 ns after repair, from 0.75 pF into the descriptors' ``A_ADDR[0]``. The
descriptors' 138 nets had to cross the vote SRAM, where TopMetal1 offers
about 170 tracks between the grid's straps. Unblocking Metal4 with half its
capacity counted over the SRAMs did not help (-9.9 ns before repair): the
SRAMs' Metal4 obstruction and supply pins together leave only narrow gaps.

``e3867ef`` puts the votes on the north edge and the descriptors at the
strip's south edge, facing each other across a 350 um labeler band that
also holds the previous-line labels, and blocks Metal4 over the SRAMs again.
Only the labeler's results, records and registers cross an SRAM now.

.. list-table::
   :header-rows: 1

   * - stage
     - first route (``8427d1c``)
     - labeler band (``e3867ef``)
   * - global route, setup after repair
     - -0.846 ns
     - -1.410 ns
   * - detailed route, violations
     - 125 at iteration 13, stopped
     - 0 after the second iteration
   * - detailed route, setup / hold (fast)
     - not reached
     - -1.690 / -0.031 ns
   * - after the ECO stage
     - not reached
     - -0.150 / +0.019 ns

The worst paths after global routing are now inside the labeler and on the
scan inputs of the far pair, whose hold buffers drive the long nets. The
route after the next fix is in the sign-off record of the top.

The spine at the mouth, from the global routes of sign-off run 2
(``flow/top/spine.tcl``):

::

  SPINE Metal1: 21 nets on 47 tracks
  SPINE Metal3: 32 nets on 47 tracks
  SPINE Metal5: 26 nets on 47 tracks
  SPINE mouth: 91 nets on 141 horizontal tracks (65%)

The plan counted 83 nets and double spacing on the four clock branches, 62%.
Global routing had no overflow there, and 21 nets use Metal1, whose
resistance makes it the slowest way along the 1.4 mm to the far pair.
