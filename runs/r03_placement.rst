============================
r03 and r04: placement at SS
============================

Both runs place the full design on the planned floorplan at 8 threads, with
the slow and fast corners loaded and ideal clocks. r03 has no scan. r04 swaps
every flip-flop to a scan flip-flop after the floorplan and stitches the eight
chains after the first global placement.

r03 missed setup at SS by 32 ps on six endpoints, all at the entry of the
local sums.

.. code-block:: text

   detailed place report_tns
   tns max -97.09
   detailed place report_wns
   wns max -31.67

The worst path starts at a border flag of the window (``state_edges[0]`` of
``g_alt[0].u_window``) and ends in a column sum of ``g_alt[0].u_mean``: 87 ps
of clock to output, about 190 ps through the buffered fanout of the flag to
144 multiplexers, and about 640 ps of multiplexer and adder. The scan
enable also reached its 16,000 loads unbuffered (2,528 ps of slew), because
buffer_ports and repair_design skip an input under case analysis. A hook before
the resizer now buffers it and lifts the case analysis for that stage.

r04 meets setup at SS with 13 ps to spare and no failing endpoint, so the RTL
was left as it is. The fanout of the border flags stays the first place to
look if the margin shrinks after routing.

.. code-block:: text

   detailed place report_wns
   wns max 0.00
   worst slack max 13.03
   Design area 26700 um^2 57% utilization.

.. list-table::
   :header-rows: 1

   * - Run
     - Scan
     - WNS at SS (ps)
     - TNS at SS (ps)
     - Utilization
   * - r03
     - no
     - -31.7
     - -97.1
     - 54%
   * - r04
     - 16,236 flops, 8 chains
     - 0 (worst +13.0)
     - 0
     - 57%

The scan swap adds about 1,150 um2 after the outline was sized, which moves
utilization from 54% to 57%.
