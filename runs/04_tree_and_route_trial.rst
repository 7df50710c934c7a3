Clock tree and first global route
=================================

The clock tree and routing stages (`make cts route`) were run on the
repaired placement of record 03 (RTL commit 02987ea, before the timing
repair options of later placements). The tree meets timing; global routing
overflows, and detailed routing was not started on this layout.

Clock tree
----------

The tree keeps IHP's fanout limit of 8 (clusters of 8). Each SRAM gets a
buffer at its clock pins, hung on the ungated tree net whose arrival brings
the pins about 0.5 ns ahead of the registers' mean. The 384 SRAM output
registers are moved to the first rows outside the 20 um halo, at most
27.9 um from their pins, and held there. After the tree the functional
constraints are read again, so that port budgets follow it, and setup and
then hold are repaired at both corners, with 0.1 ns of extra hold margin on
the SRAM clock pins.

==========================  ===========  ===========
Figure                      slow         fast
==========================  ===========  ===========
register mean arrival       1.776 ns     0.855 ns
register arrival range      1.728-1.857  0.808-0.919
SRAM clock pin arrival      1.088-1.237  0.549-0.627
SRAM clock advance          0.54-0.69    0.23-0.31
worst setup                 +0.217 ns    met
worst hold                  +0.159 ns    +0.030 ns
SRAM read, worst setup      +0.757 ns    +4.10 ns
SRAM input hold             +0.159 ns    +0.034 ns
==========================  ===========  ===========

The tree has 1,497 buffers on `clk` and 17 on `pclk`; hold repair added
318 delay cells, on the SRAM inputs. A buffer distance of 200 um was tried
first and gave 25 levels and 1,731 buffers with up to 2.23 ns of latency, so
none is set.

Global route
------------

::

   congested edges          6,931
   tracks over capacity     17,599
   worst setup, slow        -6.994 ns   (global-route parasitics)
   total negative slack     -371.1 ns
   worst hold, slow/fast    -0.168 / -0.360 ns

An earlier route of the same placement went on to detailed routing despite
the overflow (0 router DRC violations, 0 unrouted nets, 0 antenna
violations) and read -6.46 ns on extracted parasitics. Setup repair at
global route went from -5.71 to -9.89 ns over four rounds and was stopped as
not converging.

Cause
-----

889 nets (16 of them clock nets) have pins on both sides of a tap bank: 396
at engine 1, 284 at engine 2 and 209 at engine 0. Each tap bank is a
785 um wall flush with the core's west or east edge, closed on Metal1 to
Metal4, so these nets detour round its inner end. The overflow sits on
Metal2 in the 381 um opening between the two north tap banks (x 795 to
1176 um). About 800 of the crossing signals follow from the block's data
flow rather than from placement: `ingest` feeding every line store, the BIST
bus and the control registers reaching every SRAM from the south, SRAM read
data returning to the BIST port, and the correlator feeding the CORDIC.

Trials on the floorplan
-----------------------

Each was judged at global route after the tree (slow corner, global-route
parasitics):

==========================================================  =====  ======  ===============
Change                                                      edges  tracks  WNS / TNS (ns)
==========================================================  =====  ======  ===============
none (as record 03)                                         6,931  17,599  -6.994 / -371.1
channel 400 um, engine memory units fenced, soft hold rows  5,446  19,728  -1.089 / -12.32
fences on the channel rows only                             5,157  14,190  -1.254 / -5.13
and blockages in the openings, routability-driven           3,956  9,864   -0.216 / -0.38
and the east tap banks staggered, correlator not fenced     1,362  3,579   -1.393 / -5.18
==========================================================  =====  ======  ===============

Gaps at the outer ends of the tap banks were not run: they keep the total
opening width and lose 20 um of halo each. None of the trials reaches zero
overflow. The third keeps timing and halves the overflow; the fourth cuts it
by five but loses the correlator's paths under the walls. These floorplan
changes are not in the flow yet: with the third, the tree stage did not find
a tap for the SRAM clock buffers, and that has to be mended first.

Open
----

Zero overflow needs fewer signals across the tap-bank row, not only better
placement: a read-back multiplexer in each engine for the BIST and tap
read data (one 64-bit bus an engine instead of three), the BIST bus
registered once near each engine, and the correlator and CORDIC kept beside
each channel's mouth. Detailed routing, extraction, GDS and sign-off wait
for that.
