Derivative with spare cells
===========================

The four-engine derivative `salzburg_de_e4` laid out again for release 1.2:
with spare cells for a later metal-only ECO, timed at every stage with the
sign-off's capacitance, and with room kept for the damping. Layout of
commit c15c243 (final DEF md5 a1878098).

Spare cells
-----------

The placement stage adds 15 islands after the first global placement
(flow/spares.tcl), sized from the three-engine ECO's timed mapping (run
record 09) doubled per type, with the select buffers one size up and the
flops at the kit's largest scan flop with a reset (drive 2). From the
placement log::

   spare island e0_lag: 78 cells, 1429.7 um2, at (1086.3, 1086.2)
   spare island e0_gain: 16 cells, 192.3 um2, at (1187.7, 916.6)
   spare island e0_cordic: 8 cells, 78.0 um2, at (441.6, 904.4)
   ...
   spare island ingest: 25 cells, 397.4 um2, at (1132.8, 1711.6)
   spare island merge: 25 cells, 397.4 um2, at (966.7, 173.3)
   spare island control: 41 cells, 560.6 um2, at (1135.6, 82.9)
   spare cells: 8155.7 um2 in 4 engines' and 3 units' islands

499 spares (62 of them antenna diodes) and 437 tie cells: 8,155.7 um2 and
3,171.6 um2. From the final DEF, the cells fill 65.82% of the core with the
spares and 65.53% without (62.73% and 62.44% at placement); 149,867 cells
without filler, against 142,400 in release 1.1. Scan: 15 chains of 698 or
699 flops on `clk` (10,451 of the logic's flops and the 22 spare flops) and
one of 94 on `pclk`. The spare map (doc/spare_map.rst, in the integration
notes) gives each island's place and contents.

Timing at the sign-off's capacitance
------------------------------------

Every stage now times the slow corner at 1.12 times the extraction rules'
capacitance and the fast corner at 0.88 times, as the sign-off does, and
extracts the routed layout with the sign-off's extractor (specification,
four-engine derivative). OpenROAD's extraction was taken in place of the
router's own, which read 0.17 ns more setup slack than the sign-off on the
worst path of a trial of the same layout. The route stage against the
sign-off's slack check of the final layout:

==================  ===========  ===========  ==========
Slack (ns)          route stage  final stage  sign-off
==================  ===========  ===========  ==========
setup, slow         +0.131       +0.131       +0.13155
hold, slow          +0.149       +0.149       +0.14889
setup, fast         +2.129       +2.129       +2.1182
hold, fast          +0.051       +0.063       +0.068572
==================  ===========  ===========  ==========

Every difference is under 18 ps; the largest is hold at the fast corner
read at the route stage, 6 ps after the finish stage's extraction of the
filled layout. In release 1.1 the route stage read 0.31 ns more
setup slack than the sign-off and needed a sizing ECO after routing; that
ECO is gone.

Room for the damping and the nets the ECO touches
-------------------------------------------------

Paths from the `step` registers must meet the period less 0.9 ns until the
routed repair, and the nets that the ECO touches keep to Metal2 and Metal3
from global routing on, so that the ECO can leave Metal4 and above as they
are. Three layouts of the same placement were judged at the route stage:

===  ============================================  ==========  =========  =========
Run  Nets kept on Metal2 and Metal3; bound         setup slow  hold slow  hold fast
===  ============================================  ==========  =========  =========
1    515: the `step` bits, the `answer_data`         +0.220      +0.123     +0.062
     inputs, the tie nets; bound until the end
2    638: also every net that the patch reads,       -0.038      +0.097     +0.015
     and the spare flops' outputs; bound until
     the end
3    638; bound off before the routed repair         +0.121      +0.117     +0.061
4    675: also the buffer and inverter trees         +0.131      +0.149     +0.051
     behind the step bits; bound off before the
     routed repair (final)
===  ============================================  ==========  =========  =========

In run 1 the ECO then laid out again 62 nets of the patch that had Metal4
or Metal5 wires (51 `pass_gain` bits, 3 CORDIC sign bits, 2 `command_addr`
bits and 6 others), most of which only gain a pin, so Via3 to Metal5 changed (Metal4 1,373 um and
Metal5 4,509 um taken away). Run 2 left a correlator path of engine 3
(`u_correlator.y_q[3]` to `product_qi[30]`) at -0.038 ns. With the bound in
force the worst paths that the repair saw were the bound's own misses on
the `step` paths (-1.0 ns after global routing, since the bound counts the
launching register's clock latency and not the capturing one's). With the
bound taken off before the routed repair, the same placement reached
+0.121 ns. Run 3's ECO then held Metal4 and above but broke scan chain 5
(record 15); the fix moves only the logic branches of a step bit's buffer
tree, and so rewires the net where the tree splits, which in run 3 had
Metal5 wires. Run 4 keeps those trees low as well.

Whole sign-off
--------------

`signoff run signoff/salzburg_de_e4.toml --record` on this layout, in 43 min
of wall time beside other runs (runs/signoff_report_e4.txt has its check
lines and runs/signoff_timing_e4.txt its worst setup path)::

   SIGNOFF PASS salzburg_de_e4: 30 passed; not applicable: frozen, levels, faults, record

The worst setup path is in engine 3's correlator, `y_q[1]` to
`product_qi[30]` (+0.1316 ns); the worst hold at fast runs from engine 1's
tap bank output register into its interpolator (+0.0686 ns). IR drop:
0.216% on VDD and 0.196% on VSS.

Against release 1.1's derivative (record 12, runs/signoff.csv before and
after this run):

======================  ===========  ===========
Figure                  1.1          1.2
======================  ===========  ===========
setup slack             +0.096 ns    +0.132 ns
hold slack              +0.097 ns    +0.069 ns
cell area               1,882,660    1,966,100 um2
cells without filler    142,400      149,867
wire length             7.703 m      7.819 m
power at the workload   96.92 mW     98.30 mW
IR drop VDD, VSS        0.311%,      0.216%,
                        0.183%       0.196%
timed endpoints         52,107       52,195
throughput              38.03        38.03 cycles per estimate
======================  ===========  ===========

The cell area grows by 83,400 um2 (4.4%), of which 11,300 um2 are the
spares and their ties; the rest comes from repair at the sign-off's
capacitance, which the 1.1 flow met only at nominal, and around the 675
nets kept on Metal2 and Metal3. Hold at the fast corner is 28 ps lower but
above the 0.03 ns margin that the flow repairs to; the sign-off's limit is
0.
