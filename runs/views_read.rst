.. ===========================================================================
.. views_read.rst: both revisions' hand-off views read as the top level reads them
.. ===========================================================================

==========================================================
Hand-off views of both revisions, read by the top level
==========================================================

Views
=====

The views are those of the release run r10: ``make release`` in a clean
checkout of commit 43e7995, with an empty build folder, built both
revisions' layouts and hand-off views with ``make handoff`` and ``make
eco-handoff``, and the sign-off command passed both revisions at the
release bars (base: 30 passed; ECO revision: 31 passed). The same run then
read them as three of its project checks.

Reader
======

The reader is ``flow/read_views.tcl`` and ``flow/read_gds.py``, run by
``make handoff-read``, ``make eco-handoff-read`` and ``make
handoff-read-broken`` (about 55 s a revision). Each revision's reading has
five parts, one session each:

.. table:: Parts of a reading

   ========  ==========================  =================================================
   part      tool                        read
   ========  ==========================  =================================================
   lef       openroad 26Q2               kit LEFs, ``lmx.lef`` (``read_lef -library``),
                                         the routed DEF (``read_def``), ``lmx.pins.txt``
   liberty   sta (OpenSTA 3.1.0)         ``lmx.slow.lib``, ``lmx.typ.lib``, ``lmx.fast.lib``
                                         (``read_liberty -corner``), a wrapper that places
                                         the model once, the kit's Liberty and ``lmx.v``
   func      sta (OpenSTA 3.1.0)         kit Liberty of three corners, ``lmx.v``, each SPEF
                                         once (``read_spef -name``), a scene a corner,
                                         ``lmx.func.sdc``
   shift     sta (OpenSTA 3.1.0)         as func, with ``lmx.shift.sdc``
   gds       KLayout 0.30.12 (Python)    ``lmx.gds``, the routed DEF's header and components
   ========  ==========================  =================================================

The slow and typical scenes read ``lmx.slow.spef`` and the fast scene
``lmx.fast.spef``; the hand-off has no typical SPEF. Every read of a view
gave no warning and no error, in both revisions.

Base revision
=============

Routed DEF ``build/lmx/6_final/lmx.def``, views in ``build/handoff/lmx/``.

- LEF: macro ``lmx``, class BLOCK, 2218.560 x 1590.120 um, equal to the
  DEF's die (0 0) (2218.560 1590.120). 700 pins in the DEF and in the LEF,
  each with the same direction, use and shapes: 698 signal pins on Metal3
  and Metal4, ``VDD`` (POWER, 36 shapes) and ``VSS`` (GROUND, 37 shapes),
  both on TopMetal1. No LEF pin outside the DEF.
- Obstructions: the DEF uses the routing layers Metal1 to Metal5 and
  TopMetal1 (signal wires and their vias, the supply grid, pins, and the
  layers that the placed cells' and macros' own LEF views draw on) and the
  cut layers Via1 to TopVia1. On each of the six routing layers the LEF has
  one obstruction rectangle over the whole outline, which holds the
  bounding box of all the DEF's shapes on that layer (Metal3 from x 0,
  where the west pins are; Metal4 up to y 1590.120, where the north pins
  are). No obstruction on a layer the DEF does not use; TopMetal2 stays
  free. Each cut layer lies between two obstructed routing layers.
- Pin order: 698 pins, each once, each on its LEF pin's layer at a point of
  its LEF shape.
- Liberty: libraries ``lmx_slow``, ``lmx_typ`` and ``lmx_fast``, each with
  cell ``lmx``, 73 signal ports (698 bits) and supply pins ``VDD`` and
  ``VSS``. The netlist's module ``lmx`` has 73 ports (698 bits); each
  model has the same ports with the same directions and bus ranges.
- Clock-to-output, the block's model placed once in a wrapper, 20 fF on
  each output, late times: 120 arcs, each strictly faster at the typical
  corner than at the slow one and at the fast corner than at the typical
  one. Slow 1.985 to 2.784 ns, typical 1.274 to 1.771 ns, fast 0.869 to
  1.184 ns. ``clk`` to ``link_valid`` 2.043, 1.309 and 0.896 ns; ``clk`` to
  ``link_data[0]`` 2.125, 1.364 and 0.932 ns; ``aclk`` to
  ``s_axil_rdata[0]`` 2.234, 1.411 and 0.958 ns. The fast model's
  clock-to-output is its own, not the slow model's.
- SPEF: in each scene 64 drivers unannotated, all 64 on nets that reach no
  other pin or port (the ``A_DOUT`` outputs of the two two-port SRAMs), and
  0 partially unannotated.
- Constraints: 0 unconstrained endpoints in either mode, and no warning
  from ``check_setup`` on registers without a clock or on several clocks,
  loops or generated clocks. The only port without an input or output
  delay is ``rst_n``, which the constraints bound with ``set_max_delay``
  (3.5 ns in func, 20 ns in shift).
- GDS: 344 cells, one top cell ``lmx``, bounding box (0 0) (2218.560
  1590.120) um, the DEF's die. 10 ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and 2
  ``RM_IHPSG13_2P_256x32_c2_bm_bist`` placed, as in the DEF, each cell with
  geometry. All 62 masters of the DEF's 169,857 components are cells of
  the GDS, placed as often.

ECO revision
============

Routed DEF ``build/lmx_eco/3_final/lmx.def``, views in
``build/handoff/lmx_eco/``. The same findings as the base, except:

- LEF: the ``eth_*`` pins on the east edge; Metal4 shapes reach x 2210.020
  um, inside the Metal4 obstruction. 700 pins, all equal to the DEF's.
- Clock-to-output: the same ranges and the same values on the arcs quoted
  above.
- GDS: 169,684 components of 62 masters, all placed in the GDS as often.

Slack
=====

Worst slack in ns read from the hand-off views, beside the sign-off
command's figures of the same build:

.. table:: Worst slack, hand-off reading and sign-off

   ========  =====  =================  =================  =================  =================
   revision  mode   corner             setup (read)       hold (read)        sign-off setup, hold
   ========  =====  =================  =================  =================  =================
   base      func   slow               +0.618             +0.214             +0.569, +0.276
   base      func   typical            +2.194             +0.151             +2.155, +0.179
   base      func   fast               +2.724             +0.105             +2.727, +0.092
   base      shift  slow               +13.714            +0.214             +13.560, +0.276
   base      shift  typical            +16.109            +0.151             +16.023, +0.179
   base      shift  fast               +17.406            +0.105             +17.447, +0.092
   ECO       func   slow               +0.618             +0.214             +0.569, +0.277
   ECO       func   typical            +1.721             +0.151             +1.685, +0.179
   ECO       func   fast               +2.268             +0.105             +2.269, +0.092
   ECO       shift  slow               +13.714            +0.214             +13.560, +0.277
   ECO       shift  typical            +16.109            +0.151             +16.023, +0.179
   ECO       shift  fast               +17.406            +0.105             +17.447, +0.092
   ========  =====  =================  =================  =================  =================

Total negative slack is 0 in every mode and corner. The reading and the
sign-off differ by up to 0.154 ns in setup and 0.062 ns in hold; the
fast-corner hold, which binds, reads 0.013 ns better from the views. The
sign-off command times parasitics it extracts itself, not the hand-off
SPEF, and its effective constraints take another reference register for
the port budgets at each corner, where the hand-off constraints name one
register a clock. Which of the two makes the difference was not measured.

The models give the cell ``lmx`` an area of 3,309,950 um2, where the
outline is 3,527,777 um2; the placed instances of the base DEF, fill
included, add up to 3,308,767 um2. No check reads the area.

Faulty copies
=============

``make handoff-read-broken`` ran the reader on eleven copies of the base
views, each with one fault beside links to the intact views. Each made its
part fail, with the line below among the reader's output; 11 cases passed,
0 failed.

.. table:: Faulty copies and the reader's line

   ==================  ================================  =============================================
   case                fault                             reader's line (after ``mismatch:`` or as given)
   ==================  ================================  =============================================
   lef-pin             LEF without pin ``link_valid``    DEF pin missing from the LEF: link_valid
   lef-obstruction     LEF without its Metal5            Metal5: the DEF has shapes in (9.935 11.030)
                       obstruction                       (2208.100 1589.380), the LEF no obstruction on it
   liberty-pin         fast model with ``link_valid``    fast model port not in the netlist:
                       renamed ``link_valid_n``          link_valid_n
   liberty-corner      fast model with the slow          clock-to-output not fast < typical < slow
                       model's tables                    (120 arcs, fast equal to slow)
   liberty-cut         typical model cut off at 1 MB     cannot run: reading ... lmx.typ.lib stopped
                                                         (syntax error)
   sdc-port            func constraints naming           reading ... lmx.func.sdc: Warning 366 ...
                       ``vid4_tvalid``                   port 'vid4_tvalid' not found.
   sdc-unconstrained   func constraints without          1 unconstrained endpoints
                       ``link_valid``'s output delays
   sdc-clock           func constraints with a second    check_setup: There are 5001 register/latch
                       clock on ``clk``                  pins with multiple clocks.
   sdc-missing         no shift constraints              cannot run: no ... lmx.shift.sdc
   spef-net            slow SPEF without the net         slow corner: SPEF slow leaves out a driver
                       ``link_valid``                    with loads: output7021/X, net link_valid
   gds-top             GDS with a second top cell        2 top cells, not one
   ==================  ================================  =============================================

View faults
===========

None found: no view was changed, and the flow's hand-off recipes were not
edited.
