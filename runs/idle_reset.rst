Idle level after a core reset
============================

The core's idle flop (``u_core.u_core_regs.core_idle``) crosses to ``pclk``
through a two-flop synchronizer, and the crossing entry of the sign-off
configuration holds it to a level. After a core reset taken with
``CTRL.enable`` = 1 it was not one. The enable synchronizer is cleared by the
core reset, so for the first two ``clk`` cycles out of reset the core saw
``enable`` = 0 with nothing in flight, and the idle flop was 1 for two cycles.
At the specification's clocks only the order of two synchronizers hid the
pulse: the core-in-reset flag holds the idle bit at 0 until the fourth
``pclk`` edge after ``rst_n`` rises, and the pulse had left the idle
synchronizer by the third, with at most 3.5 ns to spare in the RTL and
nothing that bounded the layout's share of it.

Fix
---

A pair of flops on the core reset (``u_enable_known``, a ``sam_sync`` with its
input tied to 1) rises on the same edge as the enable synchronizer's first
output sampled after the reset, and the idle flop is held at 0 until then. A
core reset taken with ``CTRL.enable`` = 0 reports idle two ``clk`` cycles
later than before, from the third ``clk`` edge out of reset.

Test
----

``tests/idle/idle_reset_tb.sv`` (``make idle-reset``, a CI step) runs 40 core
resets of the minimum length with ``CTRL.enable`` = 1, ``IRQ_ENABLE`` = 0x4
and the input empty, at random times, with ``pclk`` at 20, 15 and 10 ns and
three seeds each (three ``pclk`` phases). It fails when the idle flop or
``irq`` rises in the 16 ``pclk`` cycles after a reset, and when a core reset
taken with ``CTRL.enable`` = 0 does not raise ``irq`` within 20 ``pclk``
cycles. The faster ``pclk`` periods move the race into view at ``irq``; the
idle flop shows the pulse at any period.

On the RTL of ``1c613fb``, before the fix, every run of this bench failed
(``make idle-reset RTL_DIR=`` a copy of that RTL):

::

  IDLE FAIL: 40 core_idle rises, 0 irq rises, 0 other failures over 40 core resets at pclk 20.000 ns
  IDLE FAIL: 40 core_idle rises, 7 irq rises, 0 other failures over 40 core resets at pclk 15.000 ns
  IDLE FAIL: 40 core_idle rises, 5 irq rises, 0 other failures over 40 core resets at pclk 15.000 ns
  IDLE FAIL: 40 core_idle rises, 8 irq rises, 0 other failures over 40 core resets at pclk 15.000 ns
  IDLE FAIL: 40 core_idle rises, 40 irq rises, 0 other failures over 40 core resets at pclk 10.000 ns

(the three seeds at 20 ns and at 10 ns gave the same line each). With the
fix, nine of nine runs print ``IDLE PASS``. The locked testbench passes 16 of
16 runs on the fixed RTL, and the command's mutants check passed 2 of 2
items on it.

The bench reads the idle flop by its RTL name, so it runs on the RTL only.
The final netlists are covered by the locked testbench's gate-level runs,
which do not take a core reset at a faster ``pclk``.
