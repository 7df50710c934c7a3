Release runs
============

This record holds the release runs of both revisions and one `make signoff`
from a clean checkout. The layouts are those of records 08 and 09 (commit
efb74a8); the later commits change documents, views and make rules, not the
layouts.

Release of the base
-------------------

`signoff run signoff/salzburg_de.toml --release` on commit b636b87:

::

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: density was not checked
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS salzburg_de: 31 passed; not applicable: frozen, levels, faults

The release applies the same bars as the whole run and adds the record
check (every main figure within 2% of runs/signoff.csv). It found nothing
open and added no item. It states plainly what it does not judge: the
kit's extra DRC rules (left out of a release of over 10,000 cells) and the
density rules (the layout has no metal fill).

Release of the ECO revision
---------------------------

`signoff run signoff/salzburg_de_eco.toml --release` on commit 8bf1a22:

::

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS salzburg_de-eco: 32 passed; not applicable: levels, faults

As for the base, the release found nothing open and added no item.

CI
--

`make check` on a clean clone of commit 8bf1a22 with an empty HOME, as CI
runs it: `checks: 24 passed, 0 failed` in 12 min 25 s.

make signoff from a clean checkout
----------------------------------

A clone of commit b636b87 with an empty build/ folder, outside CI:
`make signoff THREADS=8` built both revisions from the RTL to GDS, ran the
whole sign-off of each and then the project's checks, in 31 min 56 s of
wall time (220 min of CPU time). The base and ECO layouts it built are the
same, byte for byte in their DEF, as those signed off in records 08 and 09.

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS salzburg_de: 31 passed; not applicable: frozen, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS salzburg_de-eco: 32 passed; not applicable: levels, faults
   check_floorplan: all targets met
   SCAN PASS 16 chains, 800 shifts, 4553 bits checked
   SCAN PASS 16 chains, 802 shifts, 4579 bits checked
   compare_views: pin order and abstract equal

The record check reproduced runs/signoff.csv within its tolerance for both
revisions. Every project check passed, and each of their fault cases failed
as it must (floorplan, route checks, scan shift, four-state, both
equivalence chains and the view comparison).
