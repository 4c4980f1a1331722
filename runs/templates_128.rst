Derivative of 128 templates: trials t40 to t42
==============================================

The derivative (eight columns, 128 templates) was built with ``make
final-128`` into ``build/templates_128`` from the released scripts, at
``NUM_THREADS=8``. Three trials decided its flow settings; t41 and t42 ran the
flow scripts of commit ``dab18c4``. None is a
release build, and the rebudget's re-close and Release 1.7's release build
were not run.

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

Not run or open
---------------

* The top's command run on t42 was started before the partition's had passed,
  so its ``lvs`` and ``levels`` items found no signed-off partition; they were
  not run again.
* No release build, ``make signoff-128``, ``--release`` run, views, scan
  flush, reset simulation, latency checks, clock arrivals, net detours or
  spare-cell check was run on the derivative's final layouts.
* ``make signoff`` of Release 1.6 was not rerun after the flow changes. The
  Release 1.5 floorplan DEFs of both levels were rebuilt byte for byte from
  ``r27``'s netlists with the changed floorplan scripts.
* The derivative's ``bigscore`` runs cover the stuck-at-0 faults of score bits
  24 to 26 for only 64 of the 128 templates, because the locked bench reads
  three of the four generated cases.
