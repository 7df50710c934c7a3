Routed layout
=============

Record 05 left global routing 12 tracks over on 10 edges, all in the opening
between the inner ends of the north tap banks. This record takes the same
floorplan to a routed, filled and merged GDS (`make gds`, 8 threads, commit
3b0a5b7) and runs the whole sign-off on it.

Cause
-----

Below Metal5 the opening is the only way between the north channels and the
rest of the die. A trace of the nets whose pins lie on both sides of the tap
row, followed back through buffers and inverters to their source, counted
1,227 crossing nets on record 05's tree database, against about 1,370 tracks
on Metal2 and Metal4 (the router's own count in one of the trials). Three
sources carried nothing that had to cross:

* synthesis leaves one tie-high cell for the reset pins of all 5,321
  registers without a reset, and the repair tree grown from it crossed the
  row 220 times;
* timing repair took the scan enable tree apart and rebuilt it around the
  rows, 172 crossings;
* the read-back select of each engine sat in the middle band, so its 128
  bank outputs crossed instead of its 64-bit word.

Fix
---

Each tied input now gets its own tie cell beside it, counted in the core
size so that first-placement utilization stays at 60%. Each placement region
has its own scan enable buffer inside it, and the tree below is kept out of
timing repair. The read-back select is a unit of its own, held with the
memory-side units. The tap banks' inner ends keep no routing keep-out, a
macro flush with the core edge closes the margin beside it, and the opening's
placement blockage reaches 40 um into the middle band. Global routing runs
without timing weights, since critical nets bunched at the opening's
corners; after repair at global route the design is routed again in full.

=======================================  ============  ==============
Crossings of the north tap row           nets          global route
=======================================  ============  ==============
record 05                                1,227         12 tracks over
one tie cell a load                      1,052         5 tracks over
and the read-back select with the banks  981 to 1,044  6 tracks over
and a scan enable buffer a region        865           0
=======================================  ============  ==============

The global-route figures of the table come from routing the tree database
alone, without timing. In the flow, the same placement still overflowed by
one or two tracks at the west tap bank's inner corner in two of five trials
until the timing weights were dropped. A later change of the tree stage
alone (the SRAM output registers held in place during legalization) brought
back one track over, at the gcell that the west tap bank's pin edge cut in
half, so each tap bank now moves toward its pair by under one 7.2 um gcell
to put its pin edge 0.8 um inside a gcell. Both that trial and the flow then
routed clean. A fence for each engine's `lag_update` at the mouth of its
channel was tried too and dropped: it pushed the CORDIC away from the
correlator, and setup at global route fell to -0.72 ns.

Figures
-------

Route stage, extraction with the platform's rules (5_route.log):

=====================================  ===================
Item                                   Value
=====================================  ===================
global route overflow                  0 (tightest gcell 118% of what
                                       detailed routing fills, 2.2% of the
                                       die above 100%)
wire length at global route            7,636,424 um
router violations                      0, unrouted nets 0
antenna violations                     0
setup at slow, before and after the    +0.282 and +0.282 ns
last repair
hold at fast, before and after         +0.020 and +0.078 ns
cells in the final netlist             107,921, of them 5,702 tie cells
area of the cells                      1,889,571 um2, 63% of the core
                                       after repair, fill aside
clock buffers on clk                   1,586, latency 0.96 to 1.74 ns
SRAM clock pins ahead of the           0.44 to 0.64 ns at slow (mean of the
registers' mean                        8,153 registers on clk: 1.699 ns)
hold buffers of the tree stage         504
=====================================  ===================

Floorplan to GDS takes under two minutes on 8 threads.

Sign-off
--------

`signoff run signoff/salzburg_de.toml --record` on that layout, both modes
(`func`, `shift`) and all three corners, in 16 minutes:
`SIGNOFF PASS salzburg_de: 30 passed; not applicable: frozen, levels,
faults, record`. The recorded figures are in signoff.csv, and
signoff_report.txt has the report's check lines.

=====================================  ===================================
Figure (sign-off)                      Value
=====================================  ===================================
setup slack, worst mode and corner     +0.211 ns (func, slow)
hold slack, worst                      +0.087 ns (fast)
clock skew, latency, slew at typical   0.276 ns, 1.739 ns at slow, 61 ps
die, core                              1992.48 x 1534.68 um, 1972.32 x
                                       1512.00 um
placed cells, utilization              107,921, 63.4% (cells and macros
                                       over the core, fill aside)
wire length, vias                      5,900,544 um, 789,396
router violations, DRC, LVS            0, 0 markers (main rules), clean
power (workload, typical)              82.00 mW, 17.49 mW of it clock
IR drop                                0.103% on VDD, 0.099% on VSS
                                       (limit 3%)
mutants                                27 of 30, 16 of 20 in control
coverage                               98.6% of lines, 98.5% of branches
=====================================  ===================================

An earlier layout of this record, before the tap banks moved, read setup
+0.087 ns at the sign-off against +0.168 ns in the route stage: the
sign-off's slow corner takes the rules' capacitance times 1.12, which is
why the stage's last repair aims 0.15 ns past zero.

Equivalence
-----------

The project's own proofs: the placed netlist is equal to the RTL
(EQUIVALENT in about two minutes on 4 threads), and the routed netlist to
the placed one, register by register (EQUIVALENT in 1.5 s; one antenna
diode that only loads a net is let off). The routed netlist against the RTL
in one step was still searching after 41 minutes on 8 threads and was
stopped; the two steps replace it in CI. The sign-off's own equiv (final
netlist against the synthesized one) and rtl checks pass as well.

Not checked
-----------

The kit's extra DRC rules and its density rules were not run (the layout
has fill cells but no metal fill). The RTL check rests on 20,000 random
cycles for 1,775 of 26,889 compare points in the CORDIC's carry-save stages;
the sign-off's equivalence check of the final netlist against the
synthesized one is a full proof. The shift mode's crossings are not
searched by the sign-off, and the chains are flushed by the project's own
scan shift simulation instead (16 chains, 800 shifts, on the routed
netlist).
