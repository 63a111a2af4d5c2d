# Hand-off views

Written by `make views` and `make vt-report` from the final database, and
copied here from the build that a sign-off run judges. The `[[rebuilt]]` entries of the sign-off
configuration compare them with a fresh build. GDS, SPEF and the netlist are
built, not committed.

The views here are release 1.1's: written by run r27, the build of commit
ee241d0, and equal to those of the clean build r28 of 12b7efd (tag `v1.1`),
whose `rebuilt` check passed 5 of 5. The views of release 1.0 are in tag
`v1.0`.
