# Hand-off views

Written by `make views` and `make vt-report` from the final database, and
copied here from the build that a sign-off run judges. The `[[rebuilt]]` entries of the sign-off
configuration compare them with a fresh build. GDS, SPEF and the netlist are
built, not committed.

The views here are those of run r33, the final database of the ECO of
commit 8e364f2 on the routed database of run r32; that layout is not signed
off (one `clocks` item). The views of releases 1.0 and 1.1 are in commits
c59c5c1 and 12b7efd.
