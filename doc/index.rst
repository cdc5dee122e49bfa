.. ===========================================================================
.. index.rst: list of the LMX documents
.. ===========================================================================

===================
LMX documentation
===================

LMX is the link multiplexer and scheduler of an automotive video serializer,
a flat block in IHP SG13G2 at 140 MHz. Its documents are listed below.

.. list-table:: Documents
   :header-rows: 1
   :widths: 35 65

   * - document
     - content
   * - `LMX interface specification <interface.html>`_
     - ports, link word, registers, scheduling rules and conflicts, as seen
       from outside the block
   * - `LMX design specification <plan.html>`_
     - pipeline, memories, grant and refill loops, clocks, reset, scan,
       floorplan, power grid and budgets
   * - `LMX design review <design_review.html>`_
     - findings of the design reviews and the model checks, their fixes,
       the runs that cover them and their state after the first sign-off
       run
   * - `LMX credit and pipeline protocol models <protocol_model.html>`_
     - model checks of the credit flow, the word order and the grant
       pipeline
   * - `LMX integration notes <integration.html>`_
     - clocks, reset, port budgets, pins, power, hand-off views and the ECO
       revision, for the chip's integrator
   * - `LMX release 1.0 <release.html>`_
     - both revisions' verdicts and figures, the project's checks, the
       hand-off views and the known weaknesses of the release

The documents are plain reStructuredText. ``python3 -m docutils FILE.rst
FILE.html`` renders each one.
