Sign-off of the routed top
==========================

``signoff run signoff/tropea_sam.toml`` was run with every check on the
first tops that completed detailed routing, with the RTL of ``a9f9126`` and
the views of the partition's third route. The first run was on the flow of
``e3867ef``, the second on the flow of ``6cbf09e`` with the ECO stage of
``f95dbcf``, whose SDC and configuration the second run read as well.

First run: no record from the final netlist
-------------------------------------------

::

  OPEN  power        0 of 1 items passed
        error run: the workload test=workload fails on the final netlist: BENCH FAIL
        [2208381.680 ns] workload: case workload: 20 records missing, first 3000100011616001

The clock tree step had joined the class table's clock pin to the nearest
leaf that had room, and that leaf lay behind the clock gate of the last-result
snapshot. The class table was then clocked only when a snapshot was taken, so
no pixel was classified and no record left. Equivalence had passed, since it
compares the logic, not the clock tree. ``6cbf09e`` skips leaves behind a
clock gate, so the SRAM clock pins land on leaves of the free-running tree. The same run also counted 120
crossings with no entry, which are now listed by scheme.

Second run
----------

After that fix, the top was routed again from the clock tree (detailed routing 0 markers,
antennas clean after one round, ECO stage from -1.828 to -0.048 ns).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - gatesim, bench, coverage, crossings, exceptions, sdc, constrained
     - pass
   * - placement, macros, grid, routing, antenna, DRC, LVS
     - pass (LVS with the partition and the SRAMs as black boxes)
   * - power, IR
     - 160.7 mW on the workload (each partition at 33.09 mW of its own
       run), 0.363% (4.36 mV) fed at the 94 TopMetal2 strap ends
   * - setup, func, slow
     - -0.048 ns, 5 of 4,951 endpoints, labeler label capture into its
       action decode
   * - hold, fast
     - +0.021 ns
   * - clocks
     - latency 2.674 ns at slow (target 3.0 ns); one register at 255 ps of
       clock slew at typical (limit 150 ps)
   * - electrical
     - 9 mux select pins at 3.13 ns of slew (limit 2.51 ns), hold buffers
       on long scan nets up to 670 fF (limits 300 and 600 fF)
   * - structure
     - ``apb_rdata[31]`` constant and four unread APB input bits, not yet
       listed
   * - equiv, rtl
     - the partitions' scan inputs differ from the RTL's tie-offs; the RTL
       check could not pair the left label register of the labeler, which
       synthesis recodes with one unnamed register

The tool's lines for the misses:

::

  fail setup/func/slow_1p08V_125C: -0.048082 ns (at least 0),
       u_core.u_labeler.label_capture[3]$_DFF_P_/Q to u_core.u_labeler.action[4]$_DFF_PN0_/D;
       5 of 4951 endpoints miss, by 0.07373 ns in all
  fail slew/func/typ_1p20V_25C: 254.56 ps (at most 150), u_core.u_labeler.record_fields[6]$_SDFFCE_PP1P_/CLK
  fail capacitance/func/slow_1p08V_125C: 7 pins over; worst hold5587/X 387.4 fF (at most 300),
       hold5573/X 669.2 fF (at most 600)
  fail macros: 8 of 1110 macro inputs differ from the synthesised netlist: u_part3/scan_in[0], ...
  fail registers: 7 of 2314 registers' next states differ from the RTL: u_core.u_labeler.left_label[0], ...

Fixes made after this run, not yet through a run of their own:

* The top RTL wires the partitions' scan chains as the flow did, and the flow
  only checks them.
* The constant and unread APB bits, and the recoded left label register, are
  listed in the configuration with their reasons. A run of the structure
  check alone then passed (apart from its pending row).
* A register that the tree builder leaves on a net between tree levels joins a
  leaf.
* The ECO stage's hold repair at the top uses plain buffers, which drive the
  long scan nets.

The project's own scripts on this layout: scan flush PASS (chains 0 to 3 of
2,268 flops each through two partitions, 2,219 top flops on ``clk`` and 97 on
``pclk``), four-state reset simulation PASS,
TopMetal2 spacing PASS (47 shapes, none wider than 5 um), flat timing FAIL
(runs/flat_timing.rst).

Third run, after the rebudget
-----------------------------

Both levels were built again from clean folders with the rebudgeted
constraints and the fixes above (flow ``6dfb343`` at both levels, RTL
``dc6b0c0``) and signed off with ``--record``.

.. list-table::
   :header-rows: 1

   * - check
     - second run
     - third run
   * - equiv, rtl, structure
     - fail (scan inputs, recoded register, APB bits)
     - pass
   * - setup, func, slow
     - -0.048 ns, 5 endpoints
     - -0.346 ns, 15 endpoints (label capture into target and action)
   * - hold, fast
     - +0.021 ns
     - +0.006 ns
   * - clock slew at registers, typical
     - 255 ps at one register
     - 40 ps
   * - port skew
     - pass
     - 0.514 ns at 4 of 148 port registers (limit 0.5 ns)
   * - electrical
     - hold cells up to 670 fF, selects at 3.13 ns
     - hold cells of the global-route stage up to 482 fF, 3.04 ns
   * - clock latency, slow
     - 2.674 ns
     - 2.812 ns
   * - DRC, LVS, IR, power
     - pass, pass, 0.363%, 160.7 mW
     - pass, pass, 0.363%, 160.7 mW

::

  fail setup/func/slow_1p08V_125C: -0.34581 ns (at least 0), u_core.u_labeler.label_capture[1]$_DFF_P_/Q
       to u_core.u_labeler.target[4]$_DFFE_PN0P_/D; 15 of 4951 endpoints miss, by 2.579 ns in all
  fail port_skew/func/slow_1p08V_125C/clk: 0.51353 ns (at most 0.5),
       u_core.u_labeler.u_record.spare[25]$_DFFE_PP_/CLK at 3.326, mean 2.812; 4 of 148 port registers over
  fail capacitance/func/slow_1p08V_125C: 4 pins over; worst hold5433/X 482.3 fF (at most 300)

The ECO stage's hold repair now uses plain buffers, but the delay cells that
the global-route stage put on the long scan nets remain, and the labeler's
decode path got worse on this route. The project's scripts on this build:
scan flush PASS (6 chains), four-state reset simulation PASS, TopMetal2
spacing PASS, port budgets PASS (148 of 148), flat timing FAIL
(runs/flat_timing.rst).

Release build
-------------

``make signoff`` of the release build (commit ``ac52a89``) ran ``signoff run
signoff/tropea_sam.toml`` on the top after the partition:

::

  FAIL  electrical   15 of 19 items passed
          fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_labeler.right_label[6]$_DFFE_PN0P_/D 3.498 ns (at most 2.507), _20073_/Y 3.492 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_labeler.action[1]$_DFF_PN0_/Q 316.1 fF (at most 300)
  FAIL  slack        35 of 36 items passed
          fail setup/func/slow_1p08V_125C: -0.053085 ns (at least 0), u_core.u_labeler.desc_acc[16]$_DFFE_PP_/Q to u_core.u_labeler.desc_acc[18]$_DFFE_PP_/D; 5 of 4965 endpoints miss, by 0.1677 ns in all
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          14 of 14 items passed
  PASS  mutants      2 of 2 items passed
  OPEN  levels       0 of 1 items passed
          fail sam_partition: build/signoff/sam_partition/report.json says OPEN [open: listed at the block's level]
  OPEN  record       11 of 17 items passed
  SIGNOFF FAIL tropea_sam (not signed off): 26 passed; failed: slack, electrical; open: levels, record; not applicable: lock, frozen, rebuilt, faults

Against the build after the rebudget (eight columns, ``r7``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``r7``
     - release build
   * - setup, slow
     - -0.346 ns, 15 endpoints
     - -0.053 ns, 5 endpoints
   * - hold, fast
     - +0.006 ns
     - +0.011 ns
   * - port skew, ``clk``
     - 0.514 ns (limit 0.5)
     - 0.240 ns
   * - electrical
     - hold delay cells up to 482 fF, mux selects up to 2.67 ns
     - one net at 3.498 ns, one flop output at 316 fF
   * - DRC, LVS
     - pass
     - pass
   * - IR drop (VDD)
     - 0.363%
     - 0.331%
   * - power, workload
     - 160.7 mW
     - 140.4 mW
   * - mutants
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

The ``record`` check compares with figures recorded on ``r7``; they were
recorded again from the release build afterwards. Causes and attempts are in
runs/closure.rst.

Build ``r16``
-------------

``make signoff`` of build ``r16`` (commit ``0612674``, fresh clone, empty
build folder) ran ``signoff run signoff/tropea_sam.toml`` after the partition's
run had passed:

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   19 of 19 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          14 of 14 items passed
  PASS  mutants      2 of 2 items passed
  PASS  levels       1 of 1 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS tropea_sam: 30 passed; not applicable: lock, frozen, rebuilt, faults

Setup +0.088 ns, hold +0.099 ns (slow) and +0.007 ns (fast, the vote SRAM's
``A_DIN[16]``), port skew 0.246 ns on ``clk`` and 0.007 ns on ``pclk`` (slow),
IR drop 0.331% (VDD), 140.4 mW on the workload, mutants 28 of 30 and 17 of 20.
The layout is the same as builds ``r14`` and ``r15``; only ``levels`` changed,
from OPEN to PASS.
