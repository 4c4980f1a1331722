Release 1.5 clock tree
======================

Release 1.4 (build ``r24``) missed the top's register spread on ``clk``. Its
clock-arrivals step on the final layout printed::

    REGISTERS slow clk: 2285 pins, mean 2.263 ns, earliest 1.663 ns, latest 2.312 ns, spread 0.649 ns
    SPREAD FAIL slow top registers on clk: 0.649 ns, target at most 0.250 ns

The earliest pin was ``u_core.u_broadcast.recip_use[15]``, on the
first-level buffer ``clkbuf_1_0__f_clk_tap_net_1``. No trial had run that
step, so the miss was first seen in the release build.

Cause
-----

We ran ``r24``'s tree stage again on ``r24``'s placed top, with a DEF
written after each step of ``flow/top/clock.tcl`` and a line for each
register that the stray step moved. The repaired database of that run was
byte for byte ``r24``'s ``cts_repaired.odb``. The tree builder builds the six
clock gates of part 1 a tree of their own::

    [INFO CTS-0011]  Clock net "clk_tap_net_1" for macros has 6 sinks.
    [INFO CTS-0011]  Clock net "clk_tap_net_1_regs" for registers has 529 sinks.

After the tree builder, ``recip_use[15]`` hung on a net between tree levels,
beside three leaf buffers (DEF after step 3, trimmed)::

    - clknet_4_9__leaf_clk_tap_net_1_regs ( clkload188 A ) ( clkbuf_leaf_35_clk_tap_net_1_regs A )
      ( u_core.u_broadcast.recip_use\[15\]$_DFFE_PP_ CLK ) ( clkbuf_leaf_16_clk_tap_net_1_regs A )
      ( clkbuf_leaf_15_clk_tap_net_1_regs A ) ( u_core.u_merge.middle_digit\[3\]$_DFFE_PP_ CLK )
      ( clkbuf_4_9__f_clk_tap_net_1_regs X ) + USE CLOCK ;

The stray step found both registers and moved each to the nearest leaf::

    CLOCK u_core.u_broadcast.recip_use\[15\]$_DFFE_PP_/CLK on clknet_1_0__leaf_clk_tap_net_1, 56 um away
    CLOCK u_core.u_merge.middle_digit\[3\]$_DFFE_PP_/CLK on clknet_leaf_69_clk_tap_net_1_regs, 61 um away

``middle_digit[3]`` reached a true leaf. ``recip_use[15]`` did not. The net
that it joined is the first level of the clock gates' tree (DEF after step
4)::

    - clknet_1_0__leaf_clk_tap_net_1 ( u_core.u_broadcast.recip_use\[15\]$_DFFE_PP_ CLK )
      ( u_core.u_broadcast.g_table\[2\].u_gate.u_cell CLK ) ( u_core.u_broadcast.g_table\[3\].u_gate.u_cell CLK )
      ( u_core.u_classify.u_last_gate.u_cell CLK ) ( clkbuf_1_0__f_clk_tap_net_1 X ) + USE CLOCK ;

The leaf test counted a load as a register when its cell was sequential,
and a clock gate (``sg13g2_slgcp_1``, a latch) is sequential in the
library. The net had no ``clkbuf`` load, so it passed for a leaf of fewer
than eight sinks. The later steps (fanout, balance) never move a register,
and the DEFs after steps 5 to 8 still hold it there. The gated registers
behind that net are clocked through the gate and their own tree, about
0.5 ns later.

Fix
---

The tree stage now tells the loads of a clock net apart by query
(``flow/top/clock_parts.tcl``). A register pin is a clock pin of a
sequential cell without a ``GCLK`` output, or of an SRAM. A tree cell is a
buffer, delay cell or clock gate whose output drives a net. The tree
builder's dummy loads (``clkload*``, no output net) are neither. A stray is
every register or SRAM clock pin of a part on a net that drives a tree cell,
and a leaf is a net that drives registers and no tree cell. The spare flops
are registers in this sense. No register was named.

``check_leaf_clock_pins`` prints and fails on any register or SRAM clock
pin of the parts that is not on a leaf. It runs after the tree steps and
again after the repairs. On ``r24``'s tree database it fails::

    CLOCK LEAF FAIL cts: u_core.u_broadcast.recip_use\[15\]$_DFFE_PP_/CLK on clknet_1_0__leaf_clk_tap_net_1, which drives tree cells

On the trial below it passes at both points. The ``pclk`` tree has no such
pin either, read on ``r24``'s final layout with the same query.

The tree stage now ends with ``make clock-arrivals ARRIVAL_STAGE=cts``,
which runs ``scripts/clock_arrivals.tcl`` on the legalized tree with the
stage's placement estimate at both corners, into
``cts_clock_arrivals_{slow,fast}.log``. It fails the stage on a register
spread over 0.25 ns. The partition pins are printed as ``ESTIMATE`` there
and judged only on the final layout, because the estimate gives the far
pair's unbuffered branches 0.64 ns of slew and a fast spread of about
0.12 ns, where ``r24``'s routed tree had 0.36 ns and 0.049 ns.

Trial t37
---------

``t37`` ran the changed flow on ``r24``'s placed top against ``r24``'s
partition views. At the tree stage::

    SPREAD ESTIMATE slow partition clock pins: 0.057 ns, target at most 0.100 ns
    REGISTERS slow clk: 2285 pins, mean 2.648 ns, earliest 2.550 ns, latest 2.680 ns, spread 0.131 ns
    SPREAD PASS slow top registers on clk: 0.131 ns, target at most 0.250 ns
    SPREAD ESTIMATE fast partition clock pins: 0.119 ns, target at most 0.100 ns
    REGISTERS fast clk: 2285 pins, mean 1.219 ns, earliest 1.166 ns, latest 1.243 ns, spread 0.077 ns
    SPREAD PASS fast top registers on clk: 0.077 ns, target at most 0.250 ns

``recip_use[15]`` now sits on ``clknet_leaf_9_clk_tap_net_1_regs``, 59 um
away. The flow's timing after each stage was close to ``r24``'s:

.. list-table::
   :header-rows: 1

   * - stage (slow corner)
     - ``r24`` setup / hold
     - ``t37`` setup / hold
   * - tree, after repair
     - +0.535 / +0.091 ns
     - +0.535 / +0.091 ns
   * - global route, before repair
     - -0.074 ns
     - -0.118 ns
   * - global route, after repair
     - +0.232 / +0.162 ns
     - +0.262 / +0.162 ns

On the final layout, the clock-arrivals step printed::

    SPREAD PASS slow partition clock pins: 0.015 ns, target at most 0.100 ns
    REGISTERS slow clk: 2285 pins, mean 2.262 ns, earliest 2.158 ns, latest 2.308 ns, spread 0.150 ns
    SPREAD PASS slow top registers on clk: 0.150 ns, target at most 0.250 ns
    SPREAD PASS fast partition clock pins: 0.049 ns, target at most 0.100 ns
    REGISTERS fast clk: 2285 pins, mean 0.998 ns, earliest 0.946 ns, latest 1.023 ns, spread 0.078 ns
    SPREAD PASS fast top registers on clk: 0.078 ns, target at most 0.250 ns

The flow's own timing after the detailed route was +0.485 ns of setup
(``r24``: +0.382 ns), and after the ECO stage +0.477 ns slow and +0.056 ns
of hold fast (``r24``: +0.369 and +0.072 ns). The patch stage had nothing
to repair in its three rounds. A sign-off run of the trial's top against
``r24``'s partition passed 26 of the 27 checks that it finished, slack,
clocks, electrical, ir and mutants among them. Lvs stopped with an error,
since the trial's folder held no sign-off of the partition. We stopped the
run in drc, once the release build ``r25`` had come out equal to
``t37`` byte for byte (runs/releases.rst, Release 1.5).

Paths that the early clock hid
------------------------------

With ``recip_use[15]`` clocked 0.6 ns later, its paths into the product
stage lose up to that much. We read them, and the paths of every reciprocal
register, on both final layouts with the flow's timer and the final
parasitics, one corner a session:

.. list-table::
   :header-rows: 1

   * - figure
     - ``r24``
     - ``t37``
   * - ``recip_use[15]`` clock arrival, slow
     - 1.663 ns
     - 2.277 ns
   * - worst setup from it, slow (to ``product[3][14]``)
     - +2.125 ns
     - +1.745 ns
   * - worst hold into it, fast
     - +0.380 ns
     - +0.134 ns
   * - worst setup from any ``recip_use`` bit, slow (``recip_use[8]`` to
       ``product[1][16]``)
     - +0.816 ns
     - +0.814 ns

``recip_use[15]`` lost 0.38 ns of setup and still has 1.75 ns, and the
reciprocal registers' worst path, +0.81 ns, is 0.34 ns above the top's
worst (+0.48 ns, in the labeler). Hold into the register fell to +0.134 ns at the fast
corner, above the release's +0.030 ns. Nothing in the product stage needs a
change in the flow or the RTL.

Repeated tree stage
-------------------

We ran the changed tree stage three times from ``r24``'s placed top, each
run a session of its own at 8 threads, one after the other, with the
flow's ``cts.tcl`` and ``legalize.tcl`` started from a shell script. The
DEFs after the eight steps (taps, part trees, branches, leaves, fanout,
near pair, parts, balance) and the legalized ``cts.def`` were equal byte for
byte in all three runs. The two tree stages of ``t37``, started by make,
gave the same eight step DEFs as the three runs, and the same repaired
database (``cts_repaired.odb``).

Their ``cts.def`` differed from the three runs' in the orientation of one
hold buffer (``hold12982``, ``N`` against ``FN``), while the two ``t37``
runs were equal to each other. The legalization session reads the same
database in both, so the mirroring pass there depends on the session's
environment, not on the run. The same was seen for ``r24``'s own stage: run
again from a script it gave ``r24``'s repaired database byte for byte and
eight hold buffers mirrored the other way after legalization. We did not
look further into the mirroring pass. Release builds are made by make, as
``t37`` was. The release build ``r25``, whose tree stage make ran in a clone
of its own, gave the same eight step DEFs and repaired database as the
three runs, and ``t37``'s ``cts.def``.

===========================  =============  =============  =============
file                         runs 1 to 3    ``t37`` (two)  ``r25``
===========================  =============  =============  =============
after each of the 8 steps    equal          equal          equal
``cts_repaired.odb``         equal          equal          equal
``cts.def`` (legalized)      equal          one buffer     as ``t37``
                                            mirrored
===========================  =============  =============  =============
