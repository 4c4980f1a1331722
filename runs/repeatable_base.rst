Repeatable base
===============

A metal-only change starts from the released database, which ``build/`` does
not keep, so the release must rebuild byte for byte from its commit. Build
``r22``'s clock stage left four cells mirrored against ``r21``'s, from equal
placed databases (``place.def`` of both levels equal), and its global route
then came out equal to trial ``t23``'s rather than ``r21``'s. The partition's
stages were equal in both builds.

Runs
----

We ran the top's clock stage (``flow/cts.tcl`` of commit ``9e3fac5``) again
from ``r22``'s ``tropea_sam/place.odb`` at 8 threads, first twice as it
stands and then three times with a DEF written after each step. The column
gives a checksum of the DEF's component section, so it compares cells,
places and orientations.

=====================  ==========================  ==========================
run                    how                         components after the stage
=====================  ==========================  ==========================
``r21``                build                       ``538ca9c6f1``
``r22``                build                       ``6f66e4130a``
``t23``                trial from ``r21``'s place  ``7477d46d11``
repeat 1               stage as it stands          ``a299234d04``
repeat 2               stage as it stands          ``6f66e4130a``
repeat 3               DEF after every step        ``7477d46d11``
repeat 4               DEF after every step        ``6f66e4130a``
repeat 5               DEF after every step        ``6f66e4130a``
=====================  ==========================  ==========================

Four outcomes in eight runs. Repeats 3 to 5 wrote equal DEFs after the tree,
after electrical repair, after setup repair, after chain removal, after hold
repair and after the last ``detailed_placement``. They differ only after the
last step, ``optimize_mirroring``, by two cells (repeat 1 against repeat 2:
the pair ``u_core.u_broadcast.g_table[1].entry_recip[10]`` and
``g_table[2].entry_recip[10]``, and the hold buffers ``hold13756`` and
``hold14496``, each pair mirrored the other way round).

We then saved the database of one run ahead of its last
``detailed_placement`` and ran ``detailed_placement`` and
``optimize_mirroring`` on it in six fresh sessions, four at 8 threads and two
at 1 thread. All six wrote the same DEF after each command.

Cause
-----

``optimize_mirroring`` is OpenROAD's, and its choice between two equal
mirrorings depends on the state of the session that calls it, not on the
database alone: in the session that had built and repaired the tree it came
out differently from run to run, and on a database read afresh it came out
the same every time. The place stage runs the same pass after its repairs,
and its output was equal in ``r21`` and ``r22`` at both levels, but it rests
on the same behaviour.

Fix
---

- The last legalization and mirroring of the place and clock stages run in
  a session of their own (``flow/legalize.tcl``), from the repaired database
  written by the stage.
- The GDS is written without time stamps. ``r21``'s and ``r22``'s partition
  GDS differed (sha256 ``42c0dd1e...`` and ``565eeb0c...``) although their
  DEFs were equal.
- The metal-only ECO stage compares the released DEF and GDS with the
  checksums that the release recorded and stops if they differ.

Trial ``t30`` ran the changed flow (last legalizations in sessions of their
own, no spare cells) on ``r22``'s top netlist and global placement at 8
threads. Its ``place.def``, ``cts.def`` and ``global_route.def`` equal
``r22``'s byte for byte, so the fresh session gives the outcome that ``r22``
had. The partition of build ``r23`` (``357adb3``) came out equal to trial
``t31``'s (built in another folder at ``365f653``, with the same partition
sources and flow) at every stage, its ``final.def`` and ``final.gds``
included. Not run: the changed clock stage repeated several times from one
placed database.

The release build ``r24`` (``bd13a96``) repeated both levels. Its partition
equals ``r23``'s at every stage we compared (floorplan, global placement,
placement, tree and global route DEFs) and in its final DEF and GDS. Its
top equals trial ``t36``'s at floorplan, global placement, placement, tree,
global route and detailed route and in its final DEF and GDS. ``t36`` had
run from ``t35``'s tree stage, built in another folder with the same top
sources, so the place and tree stages repeated across folders and sessions
too.

Path length and the tree stage's mirroring
------------------------------------------

Release 1.5's tree stage, legalized again from ``r25``'s
``tropea_sam/cts_repaired.odb``, gave ``r25``'s ``cts.def`` when started by
make and a DEF with hold buffer ``hold12982`` mirrored (``FN`` for ``N``)
when started from a script. We repeated the legalization session 363 times,
at 1 to 4 threads, varying one input at a time: the paths and the length of
``LEVEL_DIR``, ``VIEWS_DIR`` and ``FLOW_DIR``, the current folder, make's
exports against a plain script, ``env -i``, the locale, ``HOME``, ``TMPDIR``
and stdin.

Only the length of ``LEVEL_DIR`` mattered. With the database in a folder of
39 to 54 characters the stage mirrored ``hold12982`` (16 of 16 runs), and
with every other length from 16 to 72 it gave ``r25``'s file (41 of 41). A
relative path of 46 characters flipped it and an absolute one of 25 did not.
The path of the database is then 56 to 71 characters long, which is one size
class of glibc's allocator. A DEF written after ``detailed_placement`` was the
same in every case, so the difference comes from ``optimize_mirroring``, and
with glibc's small-block cache turned off (``GLIBC_TUNABLES``) a third result
appeared, with ``hold12201`` mirrored instead. The pass follows the heap's
layout. The sources of OpenROAD are not on the machine, so which of its
containers does so was not found.

``flow/legalize.tcl`` now reads the database by its bare name from the
level's folder. With that change:

=============================================  ====================================
run                                            ``cts.def``
=============================================  ====================================
``r25`` (make signoff)                         ``1b33bbe4``
as make runs it                                ``1b33bbe4``, ``cts.odb`` as ``r25``
script, every path absolute                    ``1b33bbe4``
``LEVEL_DIR`` of every length from 16 to 72    ``1b33bbe4`` (57 of 57)
1 or 2 threads, stdin a terminal, ``env -i``   ``1b33bbe4``
``r24``'s database, as make and absolute       ``r24``'s ``cts.def`` (``562f4f36``)
glibc's small-block cache off                  ``1ee8b26b`` (still differs)
=============================================  ====================================

The placement stage's legalization gave ``r25``'s ``place.def`` at both
levels with every length tried, before and after the change, and the change
left both levels' ``place.odb`` as ``r25``'s. The earlier record of eight
mirrored hold buffers for ``r24``'s stage counted diff lines: run from a
46-character folder it mirrors four (``hold12201``, ``hold12467``,
``hold12564``, ``hold13018``). Not run: 8 threads in these repeats (``r25``
was built at 8 and its file equals the 4-thread runs), and the same scan of
path lengths for the stages after the tree.
