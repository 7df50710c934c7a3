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

`make check` on a clean clone of commit 8a0ec9e with an empty HOME, as CI
runs it (`env -i PATH=... HOME=/tmp/emptyhome CI=true bash .ci/run`), with
the whole sign-off of the derivative's ECO revision running beside it for
most of the time: `checks: 45 passed, 1 failed` in 34 min 11 s of wall
time. The one failure was the spare map check, since that commit did not
yet hold doc/spare_map.rst; the map that the script writes from the clone's
layouts equals the committed one. The clone's final DEFs equal the signed-off
ones byte for byte (base 22de298a, derivative a1878098, derivative ECO
755606c2). The derivative's layout took 23 min 29 s of it (about 10 min on
an otherwise idle machine, run record 14), and its ECO lane 316 s for the
ECO layout and then its four checks side by side. CI's time alone on the
machine was not measured; the 30-minute budget of the derivative's issue
is therefore not shown to hold, and CI's own limit of 180 minutes is far
off.

Release runs and make signoff
-----------------------------

Not run yet: the release runs of the four configurations (`signoff run
--release`, which `make signoff` now runs) and `make signoff` from a clean
checkout. The derivative's whole sign-off with `--record` passes (run
record 14), and the derivative ECO revision's is in run record 15.
