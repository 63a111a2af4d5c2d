======================================================
r08: sign-off logic checks on the global-route netlist
======================================================

With detailed routing unfinished, the logic and gate-level checks of
``signoff run`` were run on the database of r06, through a copy of the
configuration whose ``odb`` names ``5_1_grt.odb`` and which has no GDS. These
checks read only the netlists, so they hold for the routed design as long as
detailed routing changes no cell.

.. code-block:: text

   PASS  size         2 of 2 items passed, 67 s
   FAIL  structure    4 of 6 items passed, 76 s
           fail constant_output: 12 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_bresp[1], s_axi_rdata[16], s_axi_rdata[19], s_axi_rdata[20] and 7 more
           fail unread_input: 22 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1], s_axi_wdata[16] and 17 more
   PASS  crossings    2 of 2 items passed, 192 s
   PASS  equiv        6 of 6 items passed, 210 s
           note: compared only with scan_en = 0
   PASS  gatesim      20 of 20 items passed, 459 s
   PASS  rtl          7 of 7 items passed, 814 s
           note: not a full proof: 4 of 50258 compare points rest on 20000 random cycles (u_accumulate.g_position[0].partial_stage1[1][19], ...

The structure misses are the register map's own: every response is OKAY,
eight read-data bits are 0 in every register, and the address bits 1:0 and
the upper half of the write data and strobes are never read. They are listed
in the configuration with that reason, and a second run of structure then
passed (7 of 7 items). Gate-level simulation passed all ten bench runs on the
synthesized netlist and on the netlist with scan, clock tree and hold buffers,
from three random starts and from all ones. Equivalence of that netlist with
the synthesized one holds with ``scan_en`` at 0, and the check against the RTL
proved 50,254 of 50,258 compare points. The other four, one carry-save bit of
the accumulate tree in each position, rest on 20,000 random cycles.

The project's own shift simulation (``scripts/scan_shift.sh``) ran on the same
database, with the hold buffers on the scan links in place:

.. code-block:: text

   scan_shift: chain 0 2235 flops, scan_out inverted 1
   scan_shift: chain 7 585 flops, scan_out inverted 1
   scan_shift: PASS 8 chains, 256 bits each, after 2492 shift edges
