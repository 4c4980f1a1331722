Four-state reset simulation
===========================

``scripts/reset_xcheck.py`` simulates the top's netlist, with the
partition's netlist linked in, in Icarus from a state in which every flop is
unknown. The netlist is simulated rather than the RTL because it takes under
a minute, and it is what is built. ``make reset-xcheck`` runs it on
``final.v`` of both levels and fails if either file is missing.

Both clocks run at their nominal periods (``clk`` 7.299 ns, ``pclk`` 20 ns)
with ``test_mode`` and ``scan_en`` at 0. After five ``pclk`` cycles with every
flop unknown, ``rst_n`` and ``presetn`` fall together and are held for 80 ns,
the minimum length of both resets in the interface specification (section
Resets), which spans 8 ``clk`` and 4 ``pclk`` cycles. From their release on,
``pix_ready``, ``rec_valid``, ``apb_ready``, ``apb_slverr`` and ``irq`` must
never be unknown or floating. Each change of any of them is checked, not only
clock edges. The harness then reads ``ID``, ``STATUS``, ``LAST_RESULT`` and
``OVERFLOWS``, sets and clears ``CTRL.enable``, and pulses each reset alone
for its minimum length. The read data of every access that completes without
``apb_slverr`` must be known too.

The cells have no delay. Combinational cells are modelled from the kit's
Liberty, and the flops and clock gates by the own models in ``tests/scan``.
Those give an unknown state where a clear, a clock edge or a clock level is
unknown and the outcomes differ, so a flop that depends on an unknown reset
stays unknown. The SRAMs use the kit's functional models and start unknown.

Results
-------

No routed netlist exists yet. Both runs below passed, with exit code 0.

.. list-table::
   :header-rows: 1

   * - netlists
     - result
     - time
   * - synthesized top and partition
     - ``XCHECK PASS: control outputs known from 80.000 ns into the first
       reset until 2193.000 ns``
     - 36 s
   * - placed top and partition (with scan flops)
     - the same line
     - 38 s

Before the resets every control output printed as ``x``. All accesses
completed without ``apb_slverr``, ``ID`` read ``53414d01`` and ``STATUS``
read 1 (idle). ``make reset-xcheck`` passed on copies named ``final.v`` of the
placed top and of the partition after the clock tree, and failed with ``XCHECK FAIL: ... final.v is missing``
(make exit code 2) where they were absent.

Missing reset
-------------

A copy of the placed top netlist had the ``RESET_B`` pin of the ``CTRL.enable``
flop (``u_apb.ctrl_enable``) left open. The run ended with exit code 1:

.. code-block:: text

   XCHECK both resets released at 183.000 ns
   XCHECK FAIL at 215.350 ns: pix_ready x rec_valid 0 apb_ready 0 apb_slverr 0 irq 0
   XCHECK FAIL: read of 0x000c returned 0000000X
   XCHECK FAIL: read of 0x0118 returned 0000xxxx
   XCHECK FAIL: 27 unknown control outputs, 3 failed accesses

With the same pin tied high instead, as if the flop had no reset, the run
failed the same way (17 unknown control outputs, 2 failed accesses), since
nothing clears ``enable`` until software writes ``CTRL``.

Notes
-----

In Icarus 13, ``$isunknown`` of a concatenation returned 1 for known bits,
which made the first run report false failures. The harness tests the
reduction XOR of the outputs against ``x`` instead.
