Fenced floorplan and one read-back word an engine
=================================================

Record 04 showed global routing overflowing where some 850 signals an engine
cross the row of the north tap banks. Two changes followed, both judged at
global route after the clock tree (commit 9e3157d, `make place cts route`).

Changes
-------

RTL: each engine selects one 64-bit read-back word from its reference, frame
and tap output registers (for BIST reads and tap reads over APB) instead of
sending all three, and the engine is kept whole in synthesis, since
otherwise the select is pulled out to the common units and the three words
cross again. Nets crossing an engine's boundary in the synthesized netlist:

==================================  ==========  ========================
Netlist                             instances   nets crossing, engine 0/1/2
==================================  ==========  ========================
three words an engine               90,622      857 / 852 / 896
one word, engine kept whole         90,746      483 / 483 / 483
==================================  ==========  ========================

Keeping the engine whole also keeps the result buffer's outputs inside it
(256 nets to the result merge fall to 33). The BIST read latency is
unchanged, and every bench run and both mutant bars pass.

Floorplan: the channel between each bank pair and its tap bank is 400 um
(the plan allows 250 to 400); each engine's memory-side units are held in
its channel during global placement, sized from their area at 72% density;
the openings beside the tap banks' inner ends carry a 20% placement
blockage; the hold rows are soft, and global placement is
routability-driven. The tree stage's search for the SRAM clock taps now
walks inverters as well as buffers (the tree builder had rooted the tree on
an inverter, and the search found no net), and gives each bank a net of its
own.

Figures
-------

==============================  =================  =================
Slow corner unless stated       record 03 and 04   this run
==============================  =================  =================
placed cells                    100,189            99,998
utilization at first placement  59.99%             59.93%
die                             1970.40 x 1515.78  1968.96 x 1515.78
placed worst setup (ideal)      -0.180 ns          +0.169 ns
after tree, setup               +0.217 ns          +0.430 ns
after tree, hold slow / fast    +0.159 / +0.030    +0.119 / +0.040
clock buffers on clk            1,497              1,410
global route, tracks over       17,599             8,180
global route, congested edges   6,931              2,061
global route, worst setup       -6.994 ns          -1.148 ns
global route, total negative    -371.1 ns          -6.74 ns
global route, hold slow / fast  -0.168 / -0.360    +0.068 / -0.222
==============================  =================  =================

The SRAM clock pins arrive 0.47 to 0.83 ns ahead of the registers' mean
(1.868 ns at slow), and the placed worst path is now the tap bank read of
engine 2 into `dout_reg[31]` with +0.169 ns.

Routing capacity
----------------

The global router's layer adjustments held back 65% of Metal2 and 50% of
Metal3 to speed up detailed routing. On this placement that reserve is most
of the overflow, so it was given back in steps and judged at global route
(same placement and tree):

==========================================  ======  ======  ==========
Adjustments Metal2, Metal3, Metal4, Metal5  tracks  edges   worst setup
==========================================  ======  ======  ==========
0.65, 0.5, 0.15, 0.15                       8,180   2,061   -1.148 ns
0.3, 0.3, 0.15, 0.15                        1,930   933     -1.690 ns
0.15, 0.15, 0.1, 0.1                        106     107     -1.859 ns
0.1, 0.1, 0.05, 0.05                        12      10      -2.081 ns
==========================================  ======  ======  ==========

The last setting is in the flow. The 10 edges left sit in the opening
between the north tap banks, where the router reports its tightest area at
(936, 878) to (965, 907) um, 121% of what detailed routing can fill. More
global-route iterations (200) left them unchanged. The worst setup at global
route falls as the routes use the lower layers more: the worst paths are
weak cells driving 0.2 pF across the die (for example
`u_line_store.end_remaining[3]` to `u_search_control.half_valid[0]` in
engine 1), which the route stage's repair would buffer once the overflow is
gone. Detailed routing, with its longer run on the fuller layers, was not
started.

Still open
----------

Global routing overflows by half as much, in the middle band beside the
north opening, and the stage stops there as it should. The worst paths at
global route are BIST write data into the SRAMs over detoured nets of 0.56
to 0.68 pF. Registering the BIST bus once near each engine, and the result
and tap buses likewise, would shorten and thin the remaining crossing
traffic. The global-route figures also move by several hundred edges
between placements of the same settings, so each change is judged on more
than one run.
