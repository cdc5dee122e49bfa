.. ===========================================================================
.. release.rst: release 1.0 of both revisions
.. ===========================================================================

=====================
LMX release 1.0
=====================

Release 1.0 of LMX is commit 43e7995. It holds two revisions of the block,
the base on the present top-level budgets and the ECO revision on the
revised ones (LMX integration notes, section 9). Both were built from a
clean checkout of that commit, with an empty build folder, by one
``make release`` (run r10), which rebuilt every level from the RTL to GDS
and the hand-off views, ran the sign-off command at the release bars on
both revisions, and ran every one of the project's own checks. The release
bars compare the figures with the record; ``make record`` then renewed the
record from the same build.

1. Verdicts
===========

The verdicts of run r10 are listed below. At the release bars nothing may
be open, and the kit's extra DRC rules are left out for a design of over
10,000 cells.

.. table:: Verdicts of run r10

   ==============  ====================  =============================  ==================================
   revision        configuration         verdict                        checks
   ==============  ====================  =============================  ==================================
   base            ``signoff/lmx.toml``  SIGNOFF PASS, release bars     30 passed; frozen, rebuilt, levels
                                                                        and faults not applicable
   ECO revision    ``signoff/lmx_eco``   SIGNOFF PASS, release bars     31 passed; rebuilt, levels and
                   ``.toml``                                            faults not applicable
   all steps       ``make release``      19 passed, 0 failed            the two sign-off runs and the
                                                                        project checks of section 3
   ==============  ====================  =============================  ==================================

2. Figures
==========

Every figure below comes from run r10 at commit 43e7995, from the sign-off
command's report unless another source is named.

.. table:: Figures of both revisions, run r10

   ======================================  ==================  ==================  ===================
   figure                                  limit               base                ECO revision
   ======================================  ==================  ==================  ===================
   setup slack, slow corner                >= 0                +0.569 ns           +0.569 ns
   hold slack, fast corner                 >= 0                +0.092 ns           +0.092 ns
   hold slack, slow corner                 >= 0                +0.276 ns           +0.277 ns
   scan shift, recovery of ``rst_n``       >= 0                +13.560 ns          +13.560 ns
   clock insertion delay, mean             <= 3.0 ns           1.64 ns             1.64 ns
   clock skew                              <= 0.6 ns           0.24 ns             0.24 ns
   die area                                <= 3,528,000 um²    3,527,777 um²       3,527,777 um²
   utilization                             53% at RTL freeze   52.46%              52.46%
   cell area                                                   684,838 um²         684,840 um²
   static IR drop                          <= 3% (block 1%)    0.08%               0.08%
   power, workload run                                         43.3 mW             43.4 mW
   DRC, LVS, antennas                      no marker           0, clean, 0         0, clean, 0
   control latency, RTL bench              <= 12 cycles        8 cycles            8 cycles
   control latency, final netlist          <= 12 cycles        8 cycles            8 cycles
   grant loop, RTL bench and netlist       1 cycle             1 cycle             1 cycle
   coverage, lines and branches            >= 90%              100%, 99.3%         100%, 99.3%
   mutants, all and control                >= 85%, >= 70%      100%, 100%          100%, 100%
   changed instances against the base      <= 1,500                                77 (76 moved,
                                                                                   1 resized)
   ======================================  ==================  ==================  ===================

The netlist figures come from ``make netlist-bench`` and ``make
eco-netlist-bench``, which run the bench's workload run on each revision's
final netlist. The base places 40,931 cells and 12 macros, fill excluded
(LMX design specification, section 13.1).

3. Project checks
=================

``make signoff`` runs the checks below after the sign-off command.

.. table:: Project checks in run r10

   ===========================================  ====================================================
   check                                        what it does
   ===========================================  ====================================================
   ``signoff-clocks``                           clock report of both revisions at every corner
   ``scan-flush``                               shift through every chain, placed and final netlist
   ``xcheck``                                   no unknown control output after reset
   ``equiv-final``                              final netlist equal to the RTL
   ``signoff-targets``                          floorplan and scan targets of the placed layout
   ``check-place``                              legal placement, fixed macros, connected supplies
   ``model``                                    the Murphi models of the credit protocol and the
                                                refill pipeline
   ``eco-frozen``                               the ECO's macros and supply wiring equal the base's
   ``netlist-bench``, ``eco-netlist-bench``     control latency and grant loop on the final netlists
   ``handoff-read``, ``eco-handoff-read``       both revisions' views read as the top level reads
                                                them
   ===========================================  ====================================================

In the same run ``scan-flush-broken``, ``xcheck-broken``,
``eco-frozen-broken``, ``netlist-bench-broken`` and ``handoff-read-broken``
showed each of those checks failing on a copy with a deliberate fault: a
chain cut, the design run without a reset, a macro moved by one site and a strap
shortened by 1 um, a link bit tied low, and eleven faulty views.

The frozen items of the ECO revision are compared in two places. The
sign-off command's frozen check compares the clock tree, the outline, the
logic, the pins, the pin order and the layers TopVia1 and TopMetal1, which
carry only the grid. ``make eco-frozen`` compares the twelve macros
(master, origin, orientation and status) and every supply net's special
wiring on all layers, which the sign-off command's table cannot express
because Metal1 and Metal5 also carry signal wires that the revision
reroutes.

4. Hand-off views
=================

``make handoff`` and ``make eco-handoff`` build each revision's views from
its routed database: GDS, LEF, Liberty at the slow, typical and fast
corners, the routed netlist, SPEF at the slow and fast corners, constraints
by mode and the pin order (LMX integration notes, section 8). Run r10 read
both sets once as a top level reads them, without error; the record is
``runs/views_read.rst``.

5. Known weaknesses
===================

The known weaknesses are listed in the LMX design review, section 7. The
main ones for a user of this release are these.

- 1,715 of the 2,515 hold delay cells sit on paths that meet hold at the
  fast corner without them. They cost 3.6% of the cell area but no timing,
  and their removal is left to a later revision.
- The block has no memory self-test, and the macros are outside the scan
  chains; the top level provides the memory test (LMX integration notes,
  section 7).
- The netlist benches run without cell delays, so timing rests on static
  timing analysis alone.
- The hand-off views' own timing reads up to 0.154 ns of setup and 0.062 ns
  of hold away from the sign-off command's figures; the fast-corner hold,
  which binds, reads 0.013 ns better from the views.
