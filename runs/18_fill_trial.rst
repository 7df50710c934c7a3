Fill trial
==========

A fill stage now follows the final routed database (flow/fill.tcl,
`make fill` and `make e4-fill`), with rules of the project's own
(scripts/fill_rules.py) and a density report (scripts/density.py,
`make density`). This record gives its first results on the base layout
(DEF 22de298a) and the four-engine derivative's (DEF a1878098). The sign-off
does not yet judge the filled layouts, and the ECO revisions have no fill:
the results below show three density rules and the base's timing still
missed, so the stage is not yet part of any release.

The stage
---------

The rules are the kit's filler rules (SG13G2 layout rules, sections 5.9,
5.18 and 5.23). The deck's own rule values are older on three rules that it
does not check (MFil.a1, MFil.b and AFil.b), and the manual's are used.

==============  ===========  ==========  ================  ==================================
Layer           Width (um)   Space (um)  To drawn (um)     Shapes (um)
==============  ===========  ==========  ================  ==================================
GatPoly         0.7 to 5.0   0.8         1.1               5 x 1.4, 2 x 0.7
Metal1 to 5     1.0 to 5.0   0.42        0.42 or more      5 x 2, 5 x 1, 3 x 1, 2 x 1, 1 x 1
TopMetal1       5.0 to 10.0  3.0         3.0               10 x 5, 5 x 5
==============  ===========  ==========  ================  ==================================

The density fill takes one rectangle and one set of rules a call, so the
stage runs four passes over rectangles cut from the die:

============  ===================  ================================  =======================================
Pass          Layers               Region                            Keep-outs
============  ===================  ================================  =======================================
front end     GatPoly              die less 1.1 um (GFil.d)          every row and SRAM, grown by 1.5 um
lower metal   Metal1 to Metal4     die less 0.42 um (MFil.c)         SRAM outlines grown by 0.42 um, pins
Metal5        Metal5               die less 0.42 um                  pins on Metal4 and Metal5
top metal     TopMetal1            die less 3.0 um (TM1Fil.c)        supply straps at 3.0 um, by the rules
============  ===================  ================================  =======================================

No nofill layer is drawn, and the stage stops on any fill below Metal5 that
touches an SRAM. A signal pin keeps 2.0 um of its layer and the layers next
to it free. The fill goes into the FILLS section of the filled database
and, with the filler datatype 22, into the top cell of the final GDS as
streamed (scripts/fill_gds.py), written without time stamps: two runs of
the base's stage gave the same file (md5 528c4256). TopMetal2 stays empty.

Fill and density
----------------

`make fill density` and `make e4-fill e4-density` on commit 4c1a61a's
layouts, fill 0.42 um from every drawn shape (3 and 5 minutes, under
2.5 GB). Fill added, as a share of the die:

==========  =========  ==========
Layer       Base       Derivative
==========  =========  ==========
GatPoly     3.58%      3.54%
Metal1      17.10%     15.43%
Metal2      22.79%     19.19%
Metal3      18.57%     16.66%
Metal4      27.30%     26.35%
Metal5      25.64%     24.31%
TopMetal1   40.17%     40.40%
==========  =========  ==========

Global density before and after fill, against the kit's limits:

==========  ===========  ===========  ===========  ===========  ===========
Layer       Limits (%)   Base before  Base after   Deriv.       Deriv.
                                                   before       after
==========  ===========  ===========  ===========  ===========  ===========
Activ       35 to 55     33.50        33.50        33.35        33.35
GatPoly     15 or more   19.36        22.94        18.02        21.56
Metal1      35 to 60     28.48        45.57        29.29        44.72
Metal2      35 to 60     13.09        35.87        14.24        33.44
Metal3      35 to 60     17.61        36.18        17.99        34.65
Metal4      35 to 60     15.72        43.02        15.92        42.26
Metal5      35 to 60     17.48        43.12        17.29        41.60
TopMetal1   25 to 70     2.94         43.11        2.86         43.26
TopMetal2   25 to 70     0.00         0.00         0.00         0.00
==========  ===========  ===========  ===========  ===========  ===========

The 800 um windows after fill lie within their limits on every layer
(Activ 25% to 65%, metals 25% to 75%); the lowest are Activ 30.21% and
Metal3 32.79% on the base, Activ 27.59% and Metal2 28.76% on the
derivative. The kit's density deck (`run_drc.py --density_only`, run by
hand on the same filled GDS files, 7 and 10 minutes at 4 threads) gives the
same figures and fails these rules after fill:

==========  ==========================  ======================================
Layout      Fails                       Cause
==========  ==========================  ======================================
base        AFil.g, TM2.c               no Activ fill; TopMetal2 is the chip's
derivative  AFil.g, M2.j, M3.j, TM2.c   the same, and Metal2 and Metal3 1.6%
                                        and 0.4% short
==========  ==========================  ======================================

Before fill, both layouts also fail M1.j to M5.j, M2Fil.h to M5Fil.h and
TM1.c. The flow's database has no Activ layer, so Activ fill has to be
drawn in the GDS alone; the base needs about 46,000 um2 more Activ. The
sign-off's drc check (`--only drc`, main rules, 11 minutes) passed on the
filled base: the GDS holds every shape of the database and the main deck
found no marker among the fill.

Fill and the sign-off's extraction
----------------------------------

`signoff run --only slack` on the base, with configurations that differ
from signoff/salzburg_de.toml only in the DEF (4 minutes each):

=================================================  ==========  ==========
DEF                                                Setup (ns)  Hold (ns)
=================================================  ==========  ==========
unfilled                                           +0.12515    +0.079714
fill in the FILLS section (0.42 um)                +0.12515    +0.079714
the same fill as shapes of a grounded special net  -0.074086   +0.067751
=================================================  ==========  ==========

The sign-off's extraction reads no fill from the FILLS section: its SPEF
files with and without that fill differ only in their date. It does read
shapes of a special net, so fill placed in the database as FILLS is never
timed. The bound below puts the fill on a grounded net in a scratch copy
(flow/fill_timing.tcl, `make fill-timing`), extracts it with the flow's
rules and times it with the sign-off's scaling of 1.12 at slow and 0.88 at
fast:

==========  =============  ==============  ==============  ===============
Layout      Fill distance  Setup slow      Hold fast       Net capacitance
==========  =============  ==============  ==============  ===============
base        no fill        +0.1251 ns      +0.0747 ns      953.8 pF
base        2.0 um         +0.0894 ns      +0.0656 ns      +3.4%
base        1.0 um         +0.0477 ns      +0.0589 ns      +5.7%
base        0.42 um        -0.0741 ns      +0.0488 ns      +9.9%
derivative  no fill        +0.1315 ns      +0.0583 ns      1241.9 pF
derivative  2.0 um         +0.1218 ns      +0.0558 ns      +3.5%
derivative  0.42 um        +0.1133 ns      +0.0567 ns      +9.8%
==========  =============  ==============  ==============  ===============

The base's rows at 0.42 um and without fill were made again by `make
fill-timing` (with and without the grounded net) from this record's
filled database, the others by the same script in a scratch folder. At
0.42 um the base's worst path is the BIST write data into engine 0's frame
bank (`u_bist_access.data_port[1]` to `A_BIST_DIN[1]`), a chain of small
inverters across the die whose nets carry 0.14 to 0.21 pF. At 1.0 um,
Metal2 to Metal5 of the base miss M2.j to M5.j (26.53%, 29.95%, 34.49% and
33.06%), so no single distance meets both the density rules and the
timing on the base. The extraction stops on special-net shapes on GatPoly,
so GatPoly fill, which the rules give no capacitance, is left out of the
bound.

Still open
----------

* Activ fill, drawn in the GDS (AFil.g on both layouts).
* Metal2 and Metal3 of the derivative (M2.j, M3.j).
* A fill-to-signal distance that the base's timing supports: a larger
  distance round the BIST write-data nets alone, or their repair at the
  cause, which changes the routed layout.
* The ECO revisions' fill, made from their base layouts' fill.
* Density configurations of the sign-off with TM2.c as their pending row,
  the extra rules on each filled GDS, and LVS of the filled layouts.
