# Hand-off views

Written by `make views` and `make vt-report` from the final database, and
copied here after each sign-off run. The `[[rebuilt]]` entries of the sign-off
configuration compare them with a fresh build. GDS, SPEF and the netlist are
built, not committed.
