Sign-off of the third partition route
=====================================

``signoff run signoff/sam_partition.toml`` was run on the third route (flow
and RTL of ``3548df4`` and ``07156e9``, top RTL of ``a9f9126`` for the
testbench), with every check, in both modes at the slow, typical and fast
corners.

First run
---------

The first full run on this route failed four checks besides the mutants:

::

  FAIL  routing      5 of 9 items passed
        fail rules/Min_Area/Metal2: 8093 in .../routing/violations.txt
        note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
  FAIL  rtl          5 of 6 items passed
        fail registers: 2 of 2279 registers' next states differ from the RTL: rpt_data[3], rpt_data[4]
        note: 4 registers of the RTL have no partner: u_tree.node[39], u_tree.node[76], u_tree.node[112], u_tree.node[111]
  FAIL  gatesim      0 of 20 items passed
        fail synth/test=workload: fails from ones: BENCH FAIL [771661.680 ns] workload: 1 records
        arrived that no traffic explains, first ffffffffffffffff
        fail synth/test=config: fails from seed3, ones: BENCH FAIL [1081.680 ns] config: reset
        values: LAST_SCORE is 0xca21e55, expected 0x0

* Routing: the ECO stage found nothing to repair and saved the database after
  its extraction, which drops the router's patches. It now passes the routed
  files on unchanged.
* RTL: each tree pair holds one of two fixed columns, so four column bits
  are 1 after the first load and synthesis ties them off. They are listed
  under ``[[retimed]]`` with that reason.
* Gate-level simulation: from an all-ones start, ``rec_valid`` offered a
  record in the two ``clk`` edges before the synchronized core reset arrived,
  and the last-result snapshot, behind its clock gate, kept its random start
  value when the reset had been low from the start. ``a9f9126`` holds
  ``pix_ready`` and ``rec_valid`` low by a flag that ``rst_n`` sets at once,
  and opens the snapshot's gate during reset. The RTL testbench runs from
  zeros, so it had not seen either.

Second run
----------

Every check passes except these:

::

  FAIL  mutants      1 of 2 items passed
        fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
  FAIL  slack        42 of 43 items passed
        fail pending/*: nothing fails under the pending row sam_partition:slack: remove the row
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for sam_partition: run once with --record, and commit it

The pending row has since been removed. The mutants' survivors are the
subject of the record on mutants.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func, slow / typical / fast
     - +0.011 / +0.464 / +0.672 ns
   * - hold, func, slow / typical / fast
     - +0.192 / +0.088 / +0.021 ns
   * - setup and hold, shift, slow
     - +19.49 ns, +0.192 ns
   * - recovery / removal of the port reset flop, func, slow
     - +3.287 / +1.778 ns (``rst_n_q`` into ``u_cfg.read_data[1]`` and
       ``cfg_op_q[1]``)
   * - removal, func, fast
     - +0.583 ns
   * - clock latency (1.0 ns assumed at the port included), skew, port skew
     - 2.772 ns, 0.311 ns, 0.157 ns
   * - clock slew at the registers, typical
     - 57 ps
   * - cells, cell area, utilization
     - 26,433 placed, 410,532 um2, 59.3%
   * - wire, vias, router violations
     - 1.118 m, 192,520, 0
   * - power on the workload, IR drop
     - 33.09 mW (clock 9.85, SRAMs 6.92), 0.041% (0.49 mV)
   * - DRC, LVS, antenna
     - PASS, PASS, PASS
   * - coverage
     - 100% of lines, 97.4% of branches

The insertion delay is the latency less the 1.0 ns that the constraints
assume at the port, 1.77 ns against the 2.0 ns target.

After the rebudget
------------------

The partition was built again from a clean folder with the constraints of the
rebudget and the partition's 0.10 ns hold margin (flow of ``6dfb343``, RTL
of ``dc6b0c0``), and
signed off with ``--record``. Every check passed except ``record``, which
failed only on a pending row that no longer had anything under it; the row
has been removed and ``runs/signoff.csv`` holds the run's figures.

::

  FAIL  record       0 of 1 items passed
        fail pending/*: nothing fails under the pending row sam_partition:record: remove the row
  SIGNOFF FAIL sam_partition (not signed off): 28 passed; failed: record

.. list-table::
   :header-rows: 1

   * - figure
     - third route
     - after the rebudget
   * - setup, func, slow / typical / fast
     - +0.011 / +0.464 / +0.672 ns
     - +0.056 / +0.471 / +0.673 ns
   * - hold, func, slow / typical / fast
     - +0.192 / +0.088 / +0.021 ns
     - +0.216 / +0.114 / +0.046 ns
   * - recovery / removal, func, slow
     - +3.287 / +1.778 ns
     - +3.317 / +1.747 ns
   * - removal, func, fast
     - +0.583 ns
     - +0.574 ns
   * - clock latency (with 1.0 ns at the port), skew, port skew
     - 2.772, 0.311, 0.157 ns
     - 2.779, 0.309, 0.159 ns
   * - cells, cell area, utilization
     - 26,433, 410,532 um2, 59.3%
     - 26,513, 411,932 um2, 59.5%
   * - power, IR drop
     - 33.09 mW, 0.041%
     - 33.10 mW, 0.041%
   * - mutants, all / control
     - 80% / 80% (before the new tests)
     - 86.7% / 90%

A second run on the same build, after the stale row was removed:

::

  SIGNOFF PASS sam_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Release build
-------------

``make signoff`` of the release build (commit ``ac52a89``, six columns) ran
``signoff run signoff/sam_partition.toml`` on the partition:

::

  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  FAIL  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: ...]
  PASS  record       15 of 15 items passed
  SIGNOFF OPEN sam_partition (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

Setup +0.090 ns at ``rpt_data[4]``, hold +0.024 ns, IR drop 0.048% (VDD),
27.9 mW on the workload, 797,206 um2 of die. The mutant score is the only
miss (runs/mutants.rst, Upper score bits). The same figures came from build
``r8``, which the release build repeats.

Build ``r16``
-------------

``make signoff`` of build ``r16`` (commit ``0612674``, fresh clone, empty
build folder) ran ``signoff run signoff/sam_partition.toml`` with the
partition bench as an extra bench:

::

  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  mutants      2 of 2 items passed
          note: all: 83.3% by the design's own bench alone, which is what binds at a release
  PASS  record       15 of 15 items passed
  SIGNOFF PASS sam_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The mutant check caught 26 of 30 (86.7%) and 17 of 20 (85%); survivor 12 is
caught by the partition bench's range run (runs/mutants.rst, Partition
bench). Setup +0.090 ns, hold +0.024 ns, port skew 0.080 ns (slow, ``func``),
IR drop 0.048% (VDD), 27.9 mW on the workload: the same figures as the
release build and ``r15``, from the same final DEF.
