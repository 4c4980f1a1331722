Reset assertion into the kept SRAMs
===================================

A core reset keeps the templates (two SRAMs in each partition) and the class
table. The second review of the plan found that an asynchronous assertion
could clear the flops that drive these SRAMs inside a macro's setup or hold
window. The design now asserts the core reset on a ``clk`` edge (the top's
reset synchronizer and the partition's port reset flop), so the clear of
every flop behind it starts from a clock edge and can be timed.
``scripts/reset_sram_timing.tcl`` times those paths through the flops'
RESET_B-to-Q arcs (``sta_preset_clear_arcs_enabled``) from the reset flop to
every input of the kept SRAMs, for setup and hold, and fails on a negative
slack or on finding no path.

The step ``reset-sram`` of ``make signoff`` and ``make signoff-128`` runs it
on the final databases of both levels, one corner a run, at the slow and the
fast corner in ``func``, with the extracted parasitics and propagated clocks,
and fails on a negative slack, on no path, or on a final database without
its parasitics.

Final layouts
-------------

Build ``r38`` (``make signoff`` at ``4a3a7e3``), step ``reset-sram``, PASS in
31 s:

::

  RESET_SRAM PASS sam_partition max corner slow slack 0.926 ns
  RESET_SRAM PASS sam_partition min corner slow slack 2.153 ns
  RESET_SRAM PASS tropea_sam max corner slow slack 2.720 ns
  RESET_SRAM PASS tropea_sam min corner slow slack 1.795 ns
  RESET_SRAM PASS sam_partition max corner fast slack 4.705 ns
  RESET_SRAM PASS sam_partition min corner fast slack 0.685 ns
  RESET_SRAM PASS tropea_sam max corner fast slack 5.388 ns
  RESET_SRAM PASS tropea_sam min corner fast slack 0.690 ns

The partition's worst setup path runs from ``rst_n_q`` through the clear of
``u_cfg.target[9]`` to ``u_sram_b.u_macro``. Against the placed run the
partition lost 0.7 ns of setup to the clock tree and the routed wires, and
keeps 0.93 ns.

On the same final top, naming the label SRAM as kept
(``KEPT_SRAMS=u_core.u_labeler.u_label_ram.u_macro``) gives

::

  RESET_SRAM FAIL tropea_sam max corner slow slack -0.738 ns
  RESET_SRAM PASS tropea_sam min corner slow slack 2.436 ns

and exit code 1: the check fails on the final layout where a clear path into
an SRAM misses the cycle.

Build ``r39`` (``make signoff-128`` at ``4a3a7e3``), the derivative of 128
templates, step ``reset-sram``, PASS:

::

  RESET_SRAM PASS sam_partition max corner slow slack 1.431 ns
  RESET_SRAM PASS sam_partition min corner slow slack 2.097 ns
  RESET_SRAM PASS tropea_sam max corner slow slack 2.101 ns
  RESET_SRAM PASS tropea_sam min corner slow slack 2.730 ns
  RESET_SRAM PASS sam_partition max corner fast slack 4.870 ns
  RESET_SRAM PASS sam_partition min corner fast slack 0.708 ns
  RESET_SRAM PASS tropea_sam max corner fast slack 5.248 ns
  RESET_SRAM PASS tropea_sam min corner fast slack 0.977 ns

Build ``r44`` (``make signoff`` at ``56f92e5``, final layouts byte for byte
those of ``r40`` at ``3f023cd``), step ``reset-sram``, PASS:

::

  RESET_SRAM PASS sam_partition max corner slow slack 0.719 ns
  RESET_SRAM PASS sam_partition min corner slow slack 2.262 ns
  RESET_SRAM PASS tropea_sam max corner slow slack 2.928 ns
  RESET_SRAM PASS tropea_sam min corner slow slack 1.744 ns
  RESET_SRAM PASS sam_partition max corner fast slack 4.637 ns
  RESET_SRAM PASS sam_partition min corner fast slack 0.718 ns
  RESET_SRAM PASS tropea_sam max corner fast slack 5.475 ns
  RESET_SRAM PASS tropea_sam min corner fast slack 0.673 ns

Build ``r45`` (``make signoff-128`` at ``f31c387``), the derivative, step
``reset-sram``, PASS in 46 s:

::

  RESET_SRAM PASS sam_partition max corner slow slack 1.394 ns
  RESET_SRAM PASS sam_partition min corner slow slack 2.083 ns
  RESET_SRAM PASS tropea_sam max corner slow slack 1.795 ns
  RESET_SRAM PASS tropea_sam min corner slow slack 2.636 ns
  RESET_SRAM PASS sam_partition max corner fast slack 4.858 ns
  RESET_SRAM PASS sam_partition min corner fast slack 0.704 ns
  RESET_SRAM PASS tropea_sam max corner fast slack 5.044 ns
  RESET_SRAM PASS tropea_sam min corner fast slack 0.968 ns


Earlier runs
------------

The first run, on the placed databases of commit ``e5a4b00`` (placement
parasitics, ideal clocks, slow corner), gave

::

  sam_partition  RESET_SRAM PASS max corner slow slack 1.631 ns
  sam_partition  RESET_SRAM PASS min corner slow slack 1.393 ns
  tropea_sam     RESET_SRAM PASS max corner slow slack 1.321 ns
  tropea_sam     RESET_SRAM PASS min corner slow slack 3.404 ns

and naming the previous-line label SRAM as kept, whose read enable is decoded
from the labeler's state flops, gave

::

  RESET_SRAM FAIL max corner slow slack -2.086 ns

and exit code 1. That SRAM's contents are not kept over a core reset (the
previous line reads as background after it), so the miss there is harmless,
and the same holds for the pixel buffer, the vote counters and the
descriptors.
