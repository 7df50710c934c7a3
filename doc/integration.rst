Salzburg-DE integration notes
=============================

Salzburg-DE is delivered as one hardened block, `salzburg_de`, with three
search engines (`ENGINES` = 3) and nine SRAMs. The chip has one instance of
it. The figures below are those of the routed layout recorded in the runs
folder; the outline is that of the frozen RTL.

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
block drops 0.216% on VDD and 0.160% on VSS at the workload's power. That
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
`scan_out[i]`: chains 0 to 14 on `clk`, chain 15 on `pclk`. Every SRAM enable
is held low while `scan_en` is 1. The SRAMs are tested through the BIST port
(interface description, section SRAM BIST port).

Views
-----

`make views` writes the block's hand-off views from the final layout:
`salzburg_de.gds`, an abstract `salzburg_de.lef` (every layer up to
TopMetal1 blocked over the die, the supply pins on TopMetal1), Liberty
models `salzburg_de_slow.lib` and `salzburg_de_fast.lib` (each written in a
session with only its corner loaded, and without the drivers that the
constraints put in front of the inputs), the netlist, the SPEF at nominal RC
and `salzburg_de.sdc`, the functional constraints as read.
