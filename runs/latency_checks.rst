Latency checks
==============

Two latencies have limits. A broadcast sample must reach all four partitions
on the same edge, at most 5 cycles after its pixel-buffer read. The merged best
must follow the last accumulate by at most 6 cycles. We measure both on every
pixel of a testbench run, with probes at pins that keep their names in the RTL
and in the netlists. The top's own logic is flattened and renamed in a netlist
(``\u_u_core.u_pixel_buffer.u_macro`` in the routed one), but the SRAM macros
and the four ``sam_partition`` instances keep their module types and ports.

Probes
------

The probes are bound by module type, and an instance is told apart by a
fragment of its path that the RTL and the netlists share.

.. list-table::
   :header-rows: 1

   * - probe
     - bound to
     - instance
     - pins, sampled at the rising edge
   * - pixel-buffer read
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - path contains ``u_pixel_buffer`` (the label SRAM has the same type)
     - ``B_CLK``, ``B_MEN`` = 1, ``B_REN`` = 1, ``B_WEN`` = 0
   * - class-table read
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - path contains ``u_class_table``
     - ``A_CLK``, ``A_MEN`` = 1, ``A_REN`` = 1, ``A_WEN`` = 0
   * - partition port
     - ``sam_partition``
     - path contains ``u_part0`` to ``u_part3``
     - ``clk``, ``rst_n``, ``bc_valid``, ``bc_first``, ``bc_data``

A run with ``+latency`` fails unless exactly one probe of each SRAM and one of
each partition is found.

What is measured and what is inferred
-------------------------------------

* Same edge. At every edge after the first reset, all four partitions must take
  the same ``rst_n``, ``bc_valid``, ``bc_first`` and ``bc_data``. This is measured.
* Broadcast latency. A band is held on ``bc_data`` for the four cycles taken at
  edges 4b to 4b + 3 (interface specification, section Partition
  ``sam_partition``). The first edge of each band, counted from the edge that
  takes ``bc_first``, takes the oldest pixel-buffer read, and the cycles
  between the two are the latency. Both ends are measured at pins.
* Merge latency. The last accumulate is not visible at a port. We place it at
  edge ``RPT_EDGE`` - 2 = 261 after the edge that takes ``bc_first``, as in the
  plan (section Multiply-accumulate). The class table takes the merged
  template one edge after the merge register, through the address mux and with
  no register between them (plan, section Merge, class and results, edges 267
  and 268). The merged best is therefore placed one edge before the
  class-table read that follows the last accumulate. A register added after
  the merge would raise the figure, never lower it. Class-table reads before
  the last accumulate are configuration and are not counted.
* A read that reaches no partition within one band past the limit, and a pixel
  with no class-table read, fail as well. A core reset seen at the partition
  ports drops all open reads and pixels.

The sign-off bench cannot carry the probes. Its design check rejects every
``bind``:

.. code-block:: text

   fail bench/inside: 3 places where the bench reaches inside the design:
   tb/tropea_sam_tb.sv:1829 bind sam_partition, tb/tropea_sam_tb.sv:1838 bind
   RM_IHPSG13_2P_256x16_c2_bm_bist, tb/tropea_sam_tb.sv:1845 bind
   RM_IHPSG13_1P_256x16_c2_bm_bist

The probes are therefore kept in ``tb/sam_latency_probes.sv``, which
``design.json`` does not list. ``scripts/latency_runs.sh`` takes a bench that
signoff has built (``bench/`` or ``gatesim/final/`` of an ``--out`` folder),
builds it again with the probe file and repeats each of its runs with
``+latency``. Without the probes the bench prints ``LATENCY not measured, no
probes bound`` and checks nothing of latency. With ``+latency`` and no probes
it fails (the ``config`` run gave six failures, ``0 probes on the pixel
buffer, expected 1`` and one for each partition).

Results on the RTL
------------------

``signoff run signoff/tropea_sam.toml --only lock,design,bench --out
build/latency-tb/bench -j 4`` passed (lock, design, bench 14 of 14 items, 20.9 s
of simulation). ``scripts/latency_runs.sh build/latency-tb/bench/bench
build/latency-tb/latency-rtl`` then passed every run. The partition's bench,
which shares the testbench, also passed with it (``signoff run
signoff/sam_partition.toml --only design,bench --out
build/latency-tb/partition-bench -j 3``, 13 of 13 items).

.. list-table::
   :header-rows: 1

   * - run
     - bands
     - pixels
     - merges
     - broadcast (cycles)
     - merge (cycles)
     - verdict
   * - ``test=workload``
     - 49152
     - 768
     - 768
     - 4
     - 6
     - BENCH PASS
   * - ``test=classify``
     - 29184
     - 456
     - 456
     - 4
     - 6
     - BENCH PASS
   * - ``test=objects``
     - 185344
     - 2896
     - 2896
     - 4
     - 6
     - BENCH PASS
   * - ``test=fill``
     - 63488
     - 992
     - 992
     - 4
     - 6
     - BENCH PASS
   * - ``test=backpressure``
     - 18688
     - 292
     - 292
     - 4
     - 6
     - BENCH PASS
   * - ``test=framing``
     - 49472
     - 773
     - 773
     - 4
     - 6
     - BENCH PASS
   * - ``test=config``
     - 512
     - 8
     - 8
     - 4
     - 6
     - BENCH PASS
   * - ``test=resets,seed=1``
     - 22991
     - 360
     - 358
     - 4
     - 6
     - BENCH PASS
   * - ``test=dark``
     - 19520
     - 305
     - 305
     - 4
     - 6
     - BENCH PASS
   * - ``test=disable``
     - 10944
     - 171
     - 171
     - 4
     - 6
     - BENCH PASS

The broadcast takes 4 cycles against its limit of 5. The merge takes 6 cycles,
exactly at its limit, as the plan states, so no cycle is left in reserve there.
In the ``resets`` run two pixels were cut off by a core reset before their
merge. The runs with probes took 20.8 s of simulation, the same as without.

Results on a netlist
--------------------

``make signoff`` of the release build runs the script on the routed top's
netlist as sign-off simulated it (``latency-final``, ``gatesim/final`` of the
top's sign-off folder): ten runs, each from three random starts and one of all
ones. All 40 gave BENCH PASS with 4 and 6 cycles, and the probes found the
flattened, escaped instances (``\u_u_core.u_pixel_buffer.u_macro``,
``\u_u_core.u_classify.u_class_table.u_macro``, ``\u_u_part0`` to
``\u_u_part3``). The same step on the RTL (``latency-rtl``) passed all ten
runs with 4 and 6 cycles.

Failing runs on patched copies
------------------------------

Each copy of the RTL was built with the probes and run with ``+test=workload
+latency``. Only the copies differed from the RTL above.

.. list-table::
   :header-rows: 1

   * - patch
     - broadcast (cycles)
     - merge (cycles)
     - failures
     - verdict
   * - second register on ``rpt_data`` at the top, ``RPT_INPUT_DELAY`` = 2
     - 4
     - 7
     - 768 merge
     - BENCH FAIL
   * - one more register on ``bc_*``, report wait one longer
     - 5
     - 6
     - none
     - BENCH PASS
   * - two more registers on ``bc_*``, report wait two longer
     - 6
     - 6
     - 49152 broadcast
     - BENCH FAIL
   * - ``u_part3`` fed from registered copies of ``bc_*``
     - 4
     - 6
     - 63773 same edge, 2 functional
     - BENCH FAIL

The first lines of the failing runs:

.. code-block:: text

   BENCH FAIL [581835.505 ns] workload: merge latency 7 cycles from last accumulate to merged best, limit 6
   BENCH FAIL [579886.405 ns] workload: broadcast latency 6 cycles from pixel-buffer read to partition port, limit 5
   BENCH FAIL [558.405 ns] workload: u_part3 took rst_n/bc_valid/bc_first/bc_data 1/0/0/000 at 558.405 ns, u_part0 1/0/0/001 at 558.405 ns

The single extra broadcast stage passes because 5 cycles are within the limit.
The skewed copy fails first on a configuration beat, before any pixel.

Not checked
-----------

* The sign-off runs (bench, gatesim, mutants) do not measure latency, because
  the probes are outside the sign-off bench.
* The synthesized netlist was not run with the probes, only the routed one.
* The last accumulate is inferred from ``RPT_EDGE``, not observed. A partition
  whose accumulator runs late without moving its report would not be caught
  here.
