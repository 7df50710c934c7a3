Four-engine derivative
======================

The derivative `salzburg_de_e4` is the frozen RTL at four engines (design
description e4/design.json), laid out in an outline of its own. This record
covers its first synthesis, the floorplan judged at placement and global
route, and its closure to the whole sign-off.

Synthesis and outline
---------------------

The first synthesis gave 119,153 cells (116,202 without buffers and ties)
and 10,545 registers, 19% over the planned 100,000 instances. Its own
estimate missed 6.25 ns by 0.82 ns, on a path from `search_control.lag` to
`lag_update.moved`; the base's estimate had met with 0.08 ns, and the
placed layout below meets with room, so the estimate's wires on the larger
die were not taken as a reason to change the RTL. The floorplan stage
derived the outline once, and it is fixed in flow/e4.mk:

::

   derived: cells 1738758 um2, macros 597865 um2, core 2255.04 x 1727.46 um, die 2275.20 x 1750.14 um
   fixed: core 2255.04 x 1727.46 um (utilization 59.98%), die 2275.20 x 1750.14 um
   middle band 609.2 to 1140.4 um, north gap 883.4 to 1391.8 um, south gap 883.4 to 1391.8 um

Floorplan at placement and global route
---------------------------------------

The base's floorplan script places two to four engines in the quadrants,
so the fourth engine took the south-east quadrant with its banks against
the south edge and its tap bank 400 um in. The placed picture showed each
engine's memory-side units in its own channel and its loop units in the
middle band on its own side, `ingest` under the sample pins and the common
units in the south gap between the south bank pairs. The worst placed path
is an SRAM read, as in the base (engine 2's reference bank to its output
register, +0.162 ns with ideal clocks). Global routing overflowed by 9,245
tracks on its first routes and by none after its repair rounds; its
tightest area reads 118% of what detailed routing can fill, with 1.4% of
the die above 100% (the base: 119% and 2.1%). The tightest area, (1324.8, 288.0)
to (1353.6, 316.8) um, lies in the east of the south gap, some 60 um west of
engine 3's frame bank and 160 um above the bank row, where the common units
meet engine 3's channel. No floorplan change was needed.

Scan: 15 chains of 696 or 697 flops on `clk` and one of 94 on `pclk`. The
clock tree's leaves drive at most seven registers.

Closure by class
----------------

**Slew on the scan enable.** The first whole sign-off failed electrical at
the slow corner in both modes:

::

   fail slew/func/slow_1p08V_125C: 5 pins over; worst scan_en_memory_0_buffer/A 2.903 ns (at most 2.507), scan_en_ingest_buffer/A 2.846 ns (at most 2.507)

The port `scan_en` drove the six placement regions' buffers in one net of
7.8 mm. Repair leaves it alone because the functional constraints hold the
port by case analysis, and in the base's smaller die it stayed within the
limit. The derivative's floorplan now puts a trunk buffer behind the port,
which drives the two middle regions' buffers and one buffer for each of the
west and east halves (`SCAN_ENABLE_TRUNK`). Electrical then passed.

**Setup at the sign-off's slow corner.** With the trunk, one endpoint
missed by under a picosecond:

::

   fail setup/func/slow_1p08V_125C: -0.000702 ns (at least 0), g_engine[0].u_engine.u_tap_store.access_ack$_DFF_PN0_/Q to g_engine[0].u_engine.u_tap_store.bank_din[41]$_DFFE_PP_/D

The route stage timed the same path at +0.308 ns. The sign-off takes the
extraction rules' capacitance 1.12 times over at the slow corner, and this
path runs 5.6 ns through weak cells with slews up to 1.3 ns (a
`sg13g2_sdfrbpq_1` driving 131 fF, a `sg13g2_nor4_1`), where that
capacitance counts most. Raising the routed repair's margin to 0.3 and
0.45 ns left the path as it was, since that repair keeps a round only when
the worst path gains; a placement margin of 0.3 ns overflowed global
routing on one edge. A sizing ECO on the routed database now times the
slow corner with the extraction's capacitance scaled by 1.12 (flow/
scale_spef.py), sizes up the cells of every path under 0.05 ns, lets only
the resized cells move and routes only their nets again (finish stage,
`ROUTED_SIZING_MARGIN`). It resized 50 cells and routed 149 nets again with
no router violation.

**Clock arrival at the port registers.** The next whole sign-off passed
every check but one:

::

   fail port_skew/func/slow_1p08V_125C/clk: 0.57521 ns (at most 0.5), u_pass_through.second_data[119]$_DFF_P_/CLK at 2.453, mean 1.878; 257 of 887 port registers over

The pass-through's second stage has a clock gate of its own, which the
placer put 340 um in from the east edge, and the tree behind it reached its
257 flops 0.42 ns after the registers' mean at the tree stage. The base's
narrower die kept the same stage within the limit. After the tree, the
clock gate, or for an ungated register its leaf buffer, of every port
register that arrives more than 0.3 ns after the mean is now hung on the
net of the ungated tree that brings its latest register nearest 0.15 ns
after the mean, where that net has room under the fanout limit of 8
(`PORT_CLOCK_REACH`). It moved the second stage's gate and one leaf, and the
latest port register then arrived 0.190 ns after the mean at the tree stage.

==========================  ==============  ==============  ==============  ==============
Slow corner unless stated   first layout    scan enable     sizing ECO      port clocks
                                            trunk                           (final)
==========================  ==============  ==============  ==============  ==============
sign-off setup slack        +0.076 ns       -0.001 ns       +0.092 ns       +0.096 ns
sign-off hold slack         +0.064 ns       +0.093 ns       +0.093 ns       +0.097 ns
scan enable slew (limit     2.903 ns        within          within          within
2.507 ns)
port register skew (limit   within          not run         0.575 ns        within
0.5 ns)
route stage setup / hold    +0.172 /        +0.157 /        +0.160 /        +0.161 /
                            +0.067 ns       +0.088 ns       +0.098 ns       +0.096 ns
==========================  ==============  ==============  ==============  ==============

Whole sign-off
--------------

`signoff run signoff/salzburg_de_e4.toml --record` on commit 0187020,
both modes at the slow, typical and fast corners, 20 min 16 s:

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed, 674 s
   PASS  ir           2 of 2 items passed, 1026 s
   PASS  lvs          11 of 11 items passed, 1174 s
   PASS  drc          3 of 3 items passed, 1199 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS salzburg_de_e4: 30 passed; not applicable: frozen, levels, faults, record

=============================  ==============================================
Figure                         Value
=============================  ==============================================
setup / hold slack             +0.096 / +0.097 ns
IR drop                        0.311% VDD, 0.183% VSS (at most 3%, 1% kept
                               by the block)
power (typical, workload)      96.92 mW
cells                          116,190 without buffers and ties (ceiling
                               200,000); 142,400 routed without filler
cell area                      1.8827e6 um2
wire length                    7.7027e6 um
throughput                     38.03 cycles per estimate, 152.12 per engine
mutants                        26 of 30, 17 of 20
coverage                       98.6% of lines, 98.2% of branches
=============================  ==============================================

The goals of four engines, at most 40 cycles per estimate and at most 160
cycles per estimate per engine are met. The project's own checks on the
derivative (floorplan and its fault, route checks' fault, scan shift and its
fault, four-state and its fault, equivalence of the routed netlist with the
placed one and its fault, design description and its fault) pass, each
failing on its bad input. The placed netlist is proved equal to the RTL in
two steps, as for the ECO revision: the synthesis netlist against the RTL
(EQUIVALENT, 82 s) and the placed netlist against the synthesis netlist
register by register (EQUIVALENT, 5 s). A direct proof of the placed netlist
against the RTL, which takes the base about a minute, ended after 68 minutes
with four threads on a loaded machine without a verdict:

::

   Verdict: INCONCLUSIVE (exit 2): no-proof the certificate cannot be written: merges have closed a loop

It stays open; the two steps above stand in for it.

Not checked
-----------

As for the base, the kit's extra DRC rules are left out of a run of over
10,000 cells and density is not checked, since the layout has no metal
fill. The sign-off's rtl check rests on random runs for some of its compare
points (2,364 of 34,369 points). The mutants of the derivative are drawn from the
same RTL; the bench's `deal` run was added so that its bar is met (tb/README.rst).
