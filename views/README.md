# Hand-off views

Written by `make views` and `make vt-report` from the final database, and
copied here from the build that a sign-off run judges. The `[[rebuilt]]` entries of the sign-off
configuration compare them with a fresh build. GDS, SPEF and the netlist are
built, not committed.

The views here are those of run r34, a clean build of commit 74e9966 (flow
of commit a833235). The views of releases 1.0 and 1.1 are in commits c59c5c1
and 12b7efd.
