Wires that extract open
=======================

The top of build ``r38`` failed sign-off's ``parasitics`` check on one net::

   fail slow_1p08V_125C: 1 of 22936 loaded nets have no or partial parasitics (unrouted or open?): _10909_

``_10909_`` is driven by ``_16228_`` (``o21ai_1``) into seven gates, on Metal2
and Metal3. Its wires join at every point where two segments meet, and LVS,
the routing check and the antenna check passed. The extractor nevertheless
wrote two RC trees that no resistor joins: the driver with ``_16424_/B``,
and the six other loads. The flow's own final SPEF was split the same way.
The router writes each segment, via and patch of a net as a path of its own,
and the extractor orders these paths into a tree before it extracts. With
the router's order, the Metal2 segment from the driver's via up to the
junction at (823.68, 432.60), 3.32 ohms, was not joined to the other shapes
at that point.

We read the net's wire from r38's fill database and wrote it again with the
same 35 paths in reverse order. The extraction then gave one tree, with the
same 13 resistors as before (20, 3.32, 42.83, 20, 42.49, 1.57, 40.27,
46.59, 22.79, 41.61, 20, 20 and 20.72 ohms), now joined at the driver's
junction.

Fix
---

The fill stage, once it has saved its database, extracts the level and lists
every net whose driver has parasitics that reach only some of its loads
(``report_parasitic_annotation``). The final stage writes the wire of each
listed net again in reverse order before it saves, and after its own
extraction it stops when any net is still partly annotated. The two stages
are split because the extractor rewrites the wires that it reads into its
ordered form in memory. The shapes do not change, so DRC, LVS and the
GDS geometry are unaffected.

Runs on r38's databases
-----------------------

The fill and final stages of ``3f023cd`` were run on r38's patch databases in
a scratch folder.

.. list-table::
   :header-rows: 1

   * - level
     - nets listed by fill
     - final stage
     - final DEF against r38's
   * - ``sam_partition``
     - 0
     - ``FLOW CHECK parasitics PASS``
     - identical
   * - ``tropea_sam``
     - 1 (``_10909_``)
     - ``OPEN WIRES _10909_: 35 paths written again in reverse order``, then ``FLOW CHECK parasitics PASS``
     - the same statements, with only ``_10909_``'s in another order

With an empty list in place of the fill stage's, the final stage on the same
top failed as it should::

     _10909_ extracts open
   Error: final.tcl, 25 FLOW CHECK parasitics FAIL

Not checked
-----------

The extractor's ordering step was not read, so we do not know which path
orders it misreads. The mend applies only to nets that it reads open, and the
final check covers every net of both levels in each build.
