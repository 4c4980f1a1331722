TopMetal2 spacing
=================

The specification asks for 5 um between TopMetal2 lines where one of them is
wider than 5 um and they run side by side for more than 50 um (the kit's
recommended rule TM2.bR), power straps and rings included. ``make tm2-spacing``
measures it on the top's GDS with ``scripts/tm2_spacing.py``, which prints each
place with its distance, parallel run and coordinates and fails on any.

TopMetal2 is GDS layer 134, datatype 0, as in the kit's layer map. The parts of
a line wider than 5 um are those that survive an opening by 2.5 um. Their edges
are checked against every TopMetal2 edge with projection metrics, so that two
straps of one ring, joined at a corner, are measured as well.

Bad input
---------

The check was first run on small layouts drawn for it in the build folder,
each with one top cell and rectangles on 134/0 only.

.. list-table::
   :header-rows: 1

   * - layout
     - shapes
     - result
   * - ``bad``
     - two 6 um lines, 3 um apart, 60 um long
     - FAIL, 1 place
   * - ``short_run``
     - two 6 um lines, 3 um apart, 40 um long
     - PASS
   * - ``narrow``
     - two 4 um lines, 3 um apart, 60 um long
     - PASS
   * - ``spaced``
     - two 6 um lines, 5 um apart, 60 um long
     - PASS
   * - ``wide_narrow``
     - a 10 um strap and a 2 um line 2 um away, 70 um side by side
     - FAIL, 1 place
   * - ``ring_notch``
     - two 6 um lines, 3 um apart, 100 um long, joined at one end
     - FAIL, 1 place

::

  $ klayout -b -r scripts/tm2_spacing.py -rd gds=bad.gds
  TM2_SPACING bad.gds (top tm2_bad): 2 TopMetal2 shapes, 2 wider than 5.0 um
    violation: 3.000 um apart over 60.0 um, box (0.000, 6.000) - (60.000, 9.000)
  TM2_SPACING FAIL: 1 places closer than 5.0 um beside a line wider than 5.0 um over more than 50.0 um

The exit status was 1. A first version measured the wide parts against the
whole layer as a two-layer separation, which passed ``bad`` and ``ring_notch``
although both break the rule. The check now compares the edges of the wide
parts with all TopMetal2 edges.

Top grid
--------

The top's final GDS did not exist yet. Its power grid stage (``pdn.def``,
streamed to GDS with the platform's layer map, cells left empty) passed:

::

  TM2_SPACING top_pdn.gds (top tropea_sam): 47 TopMetal2 shapes, 0 wider than 5.0 um
  TM2_SPACING PASS: no TopMetal2 closer than 5.0 um beside a line wider than 5.0 um over more than 50.0 um

The straps are exactly 5.0 um wide at a 60 um pitch, so no line is wider than
5 um and the rule does not apply yet. A strap or ring wider than 5 um would
bring it in. The check must be run again on ``build/tropea_sam/final.gds``.
