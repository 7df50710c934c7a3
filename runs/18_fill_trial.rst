Fill trial
==========

A fill stage now follows the final routed database (flow/fill.tcl,
`make fill` and `make e4-fill`), with rules of the project's own
(scripts/fill_rules.py) and a density report (scripts/density.py,
`make density`). This record gives its first results on the base layout
(DEF 22de298a) and the four-engine derivative's (DEF a1878098). The sign-off
does not yet judge the filled layouts, and the ECO revisions have no fill.
With the final settings below, the filled base passes every density rule
but TM2.c (TopMetal2 is the chip's) and keeps positive slack with its fill
counted; the derivative still misses M2.j and M3.j. The stage is not yet
part of any release.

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
to it free. Where the timing needs more room, fill is taken out again near
chosen nets: every clock net, and the nets that `make fill-nets` lists
(flow/fill_nets_base.txt, 57 nets of the four setup paths under 0.05 ns
with uniform fill), within 1.0 um on Metal3 and 3.0 um on Metal4 and
Metal5 (`FILL_WIDE_SPACE`); Metal1 and Metal2 keep the rule's 0.42 um,
because Metal2 has under 1% of density to spare. The fill goes into the
FILLS section of the filled database and, with the filler datatype 22, into
the top cell of the final GDS as streamed (scripts/fill_gds.py).

Activ is no layer of the flow's database, so scripts/fill_activ.py draws
Activ fill into the GDS where no row or SRAM stands (the GatPoly region),
by the kit's rules (sections 5.6 and 5.9: AFil.a to AFil.e and AFil.i,
GFil.a to GFil.g), takes the flow's GatPoly fill out of that region and
draws it again beside the Activ fill, 1.1 um apart, so that no fill forms
a gate. Every GDS is written without time stamps; two runs of each script
gave the same files. TopMetal2 stays empty.

Fill and density
----------------

`make fill density` and `make e4-fill e4-density` on the layouts of commit
4c1a61a (about 4 and 6 minutes, under 2.5 GB). Fill added, as a share of
the die (GatPoly net of what the Activ fill takes out):

==========  =========  ==========
Layer       Base       Derivative
==========  =========  ==========
Activ       3.39%      3.42%
GatPoly     1.01%      0.93%
Metal1      17.10%     15.43%
Metal2      22.79%     19.19%
Metal3      17.65%     15.83%
Metal4      23.64%     22.62%
Metal5      23.32%     22.16%
TopMetal1   40.17%     40.40%
==========  =========  ==========

Global density before and after fill, against the kit's limits:

==========  ===========  ===========  ===========  ===========  ===========
Layer       Limits (%)   Base before  Base after   Deriv.       Deriv.
                                                   before       after
==========  ===========  ===========  ===========  ===========  ===========
Activ       35 to 55     33.50        36.89        33.35        36.77
GatPoly     15 or more   19.36        20.37        18.02        18.95
Metal1      35 to 60     28.48        45.57        29.29        44.72
Metal2      35 to 60     13.09        35.87        14.24        33.44
Metal3      35 to 60     17.61        35.26        17.99        33.82
Metal4      35 to 60     15.72        39.36        15.92        38.53
Metal5      35 to 60     17.48        40.80        17.29        39.45
TopMetal1   25 to 70     2.94         43.11        2.86         43.26
TopMetal2   25 to 70     0.00         0.00         0.00         0.00
==========  ===========  ===========  ===========  ===========  ===========

The 800 um windows after fill lie within their limits on every layer
(Activ 25% to 65%, metals 25% to 75%); the lowest are Metal3 31.11% on
the base and Metal4 26.58% on the derivative. The filled GDS files are
md5 536a44fb (base) and af9f8725 (derivative). The density script fails
TM2.c on the base, and M2.j, M3.j and TM2.c on the derivative. Before fill
both layouts also fail AFil.g, M1.j to M5.j, M2Fil.h to M5Fil.h and TM1.c.
The kit's density deck (`run_drc.py --density_only`, run by hand at 4
threads, 7 to 10 minutes) gave the same global and window figures as the
script on earlier fills of the same layouts, and with the Activ fill it
failed only TM2.c on the base and M2.j, M3.j and TM2.c on the derivative.
The derivative's Metal2 and Metal3 stay 1.6% and 1.2% short, since its
routing leaves no room for more fill at the rule's spacing; that needs a
change of its routed layout.

The sign-off's drc check (`--only drc`, the main rules, on a configuration
that differs from signoff/salzburg_de.toml only in the GDS) passed on the
filled base (md5 536a44fb), 3 of 3 items, with no marker of the main
rules and every shape of the database in the GDS::

   PASS  drc          3 of 3 items passed, 708 s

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

The rows at one distance for every shape were made with fill.tcl's first
settings (no wide spaces), the base's at 0.42 um and without fill again by
`make fill-timing` with and without the grounded net. At 0.42 um the
base's worst path is the BIST write data into engine 0's frame bank
(`u_bist_access.data_port[1]` to `A_BIST_DIN[1]`), a chain of small
inverters across the die whose nets carry 0.14 to 0.21 pF, and the clock
tree's latency grows by about 0.07 ns. At 1.0 um, Metal2 to Metal5 of the
base miss M2.j to M5.j (26.53%, 29.95%, 34.49% and 33.06%), so no single
distance meets both the density rules and the timing. The final settings
keep the wide spaces on Metal3 to Metal5 only, near the clock nets and the
listed nets:

==========================================  ==============  ==============
Base, fill 0.42 um and                      Setup slow      Hold fast
==========================================  ==============  ==============
nothing more                                -0.0741 ns      +0.0488 ns
2.0 um on Metal1 to Metal5, listed nets     -0.0399 ns      +0.0489 ns
clock nets too                              +0.0158 ns      +0.0617 ns
the final wide spaces without the list      -0.0130 ns      +0.0613 ns
the final wide spaces (Metal3 1.0 um,       +0.0112 ns      +0.0613 ns
Metal4 and Metal5 3.0 um), list and clocks
==========================================  ==============  ==============

The second and third rows take Metal2 below M2.j. With the final settings
the derivative has +0.1147 ns of setup and +0.0594 ns of hold. The sign-off
itself, `signoff run --only slack` on the base's final filled database with
its fill as a grounded special net (a configuration that differs from
signoff/salzburg_de.toml only in the DEF), passed all 39 items in both
modes and corners: setup +0.011164 ns, hold +0.076946 ns. The extraction
stops on special-net shapes on GatPoly, so GatPoly fill, which the rules
give no capacitance, is left out of the bound, and the bound times the
`func` mode alone.

Still open
----------

* Metal2 and Metal3 of the derivative (M2.j, M3.j), which need a change of
  its routed layout.
* The sign-off judges none of this yet: its extraction reads no fill from
  the FILLS section, so a filled database signs off only with its fill as
  a grounded net, which the flow does not write yet.
* The ECO revisions' fill, made from their base layouts' fill.
* Density configurations of the sign-off with TM2.c as their pending row,
  the extra rules on each filled GDS, LVS of the filled layouts, and the
  main rules on the filled derivative.
