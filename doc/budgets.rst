Partition port budgets
======================

The partition ``sam_partition`` is closed alone with one constraint set
(``flow/sdc/sam_partition.sdc``), which holds for all four placements in the
top. Every input is registered at the port and every output is driven by a
register, so the inside of a port path is one flip-flop and a buffer, and the
rest of the cycle is given to the top.

Clock
-----

The core clock ``clk`` has a period of 7.299 ns in ``func`` and 40 ns in
``shift``, with 0.22 ns of setup and 0.05 ns of hold uncertainty. The set
assumes a clock latency of 1.0 ns at the partition port. This is the top's
insertion target of 3.0 ns less the partition's own target of 2.0 ns, so that
the partition's registers are clocked with the top's. Port delays count from
the mean clock arrival at the partition's registers (``at_mean_arrival``), so
insertion delay inside the partition does not consume a budget as long as the
port registers stay near that mean.

Budgets
-------

A budget is the external delay written in the SDC. What remains of the cycle
is the inside part, after the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - mode
     - outside (ns)
     - inside (ns)
   * - ``rst_n``, ``bc_data``, ``bc_valid``, ``bc_first``, ``cfg_op``,
       ``cfg_sel``
     - in
     - ``func``
     - 5.5
     - 1.579
   * - ``scan_in``
     - in
     - ``func``
     - 6.0
     - 1.079
   * - ``scan_en``, ``test_mode``
     - in
     - ``func``
     - 0.0
     - 7.079
   * - ``rpt_data``
     - out
     - ``func``
     - 6.0
     - 1.079
   * - ``scan_out``
     - out
     - ``func``
     - 5.5
     - 1.579
   * - all
     - in, out
     - ``shift``
     - 16.0
     - 23.78

Minimum delays are 0 ns on every port. Inputs are driven by ``sg13g2_buf_4``.
Outputs load 10 fF, except ``rpt_data`` and ``scan_out``, which load 0.4 pF
for their wires across the spine and to the top's scan pins. The partition's timing views are written without the
driver on ``clk``, because the timing model would count it into every clock
arc. Each corner's view is written in a session of its own.

Derivation
----------

The inside part of an input covers the port buffer, the short wire to the
port register in the port field, the register's setup time and the register's
offset from the mean clock arrival. At the slow corner these are about 0.15,
0.05, 0.2 and up to 0.3 ns (0.7 ns with the 5% derate), so 1.579 ns leaves
more than half of it as margin. The rest goes to the top, which launches the
broadcast from its own registers at the spine's mouth and drives the shared
nets to the far pair, about one partition width away.

The report path was the tightest outside part while the top compared the
report digits as they arrived. The first budget therefore gives ``rpt_data``
0.5 ns more than the inputs. The top now registers the digits at the mouth,
and the budget was kept. Its
inside part covers the clock-to-output delay of the report register, the
output buffer into 10 fF and the register's offset from the mean, about 0.45,
0.2 and up to 0.3 ns at the slow corner.

The inside figures are estimates from the Liberty tables, not measured
arrivals. After the first flat run with extracted parasitics of both levels,
the budgets are set once more from the arrivals measured at every port of all
four instances, and both levels close again with no further change.

The first flat run of both routed levels put five scan ports outside their
budgets and every other port inside. The rebudget gave ``scan_in`` 0.5 ns
more outside, since the top's scan nets reach the far pair late, and kept
``scan_out`` at 5.5 ns, which the partition's sign-off limits require, with
the 0.4 pF load of its wire instead of 10 fF. After it, every port of the four
instances is inside its budget (run records, port budgets after the
rebudget).

The scan controls are held by case analysis in ``func`` and ``shift``. The
flow times ``scan_en`` as a live input, so that the shift paths are repaired
too, and its fan-out tree to every scan flip-flop then has the whole cycle.

In ``shift`` every port gets 16 ns of the 40 ns period, the same as the top's
scan ports.

Final budget table
------------------

The Release 1.0 build's flat run (``make flat-timing`` and ``make port-budgets``,
commit ``ac52a89``) measured every port of the four instances against the
budgets after the rebudget. The table gives, for each port group, the budget
before and after the rebudget and the worst margin over the four instances, at
the slow corner for the late side and the fast corner for the early side. All
148 budgeted ports are inside their budgets. The full table by instance and
port is in runs/port_budgets_after.rst, and the one before the rebudget in
runs/port_budgets.rst.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - budget before (ns)
     - budget after (ns)
     - worst late margin (ns)
     - worst early margin (ns)
   * - ``bc_data``
     - in
     - 5.5
     - 5.5
     - 4.508 (u_part3)
     - 0.150 (u_part2)
   * - ``bc_valid``
     - in
     - 5.5
     - 5.5
     - 4.581 (u_part3)
     - 0.221 (u_part0)
   * - ``bc_first``
     - in
     - 5.5
     - 5.5
     - 4.596 (u_part3)
     - 0.230 (u_part0)
   * - ``cfg_op``
     - in
     - 5.5
     - 5.5
     - 4.550 (u_part3)
     - 0.206 (u_part2)
   * - ``cfg_sel``
     - in
     - 5.5
     - 5.5
     - 4.581 (u_part2)
     - 0.135 (u_part0)
   * - ``rst_n``
     - in
     - 5.5
     - 5.5
     - 3.586 (u_part1)
     - 0.492 (u_part2)
   * - ``scan_in``
     - in
     - 5.5
     - 6.0
     - 1.479 (u_part2)
     - 0.200 (u_part0)
   * - ``rpt_data``
     - out
     - 6.0
     - 6.0
     - 0.079 (u_part3)
     - 0.130 (u_part0)
   * - ``scan_out``
     - out
     - 5.5
     - 5.5, with a 0.4 pF load
     - 0.515 (u_part2)
     - 0.152 (u_part0)

The clock arrives at the four partitions' registers at 2.225 to 2.316 ns at
the slow corner and 1.005 to 1.095 ns at the fast one in the same run, against
a mean of 2.297 and 1.039 ns at the top's registers.
