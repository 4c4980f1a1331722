Flow checks on broken inputs
============================

The flow stops a stage on four kinds of fault: a constraint that matches
nothing, an unconstrained endpoint, an illegal macro placement and an
unconnected supply. ``scripts/floorplan_check.py`` holds the placed partition
and the top to the floorplan and scan targets. Each check was seen to fail once
on a copy of the partition flow with a single edit, in a scratch folder outside
the repository, on the synthesized partition netlist. Every run below ended
with exit code 1 from ``openroad``, so make stops there.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - what was broken
     - stage
     - line printed
   * - constraints
     - ``scan_enable``, a port that does not exist, added to the SDC's list of
       test controls
     - floorplan
     - ``FLOW CHECK constraints FAIL: [WARNING STA-0366] port 'scan_enable'
       not found.``
   * - constrained
     - the ``set_output_delay`` lines of ``rpt_data`` removed from the SDC
     - floorplan
     - ``Warning: There are 12 unconstrained endpoints.`` with the twelve
       ports listed, then ``FLOW CHECK constrained FAIL``
   * - macros
     - the east SRAM placed flush with the east core edge, as the floorplan
       did before this check existed
     - floorplan
     - ``u_sram_b.u_macro reaches outside the core``, then
       ``FLOW CHECK macros FAIL``
   * - supplies
     - the global connection of the SRAMs' ``VDDARRAY!`` pins removed
     - pdn
     - ``u_sram_a.u_macro/VDDARRAY! is not on a POWER net`` (and
       ``u_sram_b``), then ``FLOW CHECK supplies FAIL``
   * - supplies (grid)
     - the vias from the Metal1 rails to the TopMetal1 straps removed
     - pdn
     - ``[ERROR PSM-0069] Check connectivity failed on VDD.``
   * - supplies
     - no ``global_connect`` after the port buffers are inserted
     - global placement
     - ``input1/VDD is not on a POWER net`` for every port buffer, then
       ``FLOW CHECK supplies FAIL``
   * - floorplan script
     - both SRAMs placed R0 instead of MX
     - after global placement
     - ``FAIL SRAM u_sram_a.u_macro: R0 at y 7.56 (core 7.56), pins face
       south`` (and ``u_sram_b``), ``13 passed, 2 failed``

Two of these were real faults of the flow before the checks existed. The east
SRAM reached 0.26 um past the core, because ``place_macro`` shifts a macro by
up to a site to line its pins up with the tracks, and the floorplan now starts
it a site further in. The port buffers of ``buffer_ports`` and the repair
buffers were left off the supply nets, and both placement stages now run
``global_connect``.

Notes
-----

The power grid check (``check_power_grid``) found the unconnected
``VDDARRAY!`` pins acceptable, because it only follows the shapes of a net.
The per-pin check in ``flow/checks.tcl`` is what catches a cell or macro pin
that no net reaches. Before detailed placement the cells are off the rows,
so the grid is checked with ``-floorplanning`` there and in full after
detailed placement.

The constraint check reads the SDC once in each stage, so the same fault also
stops the later stages. The unconstrained check runs in the flow's own mode,
with ``scan_en`` free, once the chains are stitched, so that scan inputs and
outputs count as endpoints.

North strip order
-----------------

When the north strip was reordered (``e3867ef``), the floorplan check's
expectations followed: votes on the north core edge with their pins south,
descriptors facing them with their pins north, labels inside the band with
their pins south. On the placed top of the first route, with the old order,
the check fails as it should:

::

  FAIL SRAM u_core.u_labeler.u_descriptor_ram.u_macro: R0, pins face south (descriptors facing the votes: MX, north)
  FAIL SRAM u_core.u_labeler.u_vote_ram.u_macro: MX, pins face north (votes at the north edge: R0, south)
  FAIL top SRAM strips: votes on the north core edge, pixel buffer and class table on the south core edge

On the placed top of the new order every item passes.
