# Hand-off views

Written by `make views` and `make vt-report` from the final database, and
copied here from the build that a sign-off run judges. The `[[rebuilt]]` entries of the sign-off
configuration compare them with a fresh build. GDS, SPEF and the netlist are
built, not committed.

The views here are from run r27, the build of commit ee241d0 (stages up to
placement from the clean build r26). The views of release 1.0 are in tag
`v1.0`.
