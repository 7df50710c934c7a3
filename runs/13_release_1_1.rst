Release 1.1
===========

Release 1.1 adds the four-engine derivative (record 12) to the base and ECO
revisions of release 1.0.1, which it leaves as released: their synthesized
netlists and every layout DEF rebuild byte for byte from this release's
sources, and their sign-off figures are those of records 08 and 09.

Release runs
------------

=================  ========  ===========================================  ===========
Configuration      Commit    Verdict                                      Wall time
=================  ========  ===========================================  ===========
base               d9f7af6   SIGNOFF PASS salzburg_de: 31 passed          15 min 7 s
ECO revision       5d5768b   SIGNOFF PASS salzburg_de-eco: 32 passed      16 min 13 s
derivative         ce11cf5   SIGNOFF PASS salzburg_de_e4: 31 passed       15 min 42 s
=================  ========  ===========================================  ===========

The three commits differ only in make rules of the project's own checks and
in documents, none of which the sign-off reads, so the three runs judge one
release. Lines of the derivative's run:

::

   PASS  clocks       16 of 16 items passed
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS salzburg_de_e4: 31 passed; not applicable: frozen, levels, faults

Each release run applies the whole run's bars and adds the record check
(every main figure within 2% of runs/signoff.csv). None found an item open
or added one. As in the earlier releases, the kit's extra DRC rules are
left out of a release of over 10,000 cells and density is not checked,
since the layouts have no metal fill.

CI
--

`make check` on a clean clone of commit 8843b68 with an empty HOME, as CI
runs it, with nothing else running: `checks: 37 passed, 0 failed` in
18 min 20 s of wall time (89 min of CPU time), the derivative's function
checks, layout through sizing and fill, early sign-off, scan shift and both
equivalence steps included.

make signoff from a clean checkout
----------------------------------

A clone of commit cf2719b with an empty build/ folder, outside CI, on the
15-core machine with nothing else running: `make signoff THREADS=8` built
all three configurations from the RTL to GDS, ran the whole sign-off of each
and then the project's own checks, in 51 min 43 s of wall time (362 min of
CPU time).

::

   SIGNOFF PASS salzburg_de: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS salzburg_de-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS salzburg_de_e4: 31 passed; not applicable: frozen, levels, faults

Each record check reproduced runs/signoff.csv within its tolerance (19, 20
and 19 items). Every own check passed and every fault case failed as it
must. The final DEFs it built equal, byte for byte, those signed off: base
and ECO revision as in records 08 and 09, derivative as in record 12, and
the base's synthesis netlist is unchanged.
