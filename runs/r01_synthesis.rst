============================
r01 and r02: first synthesis
============================

The first synthesis of the full RTL (ALTERNATES = 3) in the flow's settings
gave 96,549 cells, ten macros and 25,214 um2, of which 12,640 um2 are the
macros.

.. code-block:: text

   96549 2.52E+04 sucrose_mfnr
   Chip area for top module '\sucrose_mfnr': 25213.592980
     of which used for sequential elements: 4648.104000 (18.43%)

The count is about twice the plan's estimate of 50,000 cells. The kit's
flip-flops have only a QN output, so Yosys adds an inverter behind most of the
15,940 flip-flops (14,025 inverters), and the hand-written carry-save trees of
the distance, noise-model and normalize units add about 20,000 XNOR and MAJ
cells. The delay lines were then rewritten so that each stage holds the
complement of its input, which lets the QN-only flip-flops chain without
inverters. That removed about 3,000 inverters.

Both alternate counts were then synthesized with the same settings (r02):

.. list-table::
   :header-rows: 1

   * - ALTERNATES
     - Cells
     - Flip-flops
     - Macros
     - Area (um2)
   * - 2
     - 75,568
     - 13,094
     - 8
     - 19,938
   * - 3
     - 94,660
     - 16,400
     - 10
     - 25,272

ALTERNATES = 2 comes nearer to the estimate of 50,000 cells, but neither
value reaches it, and 2 would drop one frame of the burst and two of the ten
macros that the requirements fix. ALTERNATES stays at 3. Its 94,660 cells are
within the specification's planned size of 100,000 cells.
