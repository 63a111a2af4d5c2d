# Retired ECO scripts

Copies of the clock ECO scripts of release 1.0, which the later layouts do not
need. They run only in the flow of commit c59c5c1 (tag `v1.0`): check out that
commit and run `make signoff`, whose `eco` and `trim` stages call them from
`flow/scripts/`. Nothing in this folder is read by the current flow, its
stage keys or CI.

| File | Stage at c59c5c1 | What it did |
|---|---|---|
| `eco_clock.tcl` | `eco`, sourced by `eco.tcl` | clock leaf moves of the first ECO on the routed database |
| `trim.tcl` | `trim`, after `eco` | registers moved to nearby leaves of their domain, own leaf buffers and branches for late registers, then setup and hold repair and a new route (runs r17 and r21) |
| `spef_drop_nets.py` | `eco` and `trim` | a SPEF copy without the edited nets, so that the timer estimates them |
