Release 1.3
===========

Release 1.3 signs off the four filled layouts of run record 19: the base
(DEF 22de298a), its ECO revision (62404eac), the four-engine derivative
(a1878098) and the derivative's ECO revision (755606c2). The RTL, the
synthesized netlists, the reference netlist and the four routed DEFs are
those of release 1.2.1; what changed is the fill stage after the final
routed database, the configurations that judge the filled GDS files, the
density and extra rules' configurations, and the own checks that go with
them (run record 19).

make signoff
------------

A clone of commit fc51862 with an empty build folder: `make signoff
THREADS=8` (two jobs, the default `SIGNOFF_JOBS=2`) ran with nothing else on
the 15-core machine and ended with exit status 0 after 2 h 20 min 59 s of
wall time (8,459 s; 50,652 s of user and 1,691 s of system CPU time, 14.3 GB
of peak resident memory in one process). Its phases, from the times of its
output files:

=====================================================  ===========  ========
Phase                                                  clock        time
=====================================================  ===========  ========
RTL to the four routed layouts and their fill          07:51-08:06  15 min
release runs, one after another, with the density      08:06-09:21  75 min
configurations one at a time beside them
own checks, fault cases and the extra rules' md5s      09:21-10:12  51 min
=====================================================  ===========  ========

Release 1.2.1's `make signoff`, without fill, took 1 h 40 min 27 s with
other runs beside it (run record 17).

Release runs
------------

Each configuration names its filled GDS (build/\*/fill/6_fill.gds), so
drc and lvs judged the fill (runs/signoff_report_release_1_3.txt)::

   SIGNOFF PASS salzburg_de: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS salzburg_de-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS salzburg_de_e4: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS salzburg_de_e4-eco: 32 passed; not applicable: levels, faults

==================  ======  ======  ======  ==========  ==========  ========
Configuration       drc     lvs     run     setup (ns)  hold (ns)   power
                                                                    (mW)
==================  ======  ======  ======  ==========  ==========  ========
salzburg_de         837 s   777 s   928 s   +0.125146   +0.079714   81.119
salzburg_de-eco     884 s   832 s   900 s   +0.117263   +0.086022   81.239
salzburg_de_e4      1,216   1,132   1,216   +0.131546   +0.068569   98.297
salzburg_de_e4-eco  1,444   1,369   1,444   +0.131546   +0.068623   98.400
==================  ======  ======  ======  ==========  ==========  ========

The run column is the time of each run's last timed item. Each record
check passed (19, 20, 19 and 20 items), and every figure of
runs/signoff.csv equals the release run's figure to the six digits that
the file keeps: slack, power, IR drop (0.232%, 0.232%, 0.216%, 0.216%),
cell and core areas, wire length, no drc or router violation. These are
release 1.2.1's figures: the sign-off's extraction reads no fill (run
record 18), and the fill's effect on timing is bounded below. In release
1.2.1, without fill, drc took 1,209 s, 991 s, 1,188 s and 1,147 s with other
runs beside it.

Density configurations
----------------------

Beside the release runs, `make density-rules` ran the kit's density rules
on each filled GDS (signoff/NAME_density.toml, `--only drc`), one at a
time. Each ended `SIGNOFF PARTIAL` with drc open on TM2.c alone, its
pending row (a global TopMetal2 density of 0.00% against 25%, which the
chip's TopMetal2 over the block must bring), and passed its other three
items: 844 s, 847 s, 1,266 s and 1,338 s.

Own checks
----------

Every own check passed and every fault case failed as it must, as in
release 1.2.1: 10 proofs ended EQUIVALENT, among them both parts of the
derivative ECO reference's split proof, and 6 fault proofs NOT-EQUIVALENT.
The fill checks gave run record 19's figures:

- The derivative ECO revision's masks with fill: Metal2 (drawn XOR
  3,348.7 um2, fill 6,683 um2), Via1, Via2 and Metal3 (drawn 8,030.6 um2,
  fill 10,326 um2) changed, 6 of 42 layers counted with fill and drawing
  apart; every other layer, fill included, is the derivative's. The base
  ECO revision, which adds cells, changes 21 of 41.
- The fill bound, fill as a grounded net, worst slack in ns:

  ==================  ========  =======  ========  =======
  Layout              func      func     shift     shift
                      setup     hold     setup     hold
  ==================  ========  =======  ========  =======
  base                +0.0171   +0.0613  +26.7284  +0.0613
  base ECO            +0.0159   +0.0615  +26.7284  +0.0615
  derivative          +0.1144   +0.0589  +27.1147  +0.0589
  derivative ECO      +0.1144   +0.0587  +27.1153  +0.0587
  ==================  ========  =======  ========  =======

- The four filled GDS files rebuilt with the md5 that the extra rules
  judged (runs/extra_rules.csv): base 192ee3c4, base ECO 9dbfb83e,
  derivative 449aef63, derivative ECO 428d6e6c; and the check refused a
  GDS of another md5.

The final DEFs equal the signed-off ones byte for byte (22de298a,
62404eac, a1878098, 755606c2), as do the base's synthesis netlist
(29f0c679) and the reference netlist (1a25027e).

What is not signed off
----------------------

TM2.c stays open in the density configurations, by design (signoff/pending):
the block draws no TopMetal2. The release runs leave out the kit's extra
rules and its density rules, which ran in configurations of their own
(run record 19 and above). The sign-off's slack is that of the unfilled
layout, bounded with fill by the project's own extraction.

Release 1.3 is the commit that adds this record. After commit fc51862,
whose sources the release runs used, it changes only run records and
documentation.
