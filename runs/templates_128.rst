Derivative of 128 templates: trials t40 to t43
==============================================

The derivative (eight columns, 128 templates) was built with ``make
final-128`` into ``build/templates_128`` from the released scripts, at
``NUM_THREADS=8``, except t41's partition stages from the global route on,
which ran at 6 threads (their logs say so). Three trials decided its flow
settings; t41 and t42 ran the flow scripts of commit ``dab18c4``. The
sign-off steps of ``make signoff-128`` then ran on t41's partition and t42's
top, and t43 reran the top from its ECO stage for the one step that failed.
None is a release build; Release 1.7's is ``r29`` (runs/releases.rst).

First synthesis (t40)
---------------------

======================  ========  ==========
level                   estimate  synthesis
======================  ========  ==========
``sam_partition``       21,400    20,540
top of its own          15,500    14,684
chip                    101,000   96,844
======================  ========  ==========

The partition's floorplan stage printed::

    FLOORPLAN cells 295056 um2 flops 2310 planned 377874 um2 macros 141700 um2
    FLOORPLAN die 1383.84 x 691.74 core 1376.16 x 676.62

The outline is 957,255 um2 against the goal of 1,040,000 um2. The floorplan
check on the placed partition gave 55.7% at sizing and every other item
passing (2:1, port field, SRAM row, chains of 1,134 and 1,134 flops).

Partition: report and read-data setup (t40 to t41)
--------------------------------------------------

t40's partition closed at placement (+0.101 ns) but ended at -0.412 ns::

    PATCH setup miss at u_cfg.read_data[7]$_DFF_PN0_/D: -0.412 ns, left as it is
    PATCH setup miss at rpt_data[11]$_DFF_PN0_/D: -0.280 ns, left as it is

The report mux (``_35805_``, an ``nand4_1`` at 675, 597 um) drove its port
register at 184, 676 um over 0.106 pF with 1.9 ns of slew, and the read-data
mux of the configuration engine did the same over 0.094 pF. The partition is
121 um wider than the six-column block, and its flow set no data slew limit.
The fix names one for the derivative's partition (``PARTITION_DATA_SLEW`` =
1.0 ns, the top's figure) at the global route and ECO stages. t41 reran the
partition from the global route with it.

=================  ===========  ===========
figure             t40          t41
=================  ===========  ===========
global route WNS   -0.123 ns    +0.020 ns
final setup slow   -0.412 ns    +0.154 ns
final hold fast    +0.033 ns    +0.036 ns
=================  ===========  ===========

The command on t41's partition (``signoff run signoff/sam_partition_128.toml``)
gave setup +0.161 ns, fast hold +0.042 ns, power 43.1 mW (35.2 mW in
Release 1.5), IR 0.049%, mutants 90% and 90% in control, and failed two
items. The ``rtl`` check found four constant tree registers without a partner
(``u_tree.node[39]``, ``[76]``, ``[111]``, ``[112]``), now listed under
``[[retimed]]`` with their reason. The ``record`` check needs a row in
``runs/signoff.csv``.

Top: congestion at the mouth (t40 to t42)
-----------------------------------------

t40's top stopped in the global route stage::

    OVERFLOW timing_repair: 4
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Every overflow lay in the column of routing cells at x = 849.6 to 856.8 um,
at the spine's mouth, on ``rpt_data``, ``bc_data`` and ``cfg_sel`` nets. The
sized region ended its rows at 852.0 um, 2.4 um into that column, while the
six-column block's frozen region ends them at 848.16 um, before it. The fix
raises the sized region's east end to the router's 7.2 um grid (852.96 um
wide, east end 856.8 um). t42 ran the top again from synthesis on t41's
partition, with no overflow at any stage and::

    SPINE mouth: 108 nets on 141 horizontal tracks (77%)
    TIMING final slow: setup wns 0.487 tns 0.00 hold wns 0.247 tns 0.00
    TIMING final fast: setup wns 2.366 tns 0.00 hold wns 0.075 tns 0.00

At the tree stage the top's registers on ``clk`` spread 0.160 ns slow and
0.116 ns fast. The partition pins' estimate spread 0.160 ns at the fast
corner, over the 0.1 ns target, with 0.64 ns of slew on the far pair's
unbuffered spine wire; the routed figure was not measured (``make
clock-arrivals`` was not run on t42).

Flat run before the rebudget (t41 and t42)
------------------------------------------

``make flat-timing`` and ``make port-budgets`` with ``DERIVATIVE=128`` on
t41's partition and t42's top::

    FLAT PASS setup slow: WNS 0.173 ns, TNS 0.000 ns, target at least 0.060 ns
    FLAT PASS hold fast: WNS 0.059 ns, TNS 0.000 ns, target at least 0.030 ns
    PORT_BUDGETS PASS: 148 ports, 0 outside their budgets

The table is runs/port_budgets_128_before.rst. The tightest margins are
``rpt_data`` at 0.146 ns late (u_part2) and 0.102 ns early, and ``scan_out``
at 0.345 ns late. Every port is inside the released budget table, so the
rebudget keeps it (``flow/sdc/sam_partition_128_budgets.tcl``), and both
levels stand as closed. The flat run after the rebudget is the release
build's.

Sign-off steps on the trial (t41 and t42)
-----------------------------------------

Each step of ``make signoff-128`` ran by hand on the trial's folder, the
command's runs at 6 threads, after t41's partition had its record row::

   PASS partition (547 s), FAIL top (872 s), PASS latency-rtl,
   PASS latency-final, FAIL release-targets, PASS scan-flush,
   PASS reset-xcheck, PASS flat-timing, PASS port-budgets, PASS tm2-spacing,
   PASS clock-arrivals, PASS partition-clock, PASS net-detours,
   FAIL spare-cells, PASS restructure, PASS partition-floorplan,
   PASS top-floorplan, PASS views

* ``SIGNOFF PASS sam_partition_128`` (30 passed). The top passed 30 checks
  and failed only ``record``, which has no row for ``tropea_sam_128`` yet;
  its ``lvs``, ``drc`` and ``levels`` read the partition's passing report.
* spare-cells compared the ``ID`` ties (0x02) with the released RTL's
  revision (0x01). The step now reads the build's own copy of
  ``sam_apb.sv`` (``REVISION_SOURCE``), and passed 7 of 7 on the trial.
* release-targets found one patch-stage cell in the top,
  ``patch_hold_013539`` on the label SRAM's ``A_ADDR[6]``. ECO round 2 had
  repaired hold to +0.100 ns at the fast corner, and its reroute left
  +0.040 ns there, at the top's floor of 0.04 ns, so the patch stage put a
  delay cell in front of it (+0.075 ns). The release target allows no
  patch-stage repair at either level. The derivative's ECO stage now repairs
  the top's hold to 0.12 ns (``TOP_HOLD_MARGIN``), and t43 reran the top
  from its ECO stage with it.
* The routed partition clock pins meet within 0.038 ns (slow) and 0.069 ns
  (fast), against 0.1 ns; the tree stage's estimate of 0.160 ns at the fast
  corner did not hold on the routed wires. The partition's insertion is
  1.871 ns at the slow corner (target 2.0 ns).

Top with the larger hold margin (t43)
-------------------------------------

t43 reran t42's top from its ECO stage with ``TOP_HOLD_MARGIN`` = 0.12 ns,
on t41's partition, at 8 threads. Hold at the fast corner:

=========================  ===========  ===========
ECO stage, fast hold       t42 (0.10)   t43 (0.12)
=========================  ===========  ===========
round 1, repaired          +0.100 ns    +0.120 ns
round 1, routed            +0.034 ns    +0.048 ns
round 2, repaired          +0.100 ns    +0.120 ns
round 2, routed            +0.040 ns    +0.079 ns
patch stage cells          1            0
final setup, slow          +0.487 ns    +0.495 ns
final hold, fast           +0.075 ns    +0.079 ns
=========================  ===========  ===========

Sign-off steps on t43
---------------------

The same steps on t41's partition and t43's top, the command's runs at 8
threads::

   PASS top (666 s, with --record), PASS latency-rtl, PASS latency-final,
   PASS release-targets, PASS scan-flush, PASS reset-xcheck,
   PASS flat-timing, PASS port-budgets, PASS tm2-spacing,
   PASS clock-arrivals, PASS partition-clock, PASS net-detours,
   PASS spare-cells, PASS restructure, PASS partition-floorplan,
   PASS top-floorplan

``SIGNOFF PASS tropea_sam_128: 30 passed`` (``record`` not applicable, since
the run wrote the level's row into runs/signoff.csv). Flat timing gave
+0.173 ns of setup at the slow corner and +0.060 ns of hold at the fast one,
every port inside its budget; the partition clock pins met within 0.017 ns
and 0.064 ns, and the top's registers on ``clk`` within 0.140 ns and
0.083 ns.

Not run or open
---------------

* The partition's record row comes from t41, and the top's from t43. The
  release build ``r29`` rebuilt both from a clean folder (runs/releases.rst,
  Release 1.7).
* The derivative's ``bigscore`` runs cover the stuck-at-0 faults of score bits
  24 to 26 for only 64 of the 128 templates, because the locked bench reads
  three of the four generated cases.
* The t42 top's command run failed ``lvs`` and ``levels`` because it started
  before the partition's had passed; the later runs read the passing report.
