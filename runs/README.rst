Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner (``slow_1p08V_125C``) with 5% derates and 220 ps of setup uncertainty.
Before the clock tree the clocks are ideal, so the hold column is only a
guide. Area is the placed standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - commit
   * - placement without repair
     - ``sam_partition``
     - place
     - -4.65
     - -1818
     - -0.48
     - not run
     - not run
     - not recorded
     - before ``d127cf4``
   * - placement without repair
     - ``tropea_sam``
     - place
     - -3.30
     - -310
     - -0.74
     - not run
     - not run
     - not recorded
     - before ``d127cf4``
   * - placement with repair
     - ``sam_partition``
     - place
     - -0.033
     - -0.05
     - -0.47
     - not run
     - not run
     - 361,474
     - ``e5a4b00``
   * - placement with repair
     - ``tropea_sam``
     - place
     - +0.042
     - 0.00
     - -0.68
     - not run
     - not run
     - 313,454
     - ``e5a4b00``
   * - first route
     - ``sam_partition``
     - final
     - -0.540
     - -10.52
     - +0.034
     - 0
     - 0 (DRC PASS)
     - 424,430
     - ``8427d1c`` flow, ``cdcf17e`` RTL
   * - second route (flow figures)
     - ``sam_partition``
     - detail route
     - -0.476
     - -1.09
     - +0.012
     - 0
     - 0 router violations
     - not recorded
     - ``501e2ed``
   * - ECO stage on the second route
     - ``sam_partition``
     - eco (repair on extracted wires, full reroute)
     - -0.527
     - -0.81
     - +0.044
     - 0
     - 0 router violations
     - 413,242
     - ``3548df4`` flow on the ``501e2ed`` route
   * - first top route
     - ``tropea_sam``
     - detail route, stopped at iteration 13
     - -0.846 (global route)
     - -7.13 (global route)
     - +0.053 (global route)
     - 0
     - 125 router violations
     - 358,543
     - ``8427d1c`` flow
   * - TopMetal1 pitch and SRAM Metal4 blockage
     - ``tropea_sam``
     - global route, stopped
     - -24.6 (before repair)
     - -1303
     - -1.35
     - 0 (wire 2.078 m)
     - not run
     - not recorded
     - before ``3548df4``
   * - north strip reordered
     - ``tropea_sam``
     - global route
     - -2.427
     - -121.95
     - -0.104
     - 0 (wire 1.916 m)
     - not run
     - 375,883
     - before ``3548df4``, ``3856386`` RTL
   * - third route
     - ``sam_partition``
     - final
     - +0.011
     - 0.00
     - +0.021
     - 0
     - 0 router violations
     - 410,531
     - ``3548df4``
   * - top, north strip with labeler band (sign-off run 1)
     - ``tropea_sam``
     - final, ECO from -1.690
     - -0.150
     - -0.25
     - +0.019
     - 0
     - 0 router violations
     - not recorded
     - ``e3867ef``
   * - top, ungated SRAM clocks (sign-off run 2)
     - ``tropea_sam``
     - final, ECO from -1.828
     - -0.048
     - -0.07
     - +0.021
     - 0
     - 0 router violations, DRC PASS
     - 360,724
     - ``6cbf09e``, ``f95dbcf``
   * - partition after the rebudget
     - ``sam_partition``
     - final
     - +0.056
     - 0.00
     - +0.046
     - 0
     - 0 router violations, DRC PASS
     - 411,932
     - ``6dfb343``
   * - top after the rebudget (sign-off run 3)
     - ``tropea_sam``
     - final, ECO from -0.659
     - -0.346
     - -2.58
     - +0.006
     - 0
     - 0 router violations, DRC PASS
     - 360,367
     - ``6dfb343``
   * - six columns, partition (``r8``)
     - ``sam_partition``
     - final; sign-off
     - +0.157; +0.090
     - 0.00
     - +0.044; +0.024
     - 0
     - 0 router violations, DRC PASS
     - 317,054
     - ``5485625``
   * - six columns, top, channel blockages (``r8``)
     - ``tropea_sam``
     - global route; detailed route stopped
     - -0.681
     - -2.15
     - -0.118
     - 0
     - 42 Metal2 spacing violations from iteration 7 on
     - not recorded
     - before ``5f5b735``
   * - descriptors at the east end (``r9``)
     - ``tropea_sam``
     - final, one ECO round; sign-off
     - -0.015
     - -0.02
     - -0.002
     - 0
     - 0 router violations; 6,144 off-grid markers on the kit SRAM's pins
     - 368,450
     - ``5f5b735``, partition of ``r8``
   * - release build, partition
     - ``sam_partition``
     - final; sign-off OPEN (mutants)
     - +0.090
     - 0.00
     - +0.024
     - 0
     - 0 router violations, DRC PASS
     - 317,054
     - ``ac52a89``
   * - release build, top
     - ``tropea_sam``
     - final, ECO round 1 kept; sign-off FAIL
     - -0.053
     - -0.17
     - +0.011
     - 0
     - 0 router violations, DRC PASS
     - 368,630
     - ``ac52a89``
   * - labeler fenced above the descriptors (``r10``)
     - ``tropea_sam``
     - tree; global routing alone
     - not recorded
     - not recorded
     - not recorded
     - 36 (153 nets across the descriptors, 113 round the gap)
     - not run
     - not recorded
     - not committed, ``540e2c9`` plus the fence
   * - patch stage, changed nets only (``r11``)
     - ``tropea_sam``
     - final from the release build's ECO stage; sign-off FAIL
     - +0.047 (not valid, clock branches open)
     - 0.00
     - +0.011
     - 0
     - 0 router markers; sign-off: 4 opens, 5 Metal2 shorts, 4 minimum-area errors on the clock branches
     - not recorded
     - ``540e2c9``
   * - patch stage on the release build's ECO database (``r11b``)
     - ``tropea_sam``
     - final after three patch rounds; sign-off without DRC
     - +0.120
     - 0.00
     - +0.019
     - 0
     - 0 router markers; sign-off: A_ADDR[1] 0.5978 ns, A_DOUT[10] 64 fF
     - not recorded
     - ``cdeac43``
   * - one clean ``make signoff`` (``r12``), partition
     - ``sam_partition``
     - final; sign-off OPEN (mutants)
     - +0.090
     - 0.00
     - +0.024
     - 0
     - 0 router violations, DRC PASS
     - 317,050
     - ``3717720`` to ``c289679``
   * - one clean ``make signoff`` (``r12``), top
     - ``tropea_sam``
     - final after the patch stage; sign-off FAIL (hold, record row)
     - +0.061
     - 0.00
     - -0.091 (slow), -0.042 (fast)
     - 0
     - 0 router violations, DRC PASS
     - 368,940
     - ``3717720`` to ``c289679``
   * - patch stage with hold repair on ``r12``'s top (``r13``)
     - ``tropea_sam``
     - final after two more patch rounds; sign-off without a signed-off partition
     - +0.088
     - 0.00
     - +0.099 (slow), +0.007 (fast)
     - 0
     - 0 router markers; DRC and LVS not judged (partition checked inside)
     - not recorded
     - ``c576975``
   * - one clean ``make signoff`` (``r14``), partition
     - ``sam_partition``
     - final; sign-off OPEN (mutants)
     - +0.090
     - 0.00
     - +0.024
     - 0
     - 0 router violations, DRC PASS
     - 317,054
     - ``a340181`` to ``94efa37``
   * - one clean ``make signoff`` (``r14``), top
     - ``tropea_sam``
     - final after three patch rounds; sign-off OPEN (levels)
     - +0.088
     - 0.00
     - +0.099 (slow), +0.007 (fast)
     - 0
     - 0 router violations, DRC PASS
     - 369,065
     - ``a340181`` to ``94efa37``
   * - one clean ``make signoff`` at one commit (``r15``), both levels
     - both
     - final; sign-off OPEN at both levels (mutants; levels)
     - +0.090 / +0.088
     - 0.00
     - +0.024 / +0.099 (slow), +0.007 (fast)
     - 0
     - 0 router violations, DRC PASS
     - 317,054 / 369,065
     - ``422bc64``
   * - one clean ``make signoff`` with the partition bench (``r16``), both
       levels
     - both
     - final; SIGNOFF PASS at both levels, 12 of 12 steps
     - +0.090 / +0.088
     - 0.00
     - +0.024 / +0.099 (slow), +0.007 (fast)
     - 0
     - 0 router violations, DRC PASS
     - 317,054 / 369,065
     - ``0612674``
   * - one clean ``make signoff`` with the partition's own bench at
       sign-off (``r17``), both levels
     - both
     - final, same DEFs as ``r16``; SIGNOFF FAIL at both levels (record;
       levels), 9 of 12 steps (latency-final)
     - +0.090 / +0.088
     - 0.00
     - +0.024 / +0.099 (slow), +0.007 (fast)
     - 0
     - 0 router violations, DRC PASS
     - 317,054 / 369,065
     - ``37185f3``
   * - Release 1.1, one clean ``make signoff`` (``r18``), both levels
     - both
     - final, same DEFs as ``r16``; SIGNOFF PASS at both levels, 12 of 12
       steps; ``--release`` SIGNOFF PASS at both levels
     - +0.090 / +0.088
     - 0.00
     - +0.024 / +0.099 (slow), +0.007 (fast)
     - 0
     - 0 router violations, DRC PASS
     - 317,054 / 369,065
     - ``ea866c7``
   * - top arrangement trial t19a (lying labels and pixel buffer at one height)
     - ``tropea_sam``
     - global route, first pass
     - not run
     - not run
     - not run
     - 360
     - not run
     - not recorded
     - before ``3e46e97``
   * - top arrangement trial t19b (t19a with votes and descriptors swapped)
     - ``tropea_sam``
     - global route, first pass
     - not run
     - not run
     - not run
     - 1,047
     - not run
     - not recorded
     - before ``3e46e97``
   * - top arrangement trial t19c (labels lying, west edge below the ports)
     - ``tropea_sam``
     - global route
     - -0.745
     - -5.66
     - +0.053 (fast)
     - 0
     - not run
     - not recorded
     - before ``3e46e97``
   * - top arrangement trial t19d (class table above the mouth)
     - ``tropea_sam``
     - global route
     - -0.749
     - -7.35
     - +0.015 (fast)
     - 0
     - not run
     - not recorded
     - before ``3e46e97``
   * - top arrangement trial t19e (labels east, above the pixel buffer)
     - ``tropea_sam``
     - global route
     - -0.773
     - -5.29
     - +0.016 (fast)
     - 0
     - not run
     - not recorded
     - before ``3e46e97``
   * - top arrangement trial t19f (labels east, below the class table)
     - ``tropea_sam``
     - global route
     - -1.160
     - -4.56
     - +0.045 (fast)
     - 0
     - not run
     - not recorded
     - before ``3e46e97``
   * - top arrangement trial t19g (labels, pixel buffer and class table standing)
     - ``tropea_sam``
     - global route
     - -0.886
     - -4.90
     - +0.052 (fast)
     - 0
     - not run
     - not recorded
     - before ``3e46e97``
   * - build r19a, Release 1.2 arrangement without useful skew
     - ``tropea_sam``
     - final; ``signoff run`` failed slack and record only
     - -0.194
     - -0.75 (flow's final report)
     - +0.044 (fast)
     - 0
     - 0 router violations, DRC PASS
     - not recorded
     - ``c02bf09``
   * - Release 1.2, one clean ``make signoff`` (``r19``), both levels
     - both
     - final, partition DEF as ``r18``; SIGNOFF PASS at both levels, 14 of 15 steps (clock-arrivals failed on the slow-corner spread)
     - +0.090 / +0.090
     - 0.00
     - +0.024 / +0.182 (slow), +0.042 (fast)
     - 0
     - 0 router violations, DRC PASS
     - 317,054 / 368,550
     - ``a32fb9a``
   * - trial t22, top without useful skew, split squarer, new repair margins
     - ``tropea_sam``
     - final; sign-off timing groups only
     - +0.349
     - 0.00
     - +0.206 (slow), +0.069 (fast)
     - 0
     - 0 router violations; DRC not run
     - not recorded
     - ``eabcca0``
   * - build r21, Release 1.3 candidate, one clean ``make signoff``, both levels
     - both
     - final, partition DEF as ``r19``; 14 of 15 steps; top sign-off failed ir (power sources beyond the narrower die) and record, fixed in ``51f3f49``
     - +0.090 / +0.349
     - 0.00
     - +0.024 / +0.206 (slow), +0.069 (fast)
     - 0
     - 0 router violations, DRC PASS
     - 317,054 / 364,524
     - ``eabcca0``
   * - trial t23, top SRAM pin margins of 30% capacitance and 25% slew before routing
     - ``tropea_sam``
     - final, no patch repair; sign-off timing and routing groups only
     - +0.380
     - 0.00
     - +0.188 (slow), +0.064 (fast)
     - 0
     - 0 router violations; DRC not run
     - not recorded
     - after ``60da90c``
   * - build r22, Release 1.3, one clean ``make signoff``, both levels
     - both
     - final, partition DEF as ``r19``, top DEF as ``t23``; 15 of 15 steps; SIGNOFF PASS at both levels, also with ``--release``
     - +0.090 / +0.380
     - 0.00
     - +0.024 / +0.188 (slow), +0.064 (fast)
     - 0
     - 0 router violations, DRC PASS
     - 317,054 / 364,731
     - ``54e4288``
   * - trial t24, partition spare clusters at the units' centres, not fixed
     - ``sam_partition``
     - final
     - +0.027 (flow); +0.025 sign-off on its metal-ECO test copy
     - 0.00
     - +0.038 (fast, flow)
     - 0
     - 0 router violations; DRC not run
     - not recorded
     - before ``e213f75``
   * - trial t25, top spare clusters with ``dont_touch`` tie nets
     - ``tropea_sam``
     - detailed route stopped (ODB-0373 in antenna repair on a spare tie net)
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - not recorded
     - before ``e213f75``
   * - trial t26, partition clusters fixed, clear of pins, with room
     - ``sam_partition``
     - final; sign-off slack only
     - +0.018 (sign-off)
     - 0.00
     - +0.029 (sign-off, fast)
     - 0
     - 0 router violations; DRC not run
     - not recorded
     - before ``e213f75``
   * - trial t27, partition clusters out of the port-edge band
     - ``sam_partition``
     - final
     - +0.042 (flow)
     - 0.00
     - +0.057 (fast, flow)
     - 0
     - 0 router violations; DRC not run
     - not recorded
     - ``e213f75``
   * - trial t28, top with clusters as t27
     - ``tropea_sam``
     - detailed route
     - -0.258 (flow)
     - -0.87
     - -0.043 (fast, before the ECO stage)
     - 0
     - 0 router violations
     - not recorded
     - ``e213f75``
   * - trial t29, top without spare cells, Release 1.4 netlist
     - ``tropea_sam``
     - global route
     - -0.317 (flow)
     - -1.19
     - +0.051 (fast)
     - 0
     - not run
     - not recorded
     - ``e213f75``
   * - trial t30, top without spare cells, ``r22``'s netlist
     - ``tropea_sam``
     - global route, DEFs equal to ``r22``'s
     - +0.172 (flow)
     - 0.00
     - +0.054 (fast)
     - 0
     - not run
     - not recorded
     - ``e213f75``
   * - trial t31, partition output registers beside their port buffers
     - ``sam_partition``
     - final; sign-off slack only
     - +0.163 (sign-off)
     - 0.00
     - +0.039 (sign-off, fast)
     - 0
     - 0 router violations; DRC not run
     - not recorded
     - ``365f653``
   * - trial t32, top tree stage repaired to 0.5 ns
     - ``tropea_sam``
     - global route
     - -0.256 (flow)
     - -2.39
     - +0.051 (fast)
     - 0
     - not run
     - not recorded
     - ``365f653``
   * - trial t33, top with the broadcast's shift after the multiplier
     - ``tropea_sam``
     - detailed route, before the ECO stage
     - -0.050 (flow)
     - -0.05
     - -0.025 (fast, before the ECO stage)
     - 0
     - 0 router violations
     - not recorded
     - ``c52f5b6``
   * - build r23, Release 1.4 candidate, one clean ``make signoff``, both levels
     - both
     - final, partition DEF as ``t31``; 13 of 16 steps; SIGNOFF FAIL at both levels on the stale record only (and the top's levels), release-targets failed on top setup
     - +0.163 / +0.123
     - 0.00
     - +0.039 / +0.198 (slow), +0.055 (fast)
     - 0
     - 0 router violations, DRC PASS
     - 328,107 / 378,475
     - ``357adb3``
   * - trial t34, top with the restructured argmax and rounding term
     - ``tropea_sam``
     - final; patch stage 2 cells
     - +0.351 (sign-off)
     - 0.00
     - +0.044 (sign-off, fast)
     - 0
     - 0 router violations; DRC not run
     - not recorded
     - ``486ae57`` with the RTL and floorplan of ``98b131c``
   * - trial t35, t34 with the ECO stage's margins raised
     - ``tropea_sam``
     - final; patch stage nothing to repair
     - +0.173 (flow)
     - 0.00
     - +0.060 (flow, fast)
     - 0
     - 0 router violations; DRC not run
     - not recorded
     - ``98b131c`` with the ECO margins of ``494faf2``
   * - trial t36, t35 with the top's data nets repaired to 1.0 ns of slew
     - ``tropea_sam``
     - final; patch stage nothing to repair
     - +0.369 (sign-off)
     - 0.00
     - +0.072 (sign-off, fast)
     - 0
     - 0 router violations; DRC not run
     - 380,403
     - ``26ddff0`` with the flow of ``494faf2``
   * - build r24, Release 1.4, one clean ``make signoff``, both levels
     - both
     - final, partition as ``r23``, top as ``t36`` byte for byte; 16 of 17 steps (clock-arrivals failed on one register); SIGNOFF PASS at both levels, also under ``--release``
     - +0.163 / +0.369
     - 0.00
     - +0.039 / +0.270 (slow), +0.072 (fast)
     - 0
     - 0 router violations, DRC PASS
     - 328,107 / 380,403
     - ``bd13a96``
   * - trial t37, r24's placed top with every register on a leaf of the tree
     - ``tropea_sam``
     - final; patch stage nothing to repair; registers on ``clk`` 0.131 / 0.077 ns at the tree stage, 0.150 / 0.078 ns final
     - +0.477 (flow)
     - 0.00
     - +0.269 (slow), +0.056 (fast, flow)
     - 0
     - 0 router violations; DRC not judged (its sign-off was stopped once ``r25`` repeated it)
     - 380,369
     - ``85a7baa``
   * - build r25, Release 1.5, one clean ``make signoff``, both levels
     - both
     - final, partition as ``r24``, top as ``t37`` byte for byte; 18 of 18 steps; SIGNOFF PASS at both levels, also under ``--release``
     - +0.163 / +0.477
     - 0.00
     - +0.039 / +0.269 (slow), +0.056 (fast)
     - 0
     - 0 router violations, DRC PASS
     - 328,107 / 380,369
     - ``7c47791``
   * - trial t39a, revision 0x02 patch on ``r25``'s top, ``apb_addr`` from two full fan-out buffers
     - ``tropea_sam`` revision 0x02
     - global route (patch nets +5.03 / +0.205 ns); final, routed clean; sign-off electrical failed (fanout 9 of 8 on two buffers)
     - +0.477 (flow)
     - 0.00
     - +0.056 (fast, flow)
     - not reported by the incremental router
     - 0 router violations
     - 380,369
     - before ``62fcd86`` (its patch was not committed)
   * - trial t39b, revision 0x02 patch as released
     - ``tropea_sam`` revision 0x02
     - global route (patch nets +5.03 / +0.205 ns); final, 2.8 minutes; every check of its sign-off configuration passed over four runs
     - +0.477 (sign-off)
     - 0.00
     - +0.269 (slow), +0.056 (fast, sign-off)
     - not reported by the incremental router
     - 0 router violations, DRC PASS
     - 380,369
     - the patch of ``62fcd86``
   * - build r26, Release 1.5 rebuilt and revision 0x02, one clean ``make signoff``
     - all three
     - final; 31 of 32 steps: the revision's sign-off failed one record item (``lines_per_second`` not recorded); every other check passed
     - +0.163 / +0.477 / +0.477
     - 0.00
     - +0.039 / +0.056 / +0.056 (fast)
     - 0
     - 0 router violations, DRC PASS at all three
     - 328,107 / 380,369 / 380,369
     - ``e3dc6fd``
   * - build r27, Release 1.6, one clean ``make signoff``
     - all three
     - final, all three levels as ``r26`` byte for byte; 32 of 32 steps; SIGNOFF PASS for all three, also under ``--release``
     - +0.163 / +0.477 / +0.477
     - 0.00
     - +0.039 / +0.056 / +0.056 (fast)
     - 0
     - 0 router violations, DRC PASS at all three
     - 328,107 / 380,369 / 380,369
     - ``553e793``
   * - trial t40, derivative of 128 templates, first run of both levels
     - ``sam_partition`` / top
     - final / stopped in the global route stage (4 overflows at the mouth)
     - -0.412 / -0.187 (global route)
     - -0.78 / -1.04
     - +0.033 (fast) / +0.116
     - 0 / 4
     - not judged
     - 380,400 / 328,787 placed
     - not recorded (before ``dab18c4``)
   * - trial t41, derivative partition with a 1.0 ns data slew limit, from the global route
     - ``sam_partition``
     - final; SIGNOFF PASS once its record row was in
     - +0.154 (sign-off +0.161)
     - 0.00
     - +0.036 (fast; sign-off +0.042)
     - 0
     - 0 router violations, DRC PASS
     - 425,841
     - ``dab18c4``
   * - trial t42, derivative top, region on the 7.2 um grid, on t41's partition
     - top
     - final; one patch-stage cell
     - +0.487
     - 0.00
     - +0.075 (fast)
     - 0
     - 0 router violations, DRC PASS
     - 376,405
     - ``dab18c4``
   * - trial t43, t42's top from its ECO stage with a hold margin of 0.12 ns
     - top
     - final; no patch-stage cell; SIGNOFF PASS
     - +0.495
     - 0.00
     - +0.079 (fast)
     - 0
     - 0 router violations, DRC PASS
     - 377,524
     - ``3bc28a0``
   * - build r28, the derivative's ``make signoff-128`` at ``522ca40``
     - both
     - stopped in the top's tree stage once t42's sign-off steps had failed release-targets; its partition equals t41's byte for byte at 8 threads
     - +0.154 (partition)
     - 0.00
     - +0.036 (fast)
     - 0
     - not judged
     - not judged
     - ``522ca40``
   * - build r29, Release 1.7, one clean ``make signoff-128``
     - both
     - final, partition as t41 and top as t43 byte for byte; 18 of 18 steps; SIGNOFF PASS at both levels, also under ``--release``
     - +0.161 / +0.495
     - 0.00
     - +0.042 / +0.079 (fast)
     - 0
     - 0 router violations, DRC PASS at both
     - 425,841 / 377,524
     - ``3bc28a0``
   * - build r30, Release 1.6 rebuilt beside r29, one clean ``make signoff``
     - all three
     - final, all three levels as ``r27`` byte for byte; 32 of 32 steps; SIGNOFF PASS for all three
     - +0.163 / +0.477 / +0.477
     - 0.00
     - +0.039 / +0.056 / +0.056 (fast)
     - 0
     - 0 router violations, DRC PASS at all three
     - 328,107 / 380,369 / 380,369
     - ``3bc28a0``
   * - build r31, ``make signoff`` of the lower-power spin
     - both
     - final; every step passed but ``partition`` and ``top``, which failed only ``record`` (runs/signoff.csv held Release 1.6's figures) and, at the top, ``levels``; 30.89 mW a partition, 143.90 mW for the block
     - +0.096 / +0.477
     - 0.00
     - +0.047 / +0.065 (fast)
     - 0
     - DRC PASS at both
     - not recorded
     - ``1c613fb``
   * - build r32, ``make signoff-128`` beside r31
     - both
     - final; the derivative partition's fast hold +0.0144 ns at sign-off, under its 0.02 ns target, on a lane register's scan input from ``scan_in[1]`` (ECO repair stopped at +0.019 ns, RSZ-0064); 37.14 mW a partition, 168.78 mW for the block
     - +0.072 (partition)
     - 0.00
     - +0.014 (fast)
     - 0
     - not judged
     - not recorded
     - ``1c613fb``
   * - build r33, ``make signoff`` with the idle fix and the reset-sram step
     - both
     - stopped in the top's ECO round 1 (DPL-0033): a clock balance buffer re-created under an old name was locked on top of the chain's head; the partition's round 1 placed no hold cell
     - not judged
     - not judged
     - +0.100 (top, fast, repaired)
     - 0
     - not judged
     - not recorded
     - ``43d98d6``
   * - build r34, ``make signoff-128`` beside r33
     - both
     - stopped by hand after the partition's ECO round 1: the scan-input endpoint stayed at +0.019 ns with 0.351 ns of setup, under the delay cell's 0.6 ns
     - +0.151 (partition, repaired)
     - 0.00
     - +0.019 (fast, repaired)
     - 0
     - not judged
     - not recorded
     - ``43d98d6``
   * - build r38, ``make signoff`` at the head, with the idle fix, the reset-sram step and the ECO stage's mends
     - both
     - final; 17 of 19 steps; the partition fails only ``record``; the top fails ``parasitics`` on one net extracted in two parts (``_10909_``), ``levels`` and ``record``; reset-sram slack +0.926 / +0.685 ns (partition, setup slow / hold fast), +2.720 / +0.690 ns (top); 30.89 / 143.91 mW
     - +0.096 / +0.464
     - 0.00
     - +0.047 / +0.077 (fast)
     - 0
     - 0 router violations, DRC PASS at both
     - 310,707 / 363,058
     - ``4a3a7e3``
   * - build r39, ``make signoff-128`` beside r38
     - both
     - final; 15 of 19 steps; partition and top fail ``record`` (and ``levels``); flat hold +0.019 ns fast misses its 0.030 ns target inside a partition; release-targets failed on a report folder emptied by a hand-run record; reset-sram +1.431 / +0.708 ns (partition), +2.101 / +0.977 ns (top); 37.14 / 168.94 mW
     - +0.086 / +0.473
     - 0.00
     - +0.027 / +0.058 (fast)
     - 0
     - DRC PASS at both
     - 402,960 / not recorded
     - ``4a3a7e3``
   * - build r40, ``make signoff`` with the wire-order mend in the final stage and the partition's ECO hold floor at 0.06 ns
     - both
     - final; 18 of 19 steps, the top failing only ``record`` (Release 1.6's row); its ``--record`` run and ``signoff run --release`` at both levels SIGNOFF PASS; no net extracted open; reset-sram +0.719 / +0.718 ns (partition), +2.928 / +0.673 ns (top); flat +0.205 / +0.040 ns; 30.89 / 143.91 mW
     - +0.092 / +0.468
     - 0.00
     - +0.050 / +0.088 (fast)
     - 0
     - DRC PASS at both
     - 310,730 / 363,003
     - ``3f023cd``
   * - build r41, ``make signoff-128`` beside r40
     - both
     - stopped in round 1 of the top's ECO stage: the incremental global route of 464 new and 953 changed nets stopped on congestion (GRT-0232); the derivative's partition had reached final with fast hold +0.067 ns in the flow (r39: +0.035 ns)
     - +0.115 (partition, flow)
     - 0.00
     - +0.067 (partition, flow, fast)
     - GRT-0232 at the top
     - not judged
     - not recorded
     - ``3f023cd``
   * - build r42, ``make signoff-128`` with the full global route after a stopped incremental one
     - both
     - the top's ECO round 1 took the full global route (no overflow) and its first detailed route ended clean; the antenna round's detailed route ran at 40,000 to 70,000 violations and was ended by the session's stop
     - not recorded
     - not recorded
     - not recorded
     - 40,000 to 70,000 in the antenna round
     - not judged
     - not recorded
     - ``68678af``
   * - build r44, ``make signoff`` beside r43
     - both
     - final DEF and GDS of both levels byte for byte r40's; 19 of 19 steps in the sign-off steps' second pass (the first ended by r43's stop after the partition's step); SIGNOFF PASS at both levels, the top's ``record`` against r40's row
     - +0.092 / +0.468
     - 0.00
     - +0.050 / +0.088 (fast)
     - 0
     - DRC PASS at both
     - 310,730 / 363,003
     - ``56f92e5``
   * - build r43, ``make signoff-128``; from the top's ECO stage with ``df5f066``'s ECO script
     - both
     - at ``56f92e5`` the top's antenna round started from 70,772 violations (guides on the lowest layers) and was stopped; with ``df5f066`` round 1 routed clean and left 31 antenna nets, round 2 repaired them (0 after 2 rounds, 0 markers); final with no open wire and no antenna; partition SIGNOFF PASS; top 30 passed, ``record`` failed against r39's row (setup +0.324 against +0.473 ns, 370 excepted endpoints against 356); the top's ``--record`` run at ``c447f20`` SIGNOFF PASS, and its row is the derivative top's; the remaining steps, run by hand at ``c447f20``, passed (flat +0.151 / +0.052 ns)
     - +0.078 / +0.324
     - 0.00
     - +0.064 / +0.072 (fast)
     - 0 after ECO round 2
     - DRC PASS at both
     - 403,000 (rounded) / 361,817
     - ``56f92e5``, ``df5f066``
   * - build r45, ``make signoff-128`` in a fresh clone
     - both
     - final DEF and GDS of both levels byte for byte r43's; 19 of 19 steps; SIGNOFF PASS at both levels, the top's ``record`` against r43's row, and under ``--release`` (partition first); flat +0.151 / +0.052 ns; reset-sram +1.394 / +0.704 ns (partition), +1.795 / +0.968 ns (top); 37.13 / 168.80 mW
     - +0.078 / +0.324
     - 0.00
     - +0.064 / +0.072 (fast)
     - 0
     - DRC PASS at both
     - 403,000 (rounded) / 361,817
     - ``f31c387``

   * - build r46, ``make final`` at ``38bfdf9`` in a fresh clone
     - both
     - final DEF and GDS byte for byte r40's; ``make antenna-strict``: partition clean, top 13 nets missed (worst 2771 on Metal4)
     - not run
     - not run
     - not run
     - 0
     - not run
     - not recorded
     - ``38bfdf9``
   * - build r47, ``make final`` with the diodes of ``flow/antenna.tcl``, beside r46
     - both
     - final; partition SIGNOFF PASS, top SIGNOFF FAIL on ``record`` alone (30 passed); ``antenna-strict`` partition clean, top 1 net missed (1424 on Metal3); the other own steps passed; views, latency and release-targets not run
     - +0.089 / +0.297
     - 0.00
     - +0.079 / +0.080 (fast)
     - 0
     - DRC PASS at both
     - 313,730 (rounded) / 367,920 (rounded)
     - ``885d245`` flow
   * - build r48, the diodes stage on r47's partition databases from patch on; top from its floorplan
     - partition
     - final; SIGNOFF PASS (30 passed); ``antenna-strict`` clean; top through its patch stage, then its diodes stage stopped (GRT-0232) and, run again at ``d78b881``, was stopped in its antenna round's detailed route (18,016 violations)
     - +0.074
     - 0.00
     - +0.079 (fast)
     - 0
     - DRC PASS
     - 313,840 (rounded)
     - ``53f824c``
   * - build r49 (first try), ``make final`` at ``9ece8c6`` in a fresh clone, edge diodes inside the ECO and patch stages
     - partition
     - stopped in the patch stage: each round added the same 18 diodes again (the detailed placer had put the ECO's 12 to 30 um from their gates) and routed the level again
     - +0.154 (patch round 1)
     - 0.00
     - +0.064 (fast)
     - 0
     - 0 markers
     - not recorded
     - ``9ece8c6``
   * - build r49, ``make final`` in a fresh clone (partition to detailed route at ``3fa77b2``, the rest at ``4aa09fc``), then ``signoff run --record`` and ``make signoff`` at ``19c5c25``
     - both
     - final; SIGNOFF PASS at both levels; ``make antenna-strict`` no marker at either level; ``make signoff`` 19 of 20 steps, ``release-targets`` failed on 8 patch cells in the partition and 1 at the top; flat +0.145 / +0.058 ns
     - +0.092 / +0.438
     - 0.00
     - +0.068 / +0.064 (fast)
     - 0 (top ECO round 1 fell back to a full global route)
     - DRC PASS at both
     - 313,815 / 368,936
     - ``19c5c25`` flow
   * - build r50, ``make final-128`` beside r49 (top from its global route stage at ``19c5c25``), then ``signoff run --record``
     - both
     - final at both levels; partition SIGNOFF PASS (29 passed), ``antenna-strict`` clean, 1 patch buffer (SRAM enable); top: global route stage at ``4aa09fc`` stopped (EST-0005 after 89 overflows), at ``19c5c25`` 0 router markers and 0 antenna nets in the final layout, no patch cell; the top's sign-off run had not ended
     - +0.108 / +0.513 (flow)
     - 0.00
     - +0.042 / +0.073 (flow, fast)
     - 89 after the global route stage's repair; 58 in ECO round 1's full route; 0 after ECO round 2
     - partition DRC PASS; top not judged
     - 405,870 / not recorded
     - ``19c5c25`` flow

Records
-------

* `First synthesis and sizing <first_synthesis.rst>`_
* `Placed timing <placed_timing.rst>`_
* `Checks of the flow <flow_checks.rst>`_
* `First routed partition <routed_partition.rst>`_, with the ECO stage and
  the third route
* `Routing the top <top_routing.rst>`_
* `Sign-off of the third partition route <signoff_partition.rst>`_ and
  `of the routed top <signoff_top.rst>`_
* `Reset assertion into the kept SRAMs <reset_sram_timing.rst>`_ and `the idle level after a core reset <idle_reset.rst>`_
* `Wires that extract open <open_wires.rst>`_ and `antennas behind block edges <antenna_strict.rst>`_
* `Mutants <mutants.rst>`_
* `Scan flush <scan_flush.rst>`_ and `reset simulation <reset_xcheck.rst>`_
* `Flat timing <flat_timing.rst>`_, `port budgets <port_budgets.rst>`_ and
  `TopMetal2 spacing <tm2_spacing.rst>`_
* `Labeler lookup <labeler_lookup.rst>`_ and `latency checks <latency_checks.rst>`_
* `Closure after the sizing change <closure.rst>`_ and `cell growth <cell_growth.rst>`_
* `Releases and builds <releases.rst>`_, with Releases 1.0 to 1.7, the Release 1.4 candidate, builds ``r16`` to ``r30`` and the head's builds ``r38`` and ``r39``
* `Derivative of 128 templates <templates_128.rst>`_, with trials t40 to t43, `its port budgets before <port_budgets_128_before.rst>`_ and `after the rebudget <port_budgets_128_after.rst>`_, and `the worst paths of Release 1.7 <release_1_7_paths.rst>`_
* `Revision 0x02 of the top <revision_02.rst>`_, with trials t39a and t39b, and `its worst paths <revision_02_paths.rst>`_
* `The Release 1.5 clock tree <release_1_5_clock.rst>`_, with trial t37 and
  the repeated tree stage, and `the worst paths of Release 1.5 <release_1_5_paths.rst>`_
* `Spare cells and the Release 1.4 closure <release_1_4_closure.rst>`_, with
  trials t24 to t36, `the repeatable base <repeatable_base.rst>`_, `the
  metal-only ECO rehearsal <metal_eco_rehearsal.rst>`_ and `the worst paths
  of Release 1.4 <release_1_4_paths.rst>`_
* `Top region arrangement <top_arrangement.rst>`_, with trials t19a to t19g,
  builds r19a and r19, and `the worst paths of Release 1.2 <release_1_2_paths.rst>`_
* `Top closure without useful skew <top_closure.rst>`_, with trials t22 and
  t23 and builds r21 and r22, `the worst paths of build r21 <top_closure_paths.rst>`_
  and `of Release 1.3 <release_1_3_paths.rst>`_

Pictures of the placed and routed levels are in ``pictures/``.
