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

Run on the placed databases of commit ``e5a4b00`` (placement parasitics, ideal
clocks, slow corner):

::

  sam_partition  RESET_SRAM PASS max corner slow slack 1.631 ns
  sam_partition  RESET_SRAM PASS min corner slow slack 1.393 ns
  tropea_sam     RESET_SRAM PASS max corner slow slack 1.321 ns
  tropea_sam     RESET_SRAM PASS min corner slow slack 3.404 ns

The check was seen to fail on a bad input. Naming the previous-line label
SRAM as kept, whose read enable is decoded from the labeler's state flops,
gives

::

  RESET_SRAM FAIL max corner slow slack -2.086 ns

and exit code 1. That SRAM's contents are not kept over a core reset (the
previous line reads as background after it), so the miss there is harmless,
and the same holds for the pixel buffer, the vote counters and the
descriptors. The check has not yet run on routed databases or at the fast
corner.
