Release 1.2, in preparation
===========================

Release 1.2 lays the four-engine derivative out again with spare cells
(record 14) and adds its ECO revision, made from those spares by a change
of the metal and via masks alone (record 15). The base and ECO revisions
stay as released in 1.0.1: their synthesized netlists and DEFs rebuild byte
for byte from this release's sources (synthesis netlist md5 29f0c679, base
DEF 22de298a, ECO DEF 62404eac, the same as in records 08 to 13), and
their sign-off figures are those of records 08 and 09. Release 1.1's
derivative layout is superseded; release 1.1 builds from its release
commit, ce11cf5.

CI
--

`make check` on a clean clone of commit 52e8289 with an empty HOME, as CI
runs it (`env -i PATH=... HOME=/tmp/emptyhome CI=true bash .ci/run`):
`checks: 46 passed, 0 failed` in 22 min 20 s of wall time. For its first
12 minutes the end of the derivative ECO revision's whole sign-off and the
project's own ECO proof ran beside it. The derivative's layout took 13 min
22 s of it and the ECO layout 4 min 58 s, after which the ECO's four checks
ran side by side. The clone's final DEFs equal the signed-off ones byte for
byte (base 22de298a, derivative a1878098, derivative ECO 755606c2). An
earlier clone, of commit 8a0ec9e and with a whole sign-off beside it all
the way, took 34 min 11 s and failed only the spare map check, since that
commit did not yet hold doc/spare_map.rst.

Release runs and make signoff
-----------------------------

Not run yet: the release runs of the four configurations (`signoff run
--release`, which `make signoff` now runs) and `make signoff` from a clean
checkout. The derivative's whole sign-off with `--record` passes (run
record 14); the derivative ECO revision's fails on its equivalence check
(run record 15), which a release run would fail too.
