Fill of all four layouts
========================

This record gives the fill of the four layouts as the sign-off now judges
them: the base (DEF 22de298a), its ECO revision (62404eac), the four-engine
derivative (a1878098) and the derivative's ECO revision (755606c2), whose
routed DEFs are those of release 1.2.1 and did not change. It follows run
record 18, whose fill left the derivative under M2.j and M3.j, and covers
the ECO revisions' fill, the timing bound of all four layouts in both
modes, the masks that the derivative's ECO revision changes with fill, and
the kit's density and extra rules on the filled GDS files, and the whole
sign-off of each filled layout. Figures are from the work tree at commits
e2101cc to 809573a, as each section says; no release run has judged the
filled layouts yet.

Shapes
------

Run record 18's fill offered five sizes (5 x 2, 5 x 1, 3 x 1, 2 x 1 and
1 x 1 um). The fill command orients each shape along its layer's routing
direction, so the gaps between wires, 1.84 to 5.84 um wide where a shape of
1 to 5 um fits at 0.42 um on either side, were filled with shapes that
left up to 3 um of each gap empty. scripts/fill_rules.py now offers every
size from 5 x 5 down to 1 x 1 um in steps of 1 um, largest first (fifteen
sizes, MFil.a1 and MFil.a2), with the same spacings. Trials on the
derivative's final database (fill stage alone, about 30 s each):

========================================  ======  ======  ======  ======
Shapes offered                            Metal2  Metal3  Metal4  Metal5
                                          fill    fill    fill    fill
========================================  ======  ======  ======  ======
five sizes up to 5 x 2 (record 18)        19.19%  15.83%  22.62%  22.16%
the same with each one turned too         19.19%  15.83%  22.62%  22.16%
5 x 5, 5 x 4, 5 x 3 added                 20.66%  16.79%  24.00%  25.10%
fifteen sizes from 5 x 5 to 1 x 1         21.73%  17.38%  24.56%  25.34%
========================================  ======  ======  ======  ======

Turned shapes gave the same fill shape for shape, which is how the command
was seen to orient them. With fifteen sizes the derivative's Metal2 and
Metal3 pass M2.j and M3.j; nothing of the routed layouts changed, so no new
routing was needed.

Fill and density
----------------

`make fill density`, `make eco-fill eco-density` and the derivative's
`make e4-fill e4-density`, `make e4-eco-fill e4-eco-density`. The fill
stage of the base and the derivative took 4 and 6 minutes; each ECO
revision's fill (flow/fill_eco.tcl, below) about 2 minutes. Fill added, as
a share of the die (GatPoly net of what the Activ fill takes out):

==========  ======  ==========
Layer       Base    Derivative
==========  ======  ==========
Activ       3.39%   3.42%
GatPoly     1.01%   0.93%
Metal1      19.09%  17.46%
Metal2      25.89%  21.73%
Metal3      19.36%  17.38%
Metal4      25.74%  24.56%
Metal5      26.64%  25.34%
TopMetal1   40.17%  40.40%
==========  ======  ==========

Global density before and after fill (scripts/density.py), against the
kit's limits:

==========  ==========  ============  ============  ============  ============
Layer       Limits (%)  Base          ECO           Derivative    Deriv. ECO
                        before/after  before/after  before/after  before/after
==========  ==========  ============  ============  ============  ============
Activ       35 to 55    33.50/36.89   33.51/36.90   33.35/36.77   33.35/36.77
GatPoly     15 or more  19.36/20.37   19.35/20.36   18.02/18.95   18.02/18.95
Metal1      35 to 60    28.48/47.56   28.50/47.54   29.29/46.75   29.29/46.75
Metal2      35 to 60    13.09/38.97   13.10/38.88   14.24/35.98   14.28/35.85
Metal3      35 to 60    17.61/36.97   17.64/36.88   17.99/35.37   18.08/35.20
Metal4      35 to 60    15.72/41.45   15.75/41.33   15.92/40.48   15.92/40.48
Metal5      35 to 60    17.48/44.12   17.54/43.84   17.29/42.64   17.29/42.64
TopMetal1   25 to 70    2.94/43.11    2.94/43.11    2.86/43.26    2.86/43.26
TopMetal2   25 to 70    0.00/0.00     0.00/0.00     0.00/0.00     0.00/0.00
==========  ==========  ============  ============  ============  ============

Before fill every layout fails AFil.g, M1.j to M5.j, M2Fil.h to M5Fil.h,
TM1.c and TM2.c. After fill each fails TM2.c alone (TopMetal2 is the
chip's). The 800 um windows after fill lie within their limits on every
layer; the lowest are Metal4 at 27.13% and Activ at 28.58% (derivative and
its ECO revision) and Metal3 at 31.96% (base ECO revision), against 25%.
The least margin over a global limit is the derivative ECO revision's
Metal3, 0.20%.

The filled GDS files, written without time stamps, repeated byte for byte
in a second run of each stage: base 192ee3c4, base ECO 9dbfb83e,
derivative 449aef63, derivative ECO 428d6e6c.

ECO revisions' fill
-------------------

flow/fill_eco.tcl reads the ECO revision's final database, places every
fill shape of its base layout's filled DEF in it, and takes out the shapes
within the fill spacing of the nets whose wiring the ECO changed and of
the cells that it added, moved or resized (scripts/def_net_changes.py
lists both from the two final DEFs): 0.42 um on Metal1 to Metal5, the wide
spaces of fill.tcl where the net is a clock net or a listed one, a via's
outline on both its metal layers, and a cell's outline on each layer of
its pins and obstructions. Fill would be added again only where a density
rule then fails; none did, so none was added.

The first version took out fill near changed wiring alone. The sign-off's
density run of the base's ECO revision (main rules and density, below)
then failed M1Fil.c with 4 markers near (1145.3, 326.9) um: the base's
Metal1 fill lies over filler cells between the rails, and the ECO put new
cells in some of those places. The cells' outlines were added to the
keep-out (commit 5dd4a80), which took 25 more Metal1 shapes out; the
derivative's ECO revision changes no cell, and its filled GDS stayed
428d6e6c byte for byte.

======================  ============  =======  =======  =======  =======  =======
Layout                  Changed nets  Metal1   Metal2   Metal3   Metal4   Metal5
======================  ============  =======  =======  =======  =======  =======
base ECO revision       341           157      515      532      450      765
derivative ECO          769           0        1,273    1,351    0        0
======================  ============  =======  =======  =======  =======  =======

(fill shapes of the base layout taken out, by layer; GatPoly, TopMetal1 and
the Activ fill are the base's on both. The base's ECO revision also has
194 cells added, moved or resized: its 113 new cells and 81 fillers.)

Masks with fill
---------------

`make e4-eco-compare-masks-fill` (scripts/compare_masks.py, 53 s) on the
derivative's and its ECO revision's filled GDS files::

   compare_masks: changed Metal2 drawing (10/0), XOR 3348.700 um2
   compare_masks: changed Metal2 fill (10/22), XOR 6683.000 um2
   compare_masks: changed Via1 (19/0), XOR 23.326 um2
   compare_masks: changed Via2 (29/0), XOR 149.325 um2
   compare_masks: changed Metal3 drawing (30/0), XOR 8030.566 um2
   compare_masks: changed Metal3 fill (30/22), XOR 10326.000 um2
   compare_masks: 6 of 42 layers changed, placed cells identical, 53.2 s

The masks to remake are Via1, Metal2, Via2 and Metal3, as without fill
(record 15): the fill changes only on the two metal layers that the ECO
wires, and every other layer, its fill included, is the derivative's. The
base's ECO revision adds 113 cells and wires on Metal1 to Metal5, and
`make eco-compare-masks-fill` finds 21 of 41 layers changed, the front end
among them, as that revision was never meant to keep masks.

Timing with fill
----------------

The sign-off still times the unfilled DEF, since its extraction reads no
fill from the database (record 18). `make fill-timing-modes` and its
variants bound each filled layout with its fill as a grounded net
(flow/fill_timing.tcl, the flow's extraction rules, the sign-off's
capacitance scaling of 1.12 at slow and 0.88 at fast); the bound now fails
when a worst slack falls under 0 ns:

=========================  ==========  ==========  ==========  ==========
Layout                     func setup  func hold   shift       shift hold
                           (slow)      (fast)      setup       (fast)
=========================  ==========  ==========  ==========  ==========
base                       +0.0171     +0.0613     +26.7284    +0.0613
base ECO revision          +0.0159     +0.0615     +26.7284    +0.0615
derivative                 +0.1144     +0.0589     +27.1147    +0.0589
derivative ECO revision    +0.1144     +0.0587     +27.1153    +0.0587
=========================  ==========  ==========  ==========  ==========

(ns.) The base keeps 0.0059 ns more setup slack than with record 18's
fill (+0.0112 ns); the derivative's ECO revision, which can resize
nothing, keeps +0.114 ns with the derivative's cells. The worst hold slack
is the same in both modes.

The sign-off itself, `signoff run --only slack` on configurations that
differ from the four layouts' configurations only in the DEF, whose fill
is a grounded special net (written by the bound's script with
`TIMING_WRITE_DEF`), passed all 39 items of each in both modes and
corners::

   base:            PASS  slack  39 of 39 items passed, 262 s
                    setup_slack_ns=0.017057 hold_slack_ns=0.076892
   ECO revision:    PASS  slack  39 of 39 items passed, 231 s
                    setup_slack_ns=0.015937 hold_slack_ns=0.077085
   derivative:      PASS  slack  39 of 39 items passed, 476 s
                    setup_slack_ns=0.11437 hold_slack_ns=0.063063
   derivative ECO:  PASS  slack  39 of 39 items passed, 418 s
                    setup_slack_ns=0.11437 hold_slack_ns=0.063007

Its setup slack equals the bound's to 0.1 ps on every layout; its hold
slack is 0.004 to 0.016 ns above the bound's. `make fill-timing
FILL_TIMING_MIN_SLACK=1.0` on the base failed as it should::

   FILL TIMING FAIL worst slack under 1.0 ns: slow max 0.0171, slow min 0.2384, fast min 0.0613

Fill in the sign-off
--------------------

The four configurations (signoff/salzburg_de.toml and the other three)
now name the filled GDS, so that every run's drc check holds it to the
database and runs the kit's main rules on it. The kit's fill rules fall to
three decks of the sign-off:

===========  =============================================================
Deck         Fill rules
===========  =============================================================
main         AFil.c, c1, d, e, j; GFil.d, e, i; M1Fil.a2 and c to
             M5Fil.a2 and c; TM1Fil.a1 and c (every run, releases too)
extra        AFil.a, a1, b, i; GFil.a, b, c, f, j; M1Fil.a1, b, d to
             M5Fil.a1, b, d; TM1Fil.a, b, d (signoff/NAME_extra.toml)
density      AFil.g to g3, GFil.g, M1.j and k to M5.j and k, M1Fil.h and k
             to M5Fil.h and k, TM1.c and d, TM2.c and d, LBE.i, Slt.i of
             each metal (signoff/NAME_density.toml)
===========  =============================================================

Density rules
-------------

`make density-rules` (`signoff run signoff/NAME_density.toml --only drc
--out build/density_rules/NAME -j 4`, one at a time, beside the extra
rules' runs):

==========================  ================  =======  ==================  ==============
Configuration               GDS (md5)         drc      open items          time
==========================  ================  =======  ==================  ==============
salzburg_de-density         192ee3c4          OPEN     rule/TM2.c          905 s
salzburg_de-eco-density     9dbfb83e          OPEN     rule/TM2.c          993 s
salzburg_de_e4-density      449aef63          OPEN     rule/TM2.c          1,602 s
salzburg_de_e4-eco-density  428d6e6c          OPEN     rule/TM2.c          1,260 s
==========================  ================  =======  ==================  ==============

Each ran 590 main rules and the density deck (3 of 4 items passed: the
GDS held to the database, its cells, the deck; TM2.c open under its
pending row), with SIGNOFF PARTIAL as the verdict of a run with `--only`.
The first run of the base ECO revision's configuration, on the fill made
before commit 5dd4a80, failed M1Fil.c besides (3 of 5 items, 885 s; see
above).

The deck's density table agreed with scripts/density.py on every layer
(base: Activ 36.89%, Metal2 38.97%, Metal3 36.97%, TopMetal2 0.00%). The
one open item is TM2.c, the pending row of signoff/pending, keyed to the
density configurations (`*-density:drc:rule/TM2.c`) and to no release
run.

Extra rules
-----------

The targets of `make extra-rules` (`signoff run signoff/NAME_extra.toml
--only drc`, the main rules and the extra ones, 862 KLayout rules in all),
two at a time: the base (its command run by hand, with its own `--out`,
and recorded by the same script) and the derivative at `-j 4`, then each ECO
revision at `-j 6` as a place came free. The base ECO revision's first run
was stopped when its fill changed (commit 5dd4a80) and run again on the new
GDS. Each result is recorded by scripts/extra_rules.py in
runs/extra_rules.csv:

=============================  ========  ====  =========  ========
Configuration                  GDS       drc   items      time
=============================  ========  ====  =========  ========
salzburg_de-extra              192ee3c4  pass  3 of 3     2,083 s
salzburg_de-eco-extra          9dbfb83e  pass  3 of 3     2,423 s
salzburg_de_e4-extra           449aef63  pass  3 of 3     3,289 s
salzburg_de_e4-eco-extra       428d6e6c  pass  3 of 3     3,363 s
=============================  ========  ====  =========  ========

No marker of any rule, so no fix and no 'tool:' row was needed. The
longest part of each run is the extra rules' first deck part (181 rules
on one core: 50 minutes on the derivative). `make extra-rules-check`
holds each GDS to its row, and fails on another md5 (`make
extra-rules-check-fault`, tests/cases/extra_rules/other_md5.csv)::

   EXTRA RULES FAIL signoff/salzburg_de_extra.toml: build/pnr/fill/6_fill.gds has md5 192ee3c428bed636ffee37d1ae3efbf7, the extra rules judged 00000000000000000000000000000000

Rebuilt from a clean checkout
-----------------------------

`make signoff` on a clean clone of commit 3d37dd9 built all four layouts
and their fill in 17 min 39 s (at `THREADS=8`, beside the base's and the
derivative's extra rules' runs) and stopped at its first release run, on
`--release --record`, which the sign-off refuses ("CI and releases
compare figures with the record; write it in a run of your own"); the
record runs are now a target of their own (`make record-runs`). The clone's
DEFs (22de298a, 62404eac, a1878098, 755606c2), base synthesis (29f0c679),
reference netlist (1a25027e) and four filled GDS files (192ee3c4,
50517fc3, 449aef63, 428d6e6c) equal the work tree's byte for byte.

Whole sign-off runs
-------------------

`signoff run signoff/NAME.toml --record` for each of the four
configurations on the work tree at commit 809573a (the commands of `make
record-runs`, one at a time, the first beside the last density runs), each
judging its filled GDS in its drc and lvs checks:

=====================  =======================  ==========  ==========  ========
Configuration          Verdict                  drc         lvs         run
=====================  =======================  ==========  ==========  ========
salzburg_de            SIGNOFF PASS, 30 passed  3 of 3      11 of 11    1,010 s
salzburg_de-eco        SIGNOFF PASS, 31 passed  3 of 3      11 of 11    1,033 s
salzburg_de_e4         SIGNOFF PASS, 30 passed  3 of 3      11 of 11    1,556 s
salzburg_de_e4-eco     SIGNOFF PASS, 31 passed  3 of 3      11 of 11    1,569 s
=====================  =======================  ==========  ==========  ========

The base's first run failed its rebuilt check alone (29 passed, its drc
and lvs checks among them), since the work tree's build folder lacked the
feed points file that `make sources` writes and `make signoff` makes
first; it was run again after `make sources`. Every figure equals release
1.2.1's and no row of runs/signoff.csv changed: the DEFs, netlists and
workload are those of 1.2.1, and the fill enters no recorded figure.

=====================  ==========  ==========  ==========
Configuration          Setup (ns)  Hold (ns)   Power (mW)
=====================  ==========  ==========  ==========
salzburg_de            +0.12515    +0.079714   81.119
salzburg_de-eco        +0.11726    +0.086022   81.239
salzburg_de_e4         +0.13155    +0.068569   98.297
salzburg_de_e4-eco     +0.13155    +0.068623   98.4
=====================  ==========  ==========  ==========

The ECO revisions' frozen checks passed on the filled layouts too (9 of 9
and 13 of 13 items). The file runs/signoff_report_fill.txt holds the last lines of
the density, extra rules' and whole runs.

Still open
----------

* Release 1.3: the release runs of the four filled configurations and
  `make signoff` from a clean checkout, with the density configurations
  and the extra rules' md5 check, have not run to their end; the whole
  runs above are not release runs.
* The sign-off's extraction reads no fill from the database, so its slack
  is that of the unfilled layout; the fill stays bounded as a grounded net
  (`make fill-timing-modes`) and by the sign-off's slack check on scratch
  configurations, which no release run repeats.
* TM2.c stays open in the density configurations by design: TopMetal2 is
  the chip's (integration notes, fill).
