Power grid
==========

Record 06 signed off a grid whose TopMetal1 straps used the platform's
stock width, pitch and offset (2.2 um, 75.6 um, 13.6 um), and a trial with
Metal5 straps across the core had failed the sign-off's parasitics check on
one net (net8641). This record sizes the grid from the block's own figures,
decides the core Metal5 straps from runs, and finds the cause of the split.
Every layout below is `make gds` at 8 threads on the layout of commit
bf32a02 with only the grid changed; drop figures come from
`signoff run --only power,ir` on each.

Drop at the stock pitch
-----------------------

The drop analysis of the stock grid (ir/VDD.current.csv) gives 62.2 mA
through 4,154 rail via stacks, 15 uA on average and 59 uA at most. Each
stack has five cuts of 20 ohm on Via1 to Via4 and two of 4 ohm on TopVia1,
18 ohm in all, so the worst stack alone drops about 1.06 mV of the 1.24 mV
measured. The worst cells sit at the core's west and east edges, where the
rails run 51 um (VDD) and 69 um (VSS) to the nearest strap of their net:

::

   pass drop/VDD: 0.10333 % (at most 3), 1.24 mV at input18337 (11.01, 801.527)
   pass drop/VSS: 0.099 % (at most 3), 1.19 mV at u_bist_access.data_port[47]$_DFF_PP0_ (1973.7, 63.957)

Against the block's share of 1% (12 mV) this is ten times too good, and the
straps' via stacks block Metal2 and Metal4 along the core's whole height.
The specification (power grid) derives the bounds: drop up to about 400 um,
two straps of each net over every SRAM up to 208 um. The pitch was doubled
to 151.2 um with the first strap 2.0 um inside the core's west edge
(commit 48ee104).

Core Metal5 straps
------------------

The trial of commit ef3afaa put horizontal Metal5 straps, 1.2 um at a
75.6 um pitch, midway between rails and joined to TopMetal1. They run
parallel to the rails and touch none, so the rails' current still flows
through the same stacks.

======================================  ===========  ===========  ==========
Grid                                    VDD drop     VSS drop     Metal5 GR
                                                                  resources
======================================  ===========  ===========  ==========
TopMetal1 at 75.6 um (record 06)        0.103%       0.099%       895,034
same with core Metal5 straps            0.103%       0.107%       853,059
TopMetal1 at 151.2 um (this record)     0.216%       0.160%       912,586
======================================  ===========  ===========  ==========

The Metal5 straps did not lower the drop and took 4.7% of the Metal5
capacity, so the core has none.

The split of net8641
--------------------

The sign-off's extraction of the Metal5 trial left net8641 in two parts:

::

   fail slow_1p08V_125C: 1 of 109052 loaded nets have no or partial parasitics (unrouted or open?): net8641

The earlier reading, a wrong-way jog on Metal4, did not hold. The net's
routing was copied into a DEF of its own seven cells, and the sign-off's
extraction (read_def, extract_parasitics with the kit's rules) was run on
variants of it, each in a few seconds:

=======================================================  ==============
Variant                                                  Extracted net
=======================================================  ==============
as routed                                                two parts
Metal4 jog reversed, or merged into one Metal4 path      two parts
Metal4 jog replaced by a Metal5 jog and two vias         two parts
Metal3 patch at the via stack turned into a wire         two parts
one wrong-way Metal2 wire at (932.64, 247.38) removed    one part
the Via1 at (932.64, 247.38) removed                     one part
=======================================================  ==============

The break lies at (932.64, 247.38), where four Metal2 wires of the net meet,
two of them on the preferred direction and two against it, over a Via1 down
to a cell pin. The extraction drops the riser from that point to the via
stack; removing the via or one of the wires joins it. The layout is
connected there: LVS, the sign-off's wiring trace and the router's own
extraction from its database all find one net. The fault is therefore in
the extraction's reading of the DEF, not in the layout, and no route
setting is changed for it. scripts/wire_crossings.py lists such crossings.
The pattern is not enough on its own: the base layout has one as well
(g_engine[2].u_engine.u_correlator._01008_ at (685.92, 244.02)), which
extracts whole.

=============================  =========  ================  ===============
Layout                         four-way   with a via at     parasitics
                               crossings  the crossing      check
=============================  =========  ================  ===============
record 06 (75.6 um)            18         1                 pass
Metal5 trial                   11         1 (net8641)       1 net split
ECO revision on record 06      18         1                 pass
=============================  =========  ================  ===============

Not run here: DRC and LVS of the trials, and a search for the exact
condition inside the extractor.
