Scan shift simulation
=====================

``scripts/scan_flush.py`` checks every scan chain of a level's netlist by
simulation. It reads the netlist with Yosys and traces each chain from
``scan_out[i]`` back to ``scan_in[i]`` along the flops' ``SCD`` pins, through
buffers, delay cells, inverters and, at the top, through the partitions' own
chains. A chain that cannot be traced to its own ``scan_in`` has no known
length, and the check fails.

The simulation holds ``test_mode`` and ``scan_en`` at 1 and both resets
inactive, drives ``clk`` and ``pclk`` from one 25 MHz shift clock and shifts
a pseudo-random sequence into every ``scan_in``, 300 bits longer than the
longest chain. Each chain passes when every bit at its ``scan_out`` equals the
bit driven exactly its traced length earlier. On a failure the harness also
reports the delay, if any, at which the pattern does come out. ``make
scan-flush`` runs it on ``final.v`` of the partition and of the top (with the
partition's ``final.v``) and fails if either file is missing.

The simulator is Verilator. Combinational cells are modelled from the kit's
Liberty (Yosys ``read_liberty``), and the scan flops and clock gates by own
models in ``tests/scan``, since the Liberty reader leaves the clock gates out.
The SRAMs use the kit's functional models. Icarus (``--simulator icarus``)
gives the same result on the partition in about the same time, but was not
run on the top, where it is expected to take several minutes.

Results
-------

No routed netlist exists yet, so the runs used netlists written by
``write_verilog`` from the placed databases of both levels, and one from the
partition's database after clock-tree synthesis with filler cells added in a
scratch copy. The traced lengths agree with the flow's own scan report (1,100
flops for each partition chain, 2,169 and 97 for the top's own chains).

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - chains (flops)
     - result
     - time
   * - ``sam_partition``
     - placed
     - 1,100 and 1,100
     - PASS
     - 31 to 37 s
   * - ``sam_partition``
     - after the clock tree, with fill
     - 1,100 and 1,100
     - PASS (also in Icarus, 35 s)
     - 31 s
   * - ``tropea_sam``
     - placed, with the placed partition
     - 2,200 four times, 2,169 and 97
     - PASS
     - 74 to 89 s

``make scan-flush`` passed both levels in 109 to 131 s on copies named ``final.v``
of the placed top and of the partition after the clock tree, and failed with ``SCAN FLUSH FAIL: ... final.v is
missing`` (make exit code 2) where they were absent.

Broken chains
-------------

Both runs used a copy of the placed partition netlist with a single edit.
Each ended with exit code 1.

.. list-table::
   :header-rows: 1

   * - what was cut
     - lines printed
   * - ``SCD`` of ``bc_data_q[3]`` left open
     - ``SCAN chain 1: length unknown, the trace from scan_out[1] finds SCD
       of bc_data_q[3]$_DFF_P_ open after 995 flops in sam_partition``, then
       ``SCAN chain 1: FAIL, length unknown, pattern never seen at
       scan_out`` and ``SCAN FLUSH FAIL: 2 chains of sam_partition``
   * - ``SCE`` of ``bc_data_q[11]`` tied to 0
     - ``SCAN chain 1: 1100 flops from scan_in[1] to scan_out[1]``, then
       ``SCAN chain 1: FAIL, 144 of 300 bits wrong after 1100 cycles (0
       unknown, first at cycle 1101), pattern never seen at scan_out`` and
       ``SCAN FLUSH FAIL: 2 chains of sam_partition``

In both cases chain 0 still passed. The second fault is invisible to the
trace, which follows only ``SCD``, and is caught by the simulation alone.

Notes
-----

Verilator treats the held ``scan_en`` and ``test_mode`` as constants and
removes the capture logic, so the run shows shift only. It is two-state, so
an unknown at ``scan_out`` reads as 0 or 1, and the pseudo-random pattern
catches it as mismatches. The cells have no delay, so hold on the shift paths
is left to sign-off's timing.
