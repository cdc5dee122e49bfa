.. ===========================================================================
.. r10_release.rst: release run of both revisions at the release bars
.. ===========================================================================

=====================================================================
Run r10: release 1.0, both revisions at the release bars
=====================================================================

Run
===

Commit 43e7995 was cloned into an empty folder, with an empty build folder
under ``/var/cache``, and built by one ``make release``. It synthesized the
RTL, ran every stage to GDS, built the ECO revision on the base's routed
database, wrote both revisions' hand-off views, ran ``signoff run
--release`` on ``signoff/lmx.toml`` and ``signoff/lmx_eco.toml``, and then
ran the project's own checks. ``make record`` then ran the sign-off command
on both revisions' layouts of the same build with ``--record``, since the
command records figures only outside a release, and wrote
``runs/signoff.csv``.

The configurations now hold the outline fixed at RTL freeze as a locked
goal (``die_area_um2`` at most 3,528,000 um²). The ECO revision's frozen
table also freezes the layers TopVia1 and TopMetal1, which carry only the
grid, and ``make eco-frozen`` compares the twelve macros and every supply
net's special wiring between the base's and the revision's final DEF.

Result
======

The verdict lines and the project's tally were::

    SIGNOFF PASS lmx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lmx_eco: 31 passed; not applicable: rebuilt, levels, faults
    19 passed, 0 failed

``make record`` on the same build ended SIGNOFF PASS for both revisions
(29 and 30 passed, the record check not applicable while recording) and
wrote 18 and 19 figures to ``runs/signoff.csv``; the file came out
equal to the committed one, so it is unchanged.

Nothing was open at the release bars, so no class of failure needed a fix,
and the layout is that of run r09 (commit be5ddc3), rebuilt unchanged: the
recorded figures of r09 were met within the record's 2%, and every figure
quoted below equals r09's. The release bars left out the kit's extra DRC
rules, as they do for a design of over 10,000 cells, and density was not
checked. The worst paths of each revision, mode and corner are in
``r10_signoff.txt``, written by ``make signoff-excerpt``.

.. table:: Main figures of run r10

   ======================================  ==================  ==================
   figure                                  base                ECO revision
   ======================================  ==================  ==================
   setup slack, slow corner                +0.569 ns           +0.569 ns
   hold slack, fast corner                 +0.092 ns           +0.092 ns
   die area                                3,527,777 um²       3,527,777 um²
   cell area                               684,838 um²         684,840 um²
   clock insertion delay, skew             1.64 ns, 0.24 ns    1.64 ns, 0.24 ns
   static IR drop                          0.08%               0.08%
   power, workload run                     43.3 mW             43.4 mW
   control latency, final netlist          8 cycles            8 cycles
   grant loop, final netlist               1 cycle             1 cycle
   changed instances against the base                          77
   ======================================  ==================  ==================

Frozen items of the ECO revision
================================

The sign-off command's frozen check passed on the clock tree, the outline,
the logic, the pins, the pin order and the layers TopVia1 and TopMetal1 (0
changes each), with the Ethernet pins excepted. ``make eco-frozen`` found
the twelve macros with the same master, status, origin and orientation, and
the special wiring of ``VDD`` (33,041 wires and vias) and ``VSS`` (34,910)
and its nine via definitions equal to the base's. ``make eco-frozen-broken``
showed the comparison failing on a copy with one macro moved by one site
(0.48 um) and on one with a Metal5 strap 1 um shorter.

Before this run
===============

A first release run of commit deef442, with the locked outline and without
the new checks, also ended SIGNOFF PASS for both revisions with nothing
open. A run of commit e1a27f2 asked for ``--release`` and ``--record``
together, which the sign-off command refuses ("CI and releases compare
figures with the record; write it in a run of your own"); its project
checks passed (17 passed, and the two sign-off steps stopped). ``make
release`` and ``make record`` are separate targets since.
