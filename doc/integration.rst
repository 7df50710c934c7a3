Salzburg-DE integration notes
=============================

Salzburg-DE is delivered as one hardened block, `salzburg_de`, with three
search engines (`ENGINES` = 3) and nine SRAMs. The chip has one instance of
it. Two revisions are delivered with the same outline, pins and grid: the
base revision, and the ECO revision (`salzburg_de-eco`), which adds
lag-step damping. The figures below are those of the routed layouts
recorded in the runs folder.

Revisions
---------

=====================  ================================  ================================
Item                   Base revision                     ECO revision
=====================  ================================  ================================
`ID` register          0x5DE0_0103                       0x5DE0_0203
lag update             as specified                      a step whose sign differs from
                                                         the last one in the window is
                                                         halved (specification, ECO
                                                         revision)
results                reference vectors tests/cases     reference vectors tests/cases/eco
cells                  107,774 (routed, without filler)  126 more logic cells, none of
                                                         the base moved
scan chains            16, lengths below                 chains 3, 6 and 7 two flops
                                                         longer
pins, pin order,       as below                          identical (checked by
abstract, outline,                                       `make compare-views`)
grid, clock tree
=====================  ================================  ================================

Everything else at the ports is the same: stream formats, registers other
than `ID`, resets, latencies and throughput.

Outline and pins
----------------

==================  ===========================================================
Item                Value
==================  ===========================================================
die                 1992.48 x 1534.68 um (width over height 1.3), fixed at
                    RTL freeze
west edge           `pass_in_data`, `pass_in_valid`, in the macro-free middle
                    band
east edge           `pass_out_data`, `pass_out_valid`, in the same band
north edge          the sample stream, between the north bank pairs
south edge          results, APB, BIST, scan, `test_mode`, `clk`, `rst_n`,
                    `pclk`, `preset_n`
pin layers          Metal2 and Metal4 on the north and south edges, Metal3 on
                    the west and east edges
==================  ===========================================================

Signals use Metal1 to Metal5 only. TopMetal2 is left free for the chip.

Power
-----

The block has one supply pair, `VDD` and `VSS`, for the standard cells and
the SRAMs (`VDD!`, `VDDARRAY!` and `VSS!` of each macro). The grid has
Metal1 rails, vertical TopMetal1 straps 2.2 um wide, and Metal5 straps over
each SRAM that cross its Metal4 supply pins. The TopMetal1 straps of each
net lie at a pitch of 151.2 um, VDD and VSS interleaved 75.6 um apart, the
first VSS strap centred 2.0 um inside the core's west edge: 13 VDD and
14 VSS straps.
They are the block's supply pins, and the chip feeds them from TopMetal2
straps that cross them, with vias wherever the two cross. The specification
derives the grid.

The static IR drop limit is 3% per rail for the chip. The block keeps 1%
and leaves 2% to the chip's TopMetal2 grid, bumps and package; the routed
block drops 0.232% on VDD and 0.146% on VSS at the workload's power (runs/08_closure.rst). That
figure assumes TopMetal2 straps of the same width and pitch as the block's
TopMetal1 straps, each net's first one as far from the die's bottom edge as
its first TopMetal1 strap is from the left edge, and a feed point at every
crossing of two straps of one net (130 for VDD, 140 for VSS). A chip grid
with fewer crossings raises the block's drop.

Clocks and resets
-----------------

=========  ==========  ===================================================
Port       Period      Notes
=========  ==========  ===================================================
`clk`      6.25 ns     core clock, functional mode
`pclk`     20 ns       APB clock, asynchronous to `clk`
both       40 ns       scan shift
=========  ==========  ===================================================

`rst_n` and `preset_n` may be asserted at any time, without a clock, and are
released through reset synchronizers inside the block. They are independent:
either may be pulsed while the other domain keeps running. Both clocks must
run for at least three cycles while their reset is asserted, so that the
synchronizers and the APB bridge settle.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, as the
specification's limits state: samples and BIST inputs 2.5 ns, results,
`sample_tready` and `bist_rdata` 2.8 ns, pass-through 3.4 ns in and 3.1 ns
out, APB 8 ns in and out on `pclk`. In shift mode every port has 10 ns, a
quarter of the 40 ns shift period. Every output comes straight from a
register, through a port buffer.

Test
----

`test_mode` = 1 opens every clock gate and connects `rst_n` and `preset_n`
to the registers directly. `scan_en` = 1 shifts 16 chains, `scan_in[i]` to
`scan_out[i]`, each with an even number of inverters, so that a chain
shifts its data unchanged. Every SRAM enable is held low while `scan_en` is
1. The SRAMs are tested through the BIST port (interface description,
section SRAM BIST port).

=========  ======  ===============  ===============
Chains     Clock   Base revision    ECO revision
=========  ======  ===============  ===============
0 to 14    `clk`   543 or 544       543 to 546
15         `pclk`  94               94
=========  ======  ===============  ===============

The chains of the routed netlists were traced and shifted by
`make scan-shift` and `make eco-scan-shift`: 8,247 and 8,253 scan flops.

BIST
----

The nine SRAMs are tested through the BIST port on `clk`, with the chip's
memory test controller driving `bist_*`. `bist_select` picks the SRAM
(3e, 3e + 1 and 3e + 2 for engine e's reference, frame and tap banks), and
one access can start every cycle. An access sampled at the ninth or a later
rising edge of `clk` at which `bist_enable` is high is performed, earlier
ones are ignored, and read data appears after the fourth rising edge
(interface description, section SRAM BIST port). BIST stops the engines and
drops the windows in flight; after it the taps must be loaded again. In the ECO
revision the previous-sign flops are neither cleared nor loaded by BIST,
and no result can see them.

Views
-----

`make views` writes the base revision's hand-off views to build/pnr/views,
`make eco-views` those of the ECO revision to build/eco/pnr/views and
`make e4-views` those of the four-engine derivative to build/e4/pnr/views:

=======================  =================================================
File                     Contents
=======================  =================================================
`salzburg_de.gds`        the layout with its fill, merged with the SRAMs'
                         and cells' GDS
`salzburg_de.lef`        abstract: size, pins, every layer up to TopMetal1
                         blocked over the die, supply pins on TopMetal1
`salzburg_de_slow.lib`   timing model at the slow corner
`salzburg_de_fast.lib`   timing model at the fast corner
`salzburg_de_func.sdc`   constraints of the functional mode, as read
`salzburg_de_shift.sdc`  constraints of the scan shift mode, as read
`salzburg_de_pins.csv`   every signal pin: name, direction, edge, layer,
                         centre and order along its edge
`salzburg_de.v`          netlist, without filler
`salzburg_de.spef`       parasitics at nominal RC
=======================  =================================================

Each timing model is written in a session with only its corner's libraries
loaded, from the routed layout with its extracted parasitics and propagated
clocks, and from the functional constraints without the driving cells that
they put in front of the inputs, which would otherwise count into every
input arc. The models hold the port-to-register and register-to-port arcs
with the clock tree's latency. They leave out the shift mode, the paths
inside the block, on-chip variation derates and the IR drop, so the chip's
timing across the boundary should be confirmed flat with the netlist and
SPEF. `make compare-views` holds the ECO revision's pin order file and
abstract to the base revision's.

Fill
----

Each GDS view carries the block's own fill, and the sign-off judges that
filled GDS (run record 19). The fill stage follows the final routed
database (flow/fill.tcl for the base and the derivative,
flow/fill_eco.tcl for the ECO revisions) and keeps to the kit's filler
rules (SG13G2 layout rules, sections 5.6, 5.9, 5.18 and 5.23):

==================  ========================================================
Item                Block
==================  ========================================================
layers filled       Activ, GatPoly, Metal1 to Metal5 and TopMetal1, on the
                    filler datatype 22 in the top cell
not filled          TopMetal2, which is the chip's
edge band           no fill within 1.1 um of the die's edge on Activ and
                    GatPoly, 0.42 um on Metal1 to Metal5 and 3.0 um on
                    TopMetal1 (each layer's fill-to-drawn spacing), so the
                    chip's wiring beside the block cannot break a fill rule
SRAMs               no fill inside their outlines from Activ to Metal4 and
                    no nofill marker over them; Metal5 and TopMetal1 are
                    filled over them
signal pins         no fill on Metal1 to Metal5 within 2 um of a signal pin
==================  ========================================================

Global densities after fill, against the kit's limits (`make density` and
its variants, run record 22):

==========  ==========  ======  =======  ==========  ==========
Layer       Limits (%)  Base    ECO      Derivative  Derivative
                                                     ECO
==========  ==========  ======  =======  ==========  ==========
Activ       35 to 55    37.01   37.02    36.60       36.60
GatPoly     15 or more  20.35   20.34    19.18       19.18
Metal1      35 to 60    47.58   47.55    46.98       46.98
Metal2      35 to 60    38.99   38.89    36.33       36.17
Metal3      35 to 60    37.20   37.09    35.86       35.69
Metal4      35 to 60    41.27   41.17    40.36       40.36
Metal5      35 to 60    44.51   44.28    41.91       41.91
TopMetal1   25 to 70    42.90   42.90    43.26       43.26
TopMetal2   25 to 70    0.00    0.00     0.00        0.00
==========  ==========  ======  =======  ==========  ==========

Every 800 um window of the block lies within the kit's window limits
(Activ 25% to 65%, the metals 25% to 75%); the lowest are Metal4 at 27.21%
and Activ at 28.24%, both on the derivative and its ECO revision. A chip window that reaches across the block's edge sees the
block's density up to the edge band, and no fill of the block within the
band.

The chip must not fill over the block on Activ, GatPoly, Metal1 to Metal5
or TopMetal1: the abstract blocks those layers over the whole die, and the
block's densities above are its own. TopMetal2 over the block is the
chip's. The block draws none, so the kit's TM2.c (a global TopMetal2
density of 25% to 70%) stands at 0.00% in the block's own density runs,
with no waiver allowed: the chip's TopMetal2 straps over the block and its
TopMetal2 fill (SG13G2 layout rules, section 5.26) must bring TopMetal2 to
at least 25% over the chip. Straps of the width and pitch that the IR drop
figures assume (2.2 um at 75.6 um between nets) cover 2.9%, so the chip's
TopMetal2 fill over the block has to give the other 22% or more. The
block's TopMetal1 fill lies 3.0 um or more from its straps, where the
chip's TopVia2 meet them.

An ECO revision's fill is made from its base layout's fill: every fill
shape of the base stays, except those within the fill spacing of the
ECO's changed wiring (0.42 um on Metal1 to Metal5, and the wider spaces
kept near clock nets), and fill is added again only where a density rule
would fail, which no layout needed. The masks that the ECO's wiring does
not change therefore keep the base's fill, and the comparison of the two
filled GDS files (`make e4-eco-compare-masks-fill`) names the masks to
remake, fill included (derivative's ECO revision below).

Four-engine derivative
----------------------

The derivative `salzburg_de_e4` is a block of its own, with four engines and
twelve SRAMs, for a chip that needs one estimate every 40 cycles. Its ports,
clocks, modes, port budgets, resets and test scheme are the base revision's;
`make e4` builds it and `make e4-views` writes its views, the same set as
the base's, to build/e4/pnr/views. It differs from the base as follows.

======================  ========================================================
Item                    Four-engine derivative
======================  ========================================================
`ID` register           0x5DE0_0104
outline                 die 2275.20 x 1750.14 um (3,981,919 um2), core 10.08 um
                        and 11.34 um in from the die's edges
cells                   149,867 routed, without filler, 499 spare cells and 437
                        tie cells of theirs among them
pins                    the same pins on the same edges and layers; their
                        positions and order along the edges differ (the
                        derivative's pin order file): pass-through 614.5 to
                        1131.9 um up the west and east edges, samples 949.0 to
                        1216.8 um along the north edge, all south pins within
                        883.7 to 1391.5 um
BIST                    `bist_select` 0 to 11, three SRAMs an engine
scan chains             15 of 698 or 699 flops on `clk`, one of 94 on `pclk`
                        (10,545 scan flops and 22 spare flops)
supply                  15 VDD and 15 VSS TopMetal1 straps at the base's width
                        and pitch; feed points at 165 VDD and 180 VSS crossings
                        with the chip's TopMetal2 straps
IR drop                 0.216% (VDD), 0.196% (VSS) at the workload, leaving 2.78%
                        and 2.80% of the 3% limit to the chip
power (typical)         98.30 mW at the workload
throughput              38.03 cycles per estimate in the workload, 152.1 cycles
                        per window and engine
timing                  setup +0.132 ns, hold +0.069 ns at sign-off
======================  ========================================================

The IR drop figure assumes, as for the base, TopMetal2 straps of the same
width and pitch as the block's TopMetal1 straps and a feed point at every
crossing of two straps of one net.


Spare cells and the derivative's ECO revision
---------------------------------------------

The derivative's layout carries 499 spare cells in 15 islands (the
specification's section on the derivative's spare cells): three an engine,
beside its lag update, its gain register and its CORDIC's last stage, and
one each beside the ingest, the result merge and the control registers.
Every spare gate's inputs are tied low through a tie cell of its own and
its outputs are open; each spare flop is on a clock leaf, a reset branch
and the scan enable of its unit and is a link of a scan chain, with its
data input tied. The lag islands' flops take the engine's gated clock and
the units' flops the free-running `clk`. The map below gives each island's
place and contents and, for the ECO revision, the spares that its layout
uses; `make e4-spare-map` writes it from the two final DEFs and `make
e4-spare-map-check` holds it to them.

.. include:: spare_map.rst

The ECO revision of the derivative (`salzburg_de_e4-eco`, `ID`
0x5DE0_0204) is the lag-step damping made from 150 of these spares by a
change of metal and vias alone: no cell is added, removed, moved or resized,
and ports, pins, outline, clock tree, placement and grid are the
derivative's. A layer-by-layer comparison of the two filled GDS files
(`make e4-eco-compare-masks-fill`, run record 21) shows which masks the
chip team remakes:

=================  ============================================
Masks              Status
=================  ============================================
Via1, Metal2,      changed (drawn XOR area: Metal2 2,626 um2,
Via2, Metal3       Metal3 7,700 um2, Via1 23 um2, Via2 123 um2;
                   fill XOR area: Metal2 7,902 um2, Metal3
                   9,364 um2, where the derivative's fill shapes made
                   room for the new wiring)
every other layer  unchanged, fill included: the front-end layers,
                   Metal1 (the new Via1 pads lie on the cells'
                   pins), Via3, Metal4, Via4, Metal5, TopVia1 and
                   TopMetal1
=================  ============================================

The list is the one without fill (`make e4-compare-masks`): the ECO's wiring stays on
Metal2 and Metal3, and its fill is the derivative's on every other layer.

The islands are sized and placed for the damping and for changes in the
ingest, the result merge and the control registers. An ECO in another unit
must reach a spare across the die, which costs wire delay and routing on
the masks that change. The table below gives, for the units with no island
of their own, the distance from their cells to the nearest spare of each
type in the derivative's final layout; `make e4-spare-reach` writes it and
`make e4-spare-reach-check` holds it to the layout. An interpolator cell is
up to 1.4 mm from the nearest spare flop and 1.1 mm from the nearest spare
gate, so an ECO there would need the islands' buffers to cross that
distance, or a change of the base layers.

.. include:: spare_reach.rst

`make e4-views` and `make e4-eco-views` write the two revisions' views,
and `make e4-compare-views` holds their pin order files and abstracts
equal.
