Routed layout
=============

Record 05 left global routing 12 tracks over on 10 edges, all in the opening
between the inner ends of the north tap banks. This record takes the same
floorplan to a routed, filled and merged GDS (`make gds`, 8 threads; the
layout of commit 80f1629 and its successor, which only renamed cells) and
runs the whole sign-off on it.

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

=======================================  ===========  ============
Crossings of the north tap row           nets         global route
=======================================  ===========  ============
record 05                                1,227        12 tracks over
one tie cell a load                      1,052        5 tracks over
and the read-back select with the banks  981 to 1,044 6 tracks over
and a scan enable buffer a region        865          0
=======================================  ===========  ============

The global-route figures of the table come from routing the tree database
alone, without timing. In the flow, the same placement still overflowed by
one or two tracks at the west tap bank's inner corner in two of five trials
until the timing weights were dropped; with them dropped, five of five
routed clean.

Figures
-------

Route stage, extraction with the platform's rules (5_route.log):

=====================================  ===================
Item                                   Value
=====================================  ===================
global route overflow                  0 (tightest gcell 118% of what
                                       detailed routing fills, 2.0% of the
                                       die above 100%)
wire length at global route            7,627,348 um
router violations                      0, unrouted nets 0
antenna violations                     0
setup at slow, before and after the    +0.137 and +0.168 ns
last repair
hold at fast, before and after         +0.027 and +0.085 ns
cells in the final netlist             108,620, of them 5,321 tie cells
area of the cells                      1,894,922 um2, 64% of the core
                                       after repair, fill aside
clock buffers on clk                   1,519, latency 1.05 to 1.87 ns
SRAM clock pins ahead of the           0.50 to 0.67 ns at slow (mean of the
registers' mean                        8,153 registers on clk: 1.832 ns)
=====================================  ===================

Floorplan to GDS takes under two minutes on 8 threads.

Sign-off
--------

`signoff run signoff/salzburg_de.toml --record` on that layout, both modes
(`func`, `shift`) and all three corners, in 15 minutes:
`SIGNOFF PASS salzburg_de: 30 passed; not applicable: frozen, levels,
faults, record`. The recorded figures are in signoff.csv, and
signoff_report.txt has the report's check lines.

=====================================  ===================================
Figure (sign-off)                      Value
=====================================  ===================================
setup slack, worst mode and corner     +0.087 ns (func, slow)
hold slack, worst                      +0.071 ns (fast)
clock skew, latency, slew at typical   0.239 ns, 1.891 ns at slow, 58 ps
die, core                              1992.48 x 1534.68 um, 1972.32 x
                                       1512.00 um
placed cells, utilization              108,663, 63.5% (cells and macros
                                       over the core, fill aside)
wire length, vias                      5,899,635 um, 801,515
router violations, DRC, LVS            0, 0 markers (main rules), clean
power (workload, typical)              82.25 mW, 17.79 mW of it clock
IR drop                                0.132% on VDD, 0.096% on VSS
                                       (limit 3%)
mutants                                27 of 30, 16 of 20 in control
coverage                               98.6% of lines, 98.5% of branches
=====================================  ===================================

The sign-off's slow corner reads setup about 0.1 ns below the route stage's
extraction (its maximum RC is the rules' capacitance times 1.12), which is
why the stage's last repair aims 0.15 ns past zero.

Not checked
-----------

The kit's extra DRC rules and its density rules were not run (the layout
has fill cells but no metal fill). The RTL check rests on 20,000 random
cycles for 1,774 of 26,889 compare points in the CORDIC's carry-save stages;
the sign-off's equivalence check of the final netlist against the
synthesized one is a full proof. The shift mode's crossings are not
searched by the sign-off, and the chains are flushed by the project's own
scan shift simulation instead (16 chains, 800 shifts, on the routed
netlist).
