First routed partition
======================

The partition was carried from placement to GDS with the flow of commit
``8427d1c`` on the RTL of ``cdcf17e`` (before the tree change of
``eb4ad3d``), and judged by ``signoff run signoff/sam_partition.toml`` with
the groups timing and layout, and separately drc and lvs. The top did not
finish detailed routing in this run.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func, slow corner
     - -0.540 ns (64 of 4,656 endpoints)
   * - setup, func, typical and fast corners
     - +0.472 ns, +0.701 ns
   * - hold, func, fast corner
     - +0.034 ns
   * - shift mode
     - setup +20.7 ns, hold +0.034 ns
   * - clock arrival at the registers, slow
     - 2.96 ns with the assumed 1.0 ns at the port, so about 1.96 ns of
       insertion against the 2.0 ns target
   * - clock skew, port skew, clock slew
     - 0.307 ns, 0.117 ns, 58 ps
   * - utilization (cells and macros over core)
     - 60.1%
   * - router violations, DRC, LVS
     - 0, PASS, PASS
   * - wire length
     - 1.137 m, most on Metal3 (0.42 m) and Metal2 (0.33 m)

The tool's lines for the failures:

::

  FAIL  slack        41 of 42 items passed
        fail setup/func/slow_1p08V_125C: -0.53957 ns (at least 0),
        g_column[6].u_column.g_slot[3].acc[9]$_DFF_P_/Q to u_tree.pair_q[126]$_DFF_P_/D;
        64 of 4656 endpoints miss, by 10.52 ns in all
  ERROR power        error run: the bench does not build: %Error-MODMISSING:
        rtl/sam_sram_2p_256x16.sv:14:3: Cannot find file containing module:
        'RM_IHPSG13_2P_256x16_c2_bm_bist'
  ERROR ir           (the same)

Diagnosis and fixes:

* The setup miss is the slot-3 compare of a column and the first tree
  compare in series after the last accumulate. ``eb4ad3d`` moves slot 3 into
  the first tree level, where the two columns' running bests and slot-3 sums
  are compared all against all, one comparator deep. Not yet rerun.
* Power and IR did not run, because the partition's configuration named
  only its own SRAM, while its workload is the top's testbench, which needs
  the top's four SRAM types as well. With those entries added, the same
  routed partition gives ``power_mw=31.76`` (clock 9.13, SRAMs 6.92) on the
  workload run and ``ir_drop_pct=0.072`` (0.87 mV, fed at its 23 TopMetal1
  pin shapes a net), against the partition's share of 1.5%; both checks
  pass.
* An earlier route of the same partition lost the router's patches
  (8,301 Min_Area markers on Metal2) because the database was written after
  parasitic extraction. The flow now writes the database and DEF before
  extraction, and the markers are gone.

Not run: equivalence, crossings, gate-level simulation and the rest of the
function group on this layout.

Second route
------------

The partition was routed again with ``make partition-final`` at commit
``501e2ed``, which holds the tree change of ``eb4ad3d`` and the 0.4 pF report
load of ``ed94fc0``. Figures are the flow's own after detailed routing
(extracted, slow capacitance times 1.12), not sign-off's, since the run ended
with the session's time.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - second route
   * - setup WNS / TNS, slow
     - -0.540 / -10.52 ns
     - -0.476 / -1.09 ns
   * - hold WNS, slow / fast
     - +0.179 / +0.037 ns
     - +0.211 / +0.012 ns
   * - router violations
     - 0
     - 0
   * - insertion delay, slow
     - 1.96 ns
     - 1.78 ns

The accumulator-to-tree paths are no longer the worst. Five endpoints still miss, the
worst two in the report register at the port field:

::

  Endpoint: rpt_data[1]$_DFF_PN0_          -0.48   slack (VIOLATED)
  Endpoint: rpt_data[7]$_DFF_PN0_          -0.24   slack (VIOLATED)
  Endpoint: g_column[6].u_column.partial[30]$_DFF_P_   -0.22
  Endpoint: g_column[6].u_column.partial[31]$_DFF_P_   -0.10
  Endpoint: u_tree.pair_q[124]$_DFF_P_     -0.04

The report path runs from ``u_tree.pair_q`` through the last compare level
and the beat select to the port field, about 600 um away, and ends in small
gates driving 0.08 pF (slew up to 1.18 ns). Global-route repair took the
partition from -0.674 to -0.328 ns, and detailed routing lost 0.15 ns. The
flow has no repair after detailed routing yet. The next step is a scripted
ECO on the routed database (sizing and buffering of these nets), and
keeping the tree's last level near the port field.

ECO stage on the second route
-----------------------------

``flow/eco.tcl`` loads the routed database, extracts it, repairs setup and
hold, legalizes only new and resized cells and routes the level again. Run
on the second route, it reached -0.121 ns in the repair's own estimate, but
-0.527 ns once routed and extracted again. The repair saw the changed nets by
their placement, and their routed wires were longer. Three tool limits shaped
the stage:

::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(196.8, 691.32)
    end=(197.76, 672), layer Metal2 on net rpt_data[0]
  [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'g_column\[0\].u_column.product\[18\]$_DFF_P_/Q' ... found route to 3 pins, expected 4
  [INFO DRT-0199]   Number of violations = 191097.

The router cannot read back its own jogs to off-grid SRAM and port pins,
estimates from global routes read back from the database stop on some nets,
and with the old wires loaded the router routes every guide again on top of
them. The stage therefore estimates changed nets by placement and removes
every signal wire before routing again, which costs a full detailed route.
A level that meets setup and hold passes through unchanged.

The placement of the worst path showed the real cause. The report
multiplexer's gates sat at y = 521, 189 and 669 um: the read-return lane
multiplexer, which is merged into the same gates, pulled one of them down to
the SRAM row, so the path crossed the partition twice on 0.07 to 0.11 pF.

Third route
-----------

``07156e9`` registers the read return inside the configuration unit
(``CFG_READ_EDGE`` 6) and gives every column its own accumulator enables and
selects, since a single register missed the far columns by 0.11 ns at global
route. The flow of ``3548df4`` adds 0.15 ns of setup margin to the
global-route repair. Flow figures, slow corner unless named:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS
     - hold WNS, fast
   * - clock tree
     - +0.107 / 0 ns
     - +0.047 ns
   * - global route, before repair
     - -0.545 / -57.30 ns
     - +0.021 ns
   * - global route, after repair
     - +0.010 / 0 ns
     - +0.038 ns
   * - detailed route (0 violations, antennas clean after one round)
     - +0.011 / 0 ns
     - +0.021 ns

The ECO stage found nothing to repair. Insertion delay is 1.909 ns at the
slow corner after global routing.
