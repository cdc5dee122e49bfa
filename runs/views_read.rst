.. ===========================================================================
.. views_read.rst: both revisions' hand-off views read as the top level reads them
.. ===========================================================================

==========================================================
Hand-off views of both revisions, read by the top level
==========================================================

Release 1.2, run r14
====================

The views of release 1.2 were built and read by the release run r14
(``make release`` in a clean checkout of commit d66b583, with an empty
build folder): ``make handoff-read-broken`` (12 cases passed, 0 failed, the
new case ``sdc-hold`` among them), ``make handoff-read`` and ``make
eco-handoff-read`` (5 parts passed, 0 failed in each revision), ``make
views-gap`` and ``make views-gap-broken`` (5 cases passed, 0 failed), and
the fixed levels' readings ``make fix-handoff-read`` and ``make
eco-fix-handoff-read``, all in that run. Since release 1.2 the reading
fails on any negative setup or hold slack; the hold aim at the input
ports' registers and the reference registers picked at the slow and fast
corners together close hold in the views (LMX integration notes, section
8). The parts of the difference, from ``make views-gap`` of run r14 (its
``gap.txt``; the remainder is 0 in every row):

.. table:: Worst slack, hand-off reading and sign-off, and the parts of the difference (ns), run r14

   ========  =====  ======  =====  =======  =======  ==========  =========  ===========  =======  =========  ========  ==========
   revision  mode   corner  check  views    session  extraction  RC corner  constraints  (alone)  remainder  sign-off  difference
   ========  =====  ======  =====  =======  =======  ==========  =========  ===========  =======  =========  ========  ==========
   lmx       func   slow    setup  +0.477   +0.000   +0.056      +0.000     +0.000       +0.000   +0.000     +0.532    +0.056
   lmx       func   slow    hold   +0.098   +0.000   +0.005      +0.000     -0.005       -0.009   +0.000     +0.098    +0.001
   lmx       func   typ     setup  +2.016   +0.000   +0.017      +0.000     +0.005       +0.000   +0.000     +2.037    +0.021
   lmx       func   typ     hold   +0.045   +0.000   +0.003      +0.000     -0.004       +0.000   +0.000     +0.044    -0.001
   lmx       func   fast    setup  +2.611   +0.000   +0.010      +0.000     +0.002       +0.002   +0.000     +2.623    +0.012
   lmx       func   fast    hold   +0.008   +0.000   +0.001      +0.000     -0.001       -0.002   +0.000     +0.007    +0.000
   lmx       shift  slow    setup  +13.756  +0.000   +0.045      +0.000     +0.000       +0.000   +0.000     +13.801   +0.045
   lmx       shift  slow    hold   +0.098   +0.000   +0.005      +0.000     -0.005       -0.009   +0.000     +0.098    +0.001
   lmx       shift  typ     setup  +16.183  +0.000   +0.026      +0.000     +0.000       +0.000   +0.000     +16.209   +0.026
   lmx       shift  typ     hold   +0.045   +0.000   +0.003      +0.000     -0.004       +0.000   +0.000     +0.044    -0.001
   lmx       shift  fast    setup  +17.532  +0.000   +0.014      +0.000     +0.000       +0.000   +0.000     +17.545   +0.014
   lmx       shift  fast    hold   +0.008   +0.000   +0.001      +0.000     -0.001       -0.002   +0.000     +0.007    +0.000
   lmx_eco   func   slow    setup  +0.477   +0.000   +0.052      +0.000     +0.004       +0.000   +0.000     +0.532    +0.056
   lmx_eco   func   slow    hold   +0.098   +0.000   +0.005      +0.000     -0.004       +0.000   +0.000     +0.099    +0.001
   lmx_eco   func   typ     setup  +1.609   +0.000   +0.012      +0.000     +0.004       +0.000   +0.000     +1.625    +0.016
   lmx_eco   func   typ     hold   +0.045   +0.000   +0.003      +0.000     -0.004       +0.000   +0.000     +0.044    -0.001
   lmx_eco   func   fast    setup  +2.211   +0.000   +0.010      +0.000     +0.001       +0.001   +0.000     +2.223    +0.012
   lmx_eco   func   fast    hold   +0.008   +0.000   +0.001      +0.000     -0.001       -0.001   +0.000     +0.008    +0.000
   lmx_eco   shift  slow    setup  +13.756  +0.000   +0.045      +0.000     +0.000       +0.000   +0.000     +13.801   +0.045
   lmx_eco   shift  slow    hold   +0.098   +0.000   +0.005      +0.000     -0.004       +0.000   +0.000     +0.099    +0.001
   lmx_eco   shift  typ     setup  +16.183  +0.000   +0.026      +0.000     +0.000       +0.000   +0.000     +16.209   +0.026
   lmx_eco   shift  typ     hold   +0.045   +0.000   +0.003      +0.000     -0.004       +0.000   +0.000     +0.044    -0.001
   lmx_eco   shift  fast    setup  +17.532  +0.000   +0.014      +0.000     +0.000       +0.000   +0.000     +17.545   +0.014
   lmx_eco   shift  fast    hold   +0.008   +0.000   +0.001      +0.000     -0.001       -0.001   +0.000     +0.008    +0.000
   ========  =====  ======  =====  =======  =======  ==========  =========  ===========  =======  =========  ========  ==========

- Extraction: +0.001 to +0.056 ns here (r13: -0.024 to +0.065 ns), the
  flow's and the sign-off's extraction of the same layout.
- Constraints: -0.005 to +0.005 ns, where r13 had -0.013 to +0.012 ns; the
  views' reference registers are now picked with the slow and the fast
  corner loaded.
- Hold: the views read within 0.001 ns of the sign-off at every corner of
  both revisions, +0.008 ns at the fast corner (r13: -0.007 ns in the
  base).

Release 1.1, run r13
====================

The views of release 1.1 were built and read by the release run r13
(``make release`` in a clean checkout of commit 7d1df4b, with an empty build
folder): ``make handoff-read-broken`` (11 cases passed, 0 failed), ``make
handoff-read`` and ``make eco-handoff-read`` (5 parts passed, 0 failed in
each revision), then ``make views-gap`` and ``make views-gap-broken`` (5
cases passed, 0 failed), all in that run. Since release 1.1 the hand-off
carries a SPEF for each corner, with the technology LEF's cut resistances
and each corner at its RC corner as the sign-off times it; the reader reads
each corner's SPEF under its own name; and the hand-off constraints pick
their reference registers on the extracted wires.

The parts of the difference, from ``make views-gap`` of run r13 (its
``gap.txt``; the remainder is 0 in every row):

.. table:: Worst slack, hand-off reading and sign-off, and the parts of the difference (ns), run r13

   ========  =====  ======  =====  =======  =======  ==========  =========  ===========  =======  =========  ========  ==========
   revision  mode   corner  check  views    session  extraction  RC corner  constraints  (alone)  remainder  sign-off  difference
   ========  =====  ======  =====  =======  =======  ==========  =========  ===========  =======  =========  ========  ==========
   lmx       func   slow    setup  +0.499   +0.000   +0.065      +0.000     +0.000       +0.000   +0.000     +0.564    +0.065
   lmx       func   slow    hold   +0.131   +0.000   -0.024      +0.000     +0.000       +0.000   +0.000     +0.107    -0.024
   lmx       func   typ     setup  +2.104   +0.000   +0.014      +0.000     -0.009       -0.014   +0.000     +2.109    +0.006
   lmx       func   typ     hold   +0.051   +0.000   +0.006      +0.000     +0.008       +0.013   +0.000     +0.065    +0.014
   lmx       func   fast    setup  +2.685   +0.000   +0.005      +0.000     -0.013       -0.013   +0.000     +2.678    -0.008
   lmx       func   fast    hold   -0.007   +0.000   +0.004      +0.000     +0.012       +0.012   +0.000     +0.009    +0.015
   lmx       shift  slow    setup  +14.399  +0.000   +0.033      +0.000     +0.000       +0.000   +0.000     +14.432   +0.033
   lmx       shift  slow    hold   +0.131   +0.000   -0.024      +0.000     +0.000       +0.000   +0.000     +0.107    -0.024
   lmx       shift  typ     setup  +16.555  +0.000   +0.018      +0.000     +0.000       +0.000   +0.000     +16.573   +0.018
   lmx       shift  typ     hold   +0.051   +0.000   +0.006      +0.000     +0.008       +0.013   +0.000     +0.065    +0.014
   lmx       shift  fast    setup  +17.787  +0.000   +0.009      +0.000     +0.000       +0.000   +0.000     +17.796   +0.009
   lmx       shift  fast    hold   -0.007   +0.000   +0.004      +0.000     +0.012       +0.012   +0.000     +0.009    +0.015
   lmx_eco   func   slow    setup  +0.499   +0.000   +0.065      +0.000     +0.000       +0.000   +0.000     +0.564    +0.065
   lmx_eco   func   slow    hold   +0.131   +0.000   -0.024      +0.000     +0.000       +0.000   +0.000     +0.107    -0.024
   lmx_eco   func   typ     setup  +1.651   +0.000   +0.021      +0.000     +0.002       +0.002   +0.000     +1.673    +0.022
   lmx_eco   func   typ     hold   +0.067   +0.000   +0.000      +0.000     -0.001       -0.002   +0.000     +0.065    -0.002
   lmx_eco   func   fast    setup  +2.235   +0.000   +0.013      +0.000     +0.007       +0.008   +0.000     +2.255    +0.020
   lmx_eco   func   fast    hold   +0.016   +0.000   +0.000      +0.000     -0.007       -0.007   +0.000     +0.009    -0.007
   lmx_eco   shift  slow    setup  +14.399  +0.000   +0.033      +0.000     +0.000       +0.000   +0.000     +14.432   +0.033
   lmx_eco   shift  slow    hold   +0.131   +0.000   -0.024      +0.000     +0.000       +0.000   +0.000     +0.107    -0.024
   lmx_eco   shift  typ     setup  +16.555  +0.000   +0.018      +0.000     +0.000       +0.000   +0.000     +16.573   +0.018
   lmx_eco   shift  typ     hold   +0.067   +0.000   +0.000      +0.000     -0.001       -0.002   +0.000     +0.065    -0.002
   lmx_eco   shift  fast    setup  +17.787  +0.000   +0.009      +0.000     +0.000       +0.000   +0.000     +17.796   +0.009
   lmx_eco   shift  fast    hold   +0.016   +0.000   +0.000      +0.000     -0.007       -0.007   +0.000     +0.009    -0.007
   ========  =====  ======  =====  =======  =======  ==========  =========  ===========  =======  =========  ========  ==========

- RC corner and session: 0 in every row, since the hand-off SPEF carry the
  sign-off's corner scale and the reader reads each corner's own SPEF.
- Extraction: -0.024 to +0.065 ns. Over 39,721 nets the hand-off typical
  SPEF holds 1.2% more capacitance than the sign-off's, with the same
  summed resistance (1.00 times).
- Constraints: -0.013 to +0.012 ns, only at the typical and fast corners.
  The hand-off SDC names one reference register a clock, picked at the slow
  corner; the sign-off picks the register nearest the mean arrival at each
  corner. In the base the hand-off's ``clk`` register arrives 0.012 ns
  before the sign-off's at the fast corner, which moves the input budgets
  0.012 ns earlier.

The base's views read -0.007 ns of hold at the fast corner in both modes
(total -0.073 ns), on the input path from ``vid3_tdata[57]``, where the
sign-off reads +0.009 ns: 0.004 ns from the extraction and 0.012 ns from
the reference register. The ECO revision's views read +0.016 ns there.
``make handoff-read`` reports slack but does not judge it.

Release 1.0, run r10
====================

The sections below record the reading of release 1.0's views.

Views
-----

The views are those of the release run r10: ``make release`` in a clean
checkout of commit 43e7995, with an empty build folder, built both
revisions' layouts and hand-off views with ``make handoff`` and ``make
eco-handoff``, and the sign-off command passed both revisions at the
release bars (base: 30 passed; ECO revision: 31 passed). The same run then
read them as three of its project checks.

Reader
------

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
-------------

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
------------

Routed DEF ``build/lmx_eco/3_final/lmx.def``, views in
``build/handoff/lmx_eco/``. The same findings as the base, except:

- LEF: the ``eth_*`` pins on the east edge; Metal4 shapes reach x 2210.020
  um, inside the Metal4 obstruction. 700 pins, all equal to the DEF's.
- Clock-to-output: the same ranges and the same values on the arcs quoted
  above.
- GDS: 169,684 components of 62 masters, all placed in the GDS as often.

Slack
-----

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
sign-off differ by up to 0.155 ns in setup and 0.063 ns in hold (0.154 and
0.062 ns between the rounded figures above); the fast-corner hold, which
binds, reads 0.013 ns better from the views. The next section splits each
difference by cause.

The models give the cell ``lmx`` an area of 3,309,950 um2, where the
outline is 3,527,777 um2; the placed instances of the base DEF, fill
included, add up to 3,308,767 um2. No check reads the area.

Slack against the sign-off, by cause
------------------------------------

Run
~~~

``make views-gap THREADS=4`` at commit 2a8b7d2, with ``VIEWS_GAP_SIGNOFF``
naming a link in the build folder to the sign-off outputs of release run
r10, on the build of run r10: both revisions' routed layouts and hand-off
views, and the reader's logs of ``make handoff-read`` and ``make
eco-handoff-read`` run again at commit 2324b5b on that build (they gave the
slacks of the table above). The sign-off reports name the routed DEFs with
the checksums of the build's own files (base a72e1def6380, ECO revision
3625a3892229), so both timed the same layout. 64 sta sessions (OpenSTA
3.1.0), four at a time with one thread each, took about 9 minutes on the
shared machine. ``make views-gap-broken`` at the same commit: 5 cases
passed, 0 failed (below).

Method
~~~~~~

``flow/views_gap.tcl`` times the hand-off netlist ``lmx.v`` in sta with one
set of constraints and one set of parasitics. ``flow/views_gap.py`` runs it
from the reader's inputs to the sign-off's, one input changed at a time in
the order below, so that the parts add up to the difference between the
reader's worst slack and the sign-off command's:

- session: the reader's own session (the libraries of all three corners,
  each hand-off SPEF read once by name, a scene a corner), then a session
  with only the corner's libraries and the corner's hand-off SPEF. The
  script's copy of the reader's session gives the reader's logged slacks in
  all 24 rows, or the script fails.
- extraction: the hand-off SPEF, then the sign-off's own extraction with the
  hand-off SPEF's units (C_UNIT 1 PF).
- RC corner: the sign-off's SPEF of the corner with its own units. The
  sign-off writes C_UNIT 1.12 PF at the slow corner, 1 PF at the typical
  and 0.88 PF at the fast one; by ``cmp``, the base's three files differ
  only in that line.
- constraints: the hand-off SDC of the mode, then the sign-off's effective
  SDC of the mode and corner. Compared line by line (2,675 lines each,
  numbers to four decimals, loads in one unit), the two differ only in the
  reference registers of the port budgets, in every mode and corner of
  both revisions: clocks, uncertainty, derates, case analysis, the
  ``sg13g2_buf_4`` drivers of all 576 input ports, loads and propagated
  clocks are the same.
- remainder: the sign-off command's figure (its ``report.json``) minus the
  last step.

The column "(alone)" is the constraints' part on the hand-off SPEF: the
sign-off's effective SDC against the hand-off SDC, both timed on the
hand-off SPEF in a session of the corner alone.

.. table:: Worst slack, hand-off reading and sign-off, and the parts of the difference (ns), make views-gap at 2a8b7d2

   ========  =====  ======  =====  =======  =======  ==========  =========  ===========  =======  =========  ========  ==========
   revision  mode   corner  check  views    session  extraction  RC corner  constraints  (alone)  remainder  sign-off  difference
   ========  =====  ======  =====  =======  =======  ==========  =========  ===========  =======  =========  ========  ==========
   lmx       func   slow    setup  +0.618   +0.000   +0.000      -0.049     +0.000       +0.000   +0.000     +0.569    -0.049
   lmx       func   slow    hold   +0.214   +0.000   +0.033      +0.028     +0.000       +0.000   +0.000     +0.276    +0.062
   lmx       func   typ     setup  +2.194   -0.028   -0.012      +0.000     +0.002       -0.016   +0.000     +2.155    -0.039
   lmx       func   typ     hold   +0.151   +0.009   +0.020      +0.000     +0.000       +0.000   +0.000     +0.179    +0.028
   lmx       func   fast    setup  +2.724   +0.000   -0.019      +0.033     -0.011       +0.001   +0.000     +2.727    +0.003
   lmx       func   fast    hold   +0.105   +0.000   -0.003      -0.010     +0.000       -0.001   +0.000     +0.092    -0.013
   lmx       shift  slow    setup  +13.714  +0.000   +0.004      -0.159     +0.000       +0.000   +0.000     +13.560   -0.155
   lmx       shift  slow    hold   +0.214   +0.000   +0.033      +0.028     +0.000       +0.000   +0.000     +0.276    +0.062
   lmx       shift  typ     setup  +16.109  -0.074   -0.012      +0.000     +0.000       +0.000   +0.000     +16.023   -0.086
   lmx       shift  typ     hold   +0.151   +0.009   +0.020      +0.000     +0.000       +0.000   +0.000     +0.179    +0.028
   lmx       shift  fast    setup  +17.406  +0.000   -0.021      +0.062     +0.000       +0.000   +0.000     +17.447   +0.042
   lmx       shift  fast    hold   +0.105   +0.000   -0.003      -0.010     +0.000       -0.001   +0.000     +0.092    -0.013
   lmx_eco   func   slow    setup  +0.618   +0.000   +0.000      -0.049     +0.000       +0.000   +0.000     +0.569    -0.049
   lmx_eco   func   slow    hold   +0.214   +0.000   +0.033      +0.029     +0.000       +0.000   +0.000     +0.277    +0.063
   lmx_eco   func   typ     setup  +1.721   -0.033   -0.004      +0.000     +0.001       +0.006   +0.000     +1.685    -0.035
   lmx_eco   func   typ     hold   +0.151   +0.009   +0.020      +0.000     +0.000       +0.000   +0.000     +0.179    +0.028
   lmx_eco   func   fast    setup  +2.268   +0.000   -0.010      +0.021     -0.011       +0.014   +0.000     +2.269    +0.001
   lmx_eco   func   fast    hold   +0.105   +0.000   -0.003      -0.010     +0.000       -0.013   +0.000     +0.092    -0.013
   lmx_eco   shift  slow    setup  +13.714  +0.000   +0.004      -0.159     +0.000       +0.000   +0.000     +13.560   -0.155
   lmx_eco   shift  slow    hold   +0.214   +0.000   +0.033      +0.029     +0.000       +0.000   +0.000     +0.277    +0.063
   lmx_eco   shift  typ     setup  +16.109  -0.074   -0.012      +0.000     +0.000       +0.000   +0.000     +16.023   -0.086
   lmx_eco   shift  typ     hold   +0.151   +0.009   +0.020      +0.000     +0.000       +0.000   +0.000     +0.179    +0.028
   lmx_eco   shift  fast    setup  +17.406  +0.000   -0.021      +0.062     +0.000       +0.000   +0.000     +17.447   +0.042
   lmx_eco   shift  fast    hold   +0.105   +0.000   -0.003      -0.010     +0.000       -0.013   +0.000     +0.092    -0.013
   ========  =====  ======  =====  =======  =======  ==========  =========  ===========  =======  =========  ========  ==========

The remainder is 0.000000 ns in all 24 rows: sta on the hand-off netlist
with the sign-off's SPEF and effective constraints gives the sign-off's own
figures to 0.000001 ns, so no other cause (corner
libraries, derates, port drivers, clock propagation, the sign-off's
openroad session on its own database) is left. The settings that decide
which checks count were the same in every session, as the sign-off sets
them: on-chip variation, clock reconvergence pessimism removal, recovery
and removal checks and clock gating checks on.

RC corner
~~~~~~~~~

The largest part. The hand-off's slow and fast SPEF carry one extraction at
C_UNIT 1 PF; the sign-off scales every capacitance by 1.12 at the slow
corner and by 0.88 at the fast one. The views therefore read the slow
corner faster and the fast corner slower than the sign-off. In setup the
part is -0.049 ns in func at the slow corner (an SRAM read into a prefetch
entry), -0.159 ns in shift at the slow corner (the recovery path from
``rst_n``, bound there by a 20 ns maximum delay), and +0.033 and +0.062 ns
at the fast corner (ECO revision +0.021 and +0.062 ns). In hold it is
+0.028 ns (ECO revision +0.029 ns) at the slow corner and -0.010 ns at the
fast corner, where hold binds.

Extraction
~~~~~~~~~~

The flow extracts in its final stage with laypnr's ``extract_parasitics``;
the sign-off extracts again with OpenROAD's, from the same rules file, with
the cut layers' resistances set to those of the technology LEF. Over the
42,205 nets both files hold, the script sums the capacitance and the
resistor values of the hand-off slow SPEF and of the sign-off's typical one
(C_UNIT 1 PF):

- base: 566.420 pF and 557.771 pF (-1.5%); 2,328.9 kohm and 8,529.7 kohm
  (3.66 times)
- ECO revision: 570.918 pF and 562.261 pF (-1.5%); 2,348.2 kohm and
  8,553.6 kohm (3.64 times)

Read in the two base files outside the script, the net ``link_valid``,
whose route has one Via1 and one Via2 (20 ohm each in the technology LEF)
and 10 um of Metal3, has one resistor of 8.643 ohm in the hand-off SPEF and
of 44.796 ohm in the sign-off's. Whether the flow's extractor leaves out
the via resistance on every net was not checked. The part is +0.033 ns of
hold at the slow corner and +0.020 ns at the typical one, -0.003 ns at the
fast one, and -0.021 to +0.004 ns of setup.

Constraints: reference registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off constraints take ``g_enc[5].u_enc.word[12]$_DFFE_PP0P_/CLK``
for ``clk`` and ``u_regs.credit_limit[11]$_DFFE_PP0P_/CLK`` for ``aclk`` at
every corner; the sign-off takes the register nearest the mean arrival of
each corner on its own SPEF. Their arrivals on the sign-off's SPEF, func
mode (shift takes the same registers, with the same arrivals):

.. table:: Reference registers of the port budgets, func mode, and their clock arrival on the sign-off's SPEF (ns), make views-gap at 2a8b7d2

   ========  =====  ======  =====  =======================================  =======  ==========================================================  =======  ==========
   revision  mode   corner  clock  hand-off register                        arrival  sign-off register                                           arrival  difference
   ========  =====  ======  =====  =======================================  =======  ==========================================================  =======  ==========
   lmx       func   slow    aclk   u_regs.credit_limit[11]$_DFFE_PP0P_/CLK  1.613    u_regs.credit_limit[37]$_DFFE_PP0P_/CLK                     1.611    +0.001
   lmx       func   slow    clk    g_enc[5].u_enc.word[12]$_DFFE_PP0P_/CLK  1.665    g_wide[3].u_seg.held[101]$_DFF_PP0_/CLK                     1.638    +0.027
   lmx       func   typ     aclk   u_regs.credit_limit[11]$_DFFE_PP0P_/CLK  1.023    u_regs.credit_limit[26]$_DFFE_PP0P_/CLK                     1.024    -0.002
   lmx       func   typ     clk    g_enc[5].u_enc.word[12]$_DFFE_PP0P_/CLK  1.061    g_wide[1].u_seg.held[51]$_DFF_PP0_/CLK                      1.059    +0.002
   lmx       func   fast    aclk   u_regs.credit_limit[11]$_DFFE_PP0P_/CLK  0.697    u_regs.token_rate[12]$_DFFE_PP0P_/CLK                       0.700    -0.003
   lmx       func   fast    clk    g_enc[5].u_enc.word[12]$_DFFE_PP0P_/CLK  0.717    g_prefetch[3].u_prefetch.g_entry[1].data[57]$_DFF_PP0_/CLK  0.727    -0.010
   lmx_eco   func   slow    aclk   u_regs.credit_limit[11]$_DFFE_PP0P_/CLK  1.613    u_regs.credit_limit[37]$_DFFE_PP0P_/CLK                     1.611    +0.001
   lmx_eco   func   slow    clk    g_enc[5].u_enc.word[12]$_DFFE_PP0P_/CLK  1.665    g_words[3].u_words.count[19]$_DFFE_PP0P_/CLK                1.638    +0.026
   lmx_eco   func   typ     aclk   u_regs.credit_limit[11]$_DFFE_PP0P_/CLK  1.023    u_regs.credit_limit[26]$_DFFE_PP0P_/CLK                     1.024    -0.002
   lmx_eco   func   typ     clk    g_enc[5].u_enc.word[12]$_DFFE_PP0P_/CLK  1.061    g_narrow[5].u_skid.spare_beat[32]$_DFF_PP0_/CLK             1.059    +0.001
   lmx_eco   func   fast    aclk   u_regs.credit_limit[11]$_DFFE_PP0P_/CLK  0.697    u_regs.token_rate[12]$_DFFE_PP0P_/CLK                       0.700    -0.003
   lmx_eco   func   fast    clk    g_enc[5].u_enc.word[12]$_DFFE_PP0P_/CLK  0.717    g_queue_sp[4].u_queue.read_index[2]$_DFFE_PP0P_/CLK         0.727    -0.010
   ========  =====  ======  =====  =======================================  =======  ==========================================================  =======  ==========

A later reference register moves both the input and the output budgets
later: at the slow corner the hand-off constraints take 0.027 ns from the
setup slack of input paths and add it to that of output paths, and at the
fast corner the reverse, by 0.010 ns. On the worst slack this is
+0.002 ns (ECO revision +0.001 ns) in func setup at the typical corner and
-0.011 ns at the fast one, and nothing elsewhere. The port paths alone
differ more, with the parasitics' parts included:

.. table:: Worst slack of port paths in sta, one corner a session, on the hand-off's inputs and on the sign-off's (ns), make views-gap at 2a8b7d2

   ========  =====  ======  =====  ========  ========  ==========
   revision  mode   corner  check  hand-off  sign-off  difference
   ========  =====  ======  =====  ========  ========  ==========
   lmx       func   slow    setup  +1.239    +1.174    -0.066
   lmx       func   slow    hold   +0.358    +0.344    -0.014
   lmx       func   typ     setup  +2.165    +2.155    -0.010
   lmx       func   typ     hold   +0.201    +0.197    -0.004
   lmx       func   fast    setup  +2.724    +2.727    +0.003
   lmx       func   fast    hold   +0.105    +0.104    -0.001
   lmx       shift  slow    setup  +13.714   +13.560   -0.155
   lmx       shift  slow    hold   +0.358    +0.344    -0.014
   lmx       shift  typ     setup  +16.035   +16.023   -0.012
   lmx       shift  typ     hold   +0.201    +0.197    -0.004
   lmx       shift  fast    setup  +17.406   +17.447   +0.042
   lmx       shift  fast    hold   +0.105    +0.104    -0.001
   lmx_eco   func   slow    setup  +0.687    +0.682    -0.005
   lmx_eco   func   slow    hold   +0.358    +0.345    -0.014
   lmx_eco   func   typ     setup  +1.688    +1.685    -0.003
   lmx_eco   func   typ     hold   +0.201    +0.198    -0.004
   lmx_eco   func   fast    setup  +2.268    +2.269    +0.001
   lmx_eco   func   fast    hold   +0.105    +0.104    -0.001
   lmx_eco   shift  slow    setup  +13.714   +13.560   -0.155
   lmx_eco   shift  slow    hold   +0.358    +0.345    -0.014
   lmx_eco   shift  typ     setup  +16.035   +16.023   -0.012
   lmx_eco   shift  typ     hold   +0.201    +0.198    -0.004
   lmx_eco   shift  fast    setup  +17.406   +17.447   +0.042
   lmx_eco   shift  fast    hold   +0.105    +0.104    -0.001
   ========  =====  ======  =====  ========  ========  ==========

The hand-off constraints are written by ``flow/handoff.tcl`` in a laypnr
session of their own (``build/lmx/6_final/handoff_func.log``), which reads
the slow libraries and no SPEF, so the laypnr branch of the sign-off's
procedure ``at_mean_arrival`` ranked the registers on clock arrivals
without wire parasitics, at the slow corner alone. A laypnr session outside
``make views-gap``, on the base's final database with the functional
constraints' clocks, derates, case analysis, drivers and loads picked the
same two registers; with the flow's slow SPEF read first it picked
``g_prefetch[7].u_prefetch.g_entry[1].data[61]$_DFF_PP0_/CLK`` and
``u_regs.region_size[25]$_DFFE_PP0P_/CLK`` instead.

Session: the reader's typical scene
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reader reads ``lmx.slow.spef`` once, named ``slow``, and gives it to
both the slow and the typical scene. In that session the typical scene's
worst slacks differ from those of a session with the typical libraries
alone; read a second time under a name of its own for the typical scene,
the same file gives the one-corner figures exactly. The slow and fast
scenes are not affected:

.. table:: The session's part at the typical corner: the typical scene sharing the SPEF read as slow, and the rest (ns), make views-gap at 2a8b7d2

   ========  =====  ======  =====  =======  ===========  ======
   revision  mode   corner  check  session  shared SPEF  rest
   ========  =====  ======  =====  =======  ===========  ======
   lmx       func   typ     setup  -0.028   -0.028       +0.000
   lmx       func   typ     hold   +0.009   +0.009       +0.000
   lmx       shift  typ     setup  -0.074   -0.074       +0.000
   lmx       shift  typ     hold   +0.009   +0.009       +0.000
   lmx_eco   func   typ     setup  -0.033   -0.033       +0.000
   lmx_eco   func   typ     hold   +0.009   +0.009       +0.000
   lmx_eco   shift  typ     setup  -0.074   -0.074       +0.000
   lmx_eco   shift  typ     hold   +0.009   +0.009       +0.000
   ========  =====  ======  =====  =======  ===========  ======

The reader's typical-corner figures are therefore up to 0.074 ns low in
setup and 0.009 ns high in hold from its own session. The reader was not
changed.

Timing models, one corner a session
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each corner's timing model is written in a session of its own with only
that corner's libraries loaded: ``build/lmx/6_final/handoff_slow.log``,
``handoff_typ.log`` and ``handoff_fast.log``, and the same three files in
``build/lmx_eco/3_final/``, each list the three Liberty files of their
corner (the cell library and the two SRAM models) and no other, and
``make views-gap`` checks this in every run. The fast model's session reads
``lmx.fast.spef``, the slow and typical ones ``lmx.slow.spef``, so the
models carry the flow's extraction without the sign-off's corner scale of
capacitance. How much that moves the models' arcs against the sign-off was
not measured.

The comparison's test
~~~~~~~~~~~~~~~~~~~~~

``make views-gap-broken`` runs the comparison on copies of the base
revision's inputs, each with one fault, beside links to the intact ones.
Each made it fail with the line below; 5 cases passed, 0 failed.

.. table:: Faulty inputs and the comparison's line

   ==================  ====================================  ==============================================
   case                fault                                 line (after ``views-gap: cannot run:``)
   ==================  ====================================  ==============================================
   effective-missing   no effective SDC of func at the slow  no ``.../timing/func/slow_1p08V_125C/``
                       corner                                ``effective.sdc`` (sign-off constraints)
   model-libs          the fast model's session log with a   model session fast (...) reads 4 libraries:
                       slow library read too                 1 of another corner or repeated ...
   layout              the sign-off report with another      the sign-off timed another layout: ...
                       checksum of the routed DEF
   reader-figure       the reader's func slow setup 0.010    lmx func slow setup: the reader's session
                       ns higher                             here gives +0.617731 ns, the reader's log
                                                             +0.628 ns
   spef-net            the sign-off's slow SPEF without the  session lmx.func.slow.rc failed ...: scene
                       net ``link_valid``                    default: the SPEF leaves out the driver ...
   ==================  ====================================  ==============================================

Not done
~~~~~~~~

The top level's timing with the Liberty models was not compared with the
sign-off. ``make views-gap`` is not part of ``make signoff``; it needs the
sign-off's outputs of the same layout and the reader's logs, and fails
without them.

Faulty copies
-------------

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
-----------

None found: no view was changed, and the flow's hand-off recipes were not
edited. The comparison by cause finds no fault in a view's content either,
and names two weaknesses in how the views are made and read: the hand-off
constraints' reference registers are picked without parasitics, at the
slow corner alone, and the reader's typical scene shares the SPEF read for
the slow one.
