===============================================
r21: the clock trim did not repeat on a rebuild
===============================================

Run
---

A clean checkout of 05cdaaf was built by ``make signoff`` at 14 threads on another machine of the same kind.
Synthesis, placement, the clock tree, both routes and the whole ECO stage gave the figures of r09, r10 and r15 to
the last digit. The clock trim did not, and so the Liberty views and the Vt mix report of that build differ slightly
from the committed ones.

===========================================  ==================  ==================  ==================
figure                                       r17                 r19                 rebuild of 05cdaaf
===========================================  ==================  ==================  ==================
ECO, every figure of the r19 table           as r15              as r15              as r15
trim route: markers after iteration 0        24,030              24,030              24,112
trim, at the end: worst setup                +15.8 ps            +15.8 ps            +15.0 ps
trim, at the end: worst hold                 +4.1 ps             +4.1 ps             +4.0 ps
===========================================  ==================  ==================  ==================

The first difference lies at or before iteration 0 of the trim's route from the guides. The rebuild's trim log was
not at hand, so it is not known whether the clock edits, the 53 hold buffers of the first repair and the count of
changed nets still matched.

Cause
-----

The cause is not proven. It is most likely the order in which the incremental global router handles nets, and the
reasons follow.

The ECO and the trim route the block again in full, but from different starting states. The ECO's first round
takes out every wire and runs a full global route (``pre_drt.tcl``), which depends on the placement alone. The trim
starts the incremental global router in a fresh session on a routed database and then edits the netlist while the
router's callbacks are live:

.. code-block:: text

   trim.tcl:472   global_route -start_incremental
   trim.tcl:584   odb::dbInst_destroy $inst
   trim.tcl:585   odb::dbNet_destroy $net
   trim.tcl:689   global_route -end_incremental

The guides that its detailed route then uses are a mix. The nets that no edit touched keep the guides stored by the
ECO, and the changed nets get guides from this incremental route. The route runs with M2 and M3 cut to 0.50 and
0.40, so an incremental pass that overflows is likely, and the router then reroutes the nets that cross the
overflow as well. In the installed build (``openroad -version`` 26Q2) those nets are collected in sets ordered by
address, as its symbol table shows:

.. code-block:: text

   grt::GlobalRouter::getCongestionNets(std::set<odb::dbNet*, std::less<odb::dbNet*>, ...>&)
   grt::FastRouteCore::findNetsNearPosition(std::set<odb::dbNet*, std::less<odb::dbNet*>, ...>&, odb::Point const&, bool, int&)

Later OpenROAD sources hold these nets in ``odb::PtrSet``, which is ordered by database id. With an address order,
the nets can be rerouted in a different order when the heap is laid out differently, and a different guide for one
net changes the markers of the whole first iteration.

A session on the placed database of this design (2 threads) compared the address order of the nets with their id
order. It read both corners' libraries, the database and the constraints, timed the design on placement estimates,
and then created 4,000 buffers with nets and destroyed a third of them, as the trim and the repair do:

.. code-block:: text

   nets 95147, pointer order equals id order: 1
   after the edits, 98480 nets: pointer order equals id order: 0, 2304 positions differ

The address order was the same in six runs: twice as is, with 3 kB more environment, with address randomization off
(``setarch -R``), at one thread, and from a longer working folder. So at one or two threads the allocation repeats,
and what makes it differ at 14 threads on another machine was not shown. The ECO's second round uses the same
incremental router and repeated, so the hazard does not act on every run. This is why the cause stays "most
likely".

Other inputs examined
---------------------

None of these gives a different input to the trim when the ECO's outputs are the same.

- ``spef_drop_nets.py`` holds the names in a set, but it writes the nets in the SPEF's own order and reports missing
  names sorted. Five runs with ``PYTHONHASHSEED`` 0, 1, 2, 12345 and ``random`` on a synthetic SPEF of 200 nets
  (60 dropped, 4 missing), and one with the list reversed, gave the same output file and messages, byte for byte.
- The dictionaries in ``trim.tcl`` keep insertion order, and they are filled from ``getInsts`` and
  ``all_registers``, which follow the database. The changed-net list is written in that order.
- The trim reads no ``glob``, clock, file date, ``HOME``, ``TMPDIR`` or host name. OpenROAD runs with ``-no_init``,
  so no start-up file from the home folder is read. Tcl's ``format`` does not follow the locale.
- No step has a time limit. The stage keys hash file contents, so file dates decide nothing.
- The thread count was 14 on both machines.
- The constraints source ``/opt/signoff/sdc.tcl``, whose clock-arrival procedures pick the registers that the trim
  moves. No stage key hashes it. The ECO uses the same procedures and repeated to the last digit, so the file was
  most likely the same.

Less likely causes remain. Multi-threaded steps (``repair_timing``, detailed placement, the extraction in its own
session) could depend on scheduling, but the ECO ran all of them and repeated. The ECO's database and SPEF were
compared between the machines only through their reported figures. Guides stored by the ECO's second round could
therefore differ without changing any of its figures, and the trim routes every untouched net from those guides.

Fix
---

To repeat exactly, a flow must start every full detailed route from guides that a full global route made in the
same session, as the ECO's first round does. The trim's first round should run ``pre_drt.tcl`` after the wires are
taken out, and not rely on ``-start_incremental`` in a fresh session. That makes its start a function of the
placement alone, at the cost of one global route. A second round in the same session can stay incremental only with
a build whose router orders these nets by id.

The stage keys should also hash what the stages read from outside the checkout, namely the OpenROAD binary itself
(its version string names only the quarter), ``/opt/signoff/sdc.tcl`` and the platform files under ``$FLOW_HOME``.
Each stage should log a digest of its input database and SPEF, and the trim a digest of its changed-net list and of
the guides before the detailed route. A rebuild on another machine can then find its first difference without a
10-hour run.

Not checked
-----------

- No routed database is on this machine, so the trim was not run again and neither fix was tried.
- The rebuild's trim log was not compared line by line with r19's. This comparison covers the edits, the hold
  buffers, the count of changed nets and any overflow that the incremental route reported.
- The ECO's ``5_4_eco.odb`` and ``5_4_eco.spef`` were not compared byte for byte between the machines.
- Address order was tested at one and two threads only. The trim runs at 14.
