Derivative ECO revision from spare cells
========================================

The derivative's ECO revision `salzburg_de_e4-eco`: the lag-step damping at
four engines, made by flow/spare_eco.tcl on the derivative's final routed
database of run record 14 from spare cells alone. Layout of commit 4504ec7
(ECO DEF md5 755606c2).

Patch
-----

From the script's log::

   spare_access: 32 of 415 spare gates have an output that Metal2 of the 31793 held nets covers
   spares used: 148
   ECO cells: 0 added, 0 moved, 0 resized; 148 spares used
   nets rerouted: 366, nets with a new branch: 110

Per engine the damping took 4 OR4 from its gain island, one AND2 from its
CORDIC island, and 25 cells from its lag island (the fifth OR4, AND2, XOR2,
NOR2 and NAND2 of the flip logic, two scan flops, a select buffer of drive
16 with two of drive 8, and 19 multiplexers); the `ID` change took 8 cells
from the control island. No hold repair was needed, so no delay cell was
taken. Spares used and left, by island (the spare map in the integration
notes lists every used instance):

===========  ======  ====  ====  ===================================
Island       Spares  Used  Left  Left out as covered (counted in left)
===========  ======  ====  ====  ===================================
eN_lag       78      30    48    e0 12, e1 0, e2 3, e3 1
eN_gain      16      4     12    e0 4, e1 1, e2 4, e3 2
eN_cordic    8       1     7     e0 2, others 0
ingest       25      0     25    0
merge        25      0     25    2
control      41      8     33    1
total        499     148   351   32
===========  ======  ====  ====  ===================================

The pools ran lowest in engine 0's islands: its lag island has no free
AND2 or OR4 left, and its CORDIC island no AND2 or drive-2 buffer, once
the covered spares are set aside.

The first ECO layout of this record broke scan chain 5. Engine 3's
`step[9]` ends that chain, and its output reaches both `scan_out[5]` and
the subtraction through one inverter tree, so moving the tree onto the
multiplexer put the multiplexer into the chain's last link; the scan shift
of the ECO netlist (`make e4-eco-scan-shift`) failed:

::

   SCAN FAIL chain 5: after 698 flops the path reaches no scan data pin and no scan_out

The script now moves only the branches of such a tree that feed logic alone
and leaves the scan path on the bit. The first try of that rewired the
tree's split net, which had Metal4 and Metal5 wires (Metal5 378 um taken
away, found by scripts/def_net_changes.py), so the derivative's layout now
also keeps the step bits' buffer and inverter trees on Metal2 and Metal3
(run record 14). The scan shift of the final ECO netlist passes through all
16 chains, and CI runs it.

The fault target `make e4-eco-spares-fault` runs the same script with the
e0_lag island emptied of its multiplexers; it stops with `island e0_lag has
no free sg13g2_mux2_1` and writes no layout.

Routing
-------

476 nets of the patch (140 of them new) and 414 signal nets wired on Metal3
and below within 1 um of a used spare were routed on Metal2 and Metal3 in a
scratch layout where the 149,677 other nets were special wiring, and their
wiring was spliced into the patched layout. The router's check of the
spliced layout found no violation, and the antenna check no net over the
rule, so no spare diode was connected. Against the derivative's final DEF
(scripts/def_net_changes.py), 769 nets have new wiring:

::

   layer Metal2: 8785.4 um added, 1158.4 um taken away
   layer Metal3: 21955.3 um added, 3816.2 um taken away
   via Via1_XY: +27
   via Via1_YY: -36
   via Via1_s: +1
   via Via2_XX: +2
   via Via2_YX: +1340
   held layers unchanged: Metal1 Metal4 Metal5 TopMetal1 TopVia1 Via3 Via4

Masks
-----

`make e4-compare-masks` compares the two GDS files layer by layer
(scripts/compare_masks.py, KLayout):

::

   compare_masks: changed Metal2 drawing (10/0), XOR 3348.700 um2
   compare_masks: changed Via1 (19/0), XOR 23.326 um2
   compare_masks: changed Via2 (29/0), XOR 149.325 um2
   compare_masks: changed Metal3 drawing (30/0), XOR 8030.566 um2
   compare_masks: 4 of 34 layers changed, placed cells identical, 141.5 s

The ECO needs new Via1, Metal2, Via2 and Metal3 masks; the front-end
layers, Metal1, Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1 are
unchanged, and the placed cells are identical. `make compare-masks-fault`
shows the comparison reporting one added Metal4 rectangle.

Timing
------

The script times every corner with the sign-off's extraction and
capacitance. The script against the sign-off's slack check of the ECO
layout:

==================  ===========  ==========
Slack (ns)          ECO script   sign-off
==================  ===========  ==========
setup, slow         +0.131       +0.1315
hold, slow          +0.149       +0.1489
setup, fast         +2.129       +2.1181
hold, fast          +0.063       +0.0686
==================  ===========  ==========

The new paths (through the patch's new nets), with the constraints' 5% OCV
derates: setup +0.552 ns at slow, hold +0.728 ns at slow and +0.268 ns at
fast; the worst setup path runs from `spare_e0_lag_52`, engine 0's
`step_flip`, to `u_lag_update.moved[19]`.

Frozen and equivalence
----------------------

The sign-off's frozen check of the ECO layout (`signoff run
signoff/salzburg_de_e4_eco.toml --only frozen`) passes 13 of 13 items:
ports, pins, pin order, outline, clock tree, placement and base layers
unchanged, and Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1 held, with
`eco_cells_changed` = 0 (0 added, removed, moved or resized; 769 nets
rerouted).

The project's own proof in two steps (`make e4-eco-equivalence`): the
patched RTL's synthesis netlist at four engines against the patched RTL is
EQUIVALENT; the ECO layout's netlist, with its 14 unused spare flops taken
out and its 8 used ones named after the registers they stand for, against
that synthesis netlist, register by register: INCONCLUSIVE after its
budget of 1,800 s, with 8 compare points undecided, all of them
interpolator products (such as `g_engine[0].u_engine.u_interpolator.product_q2[31]`).

`signoff run signoff/salzburg_de_e4_eco.toml --record`, alone on the
machine but for the own proof above (runs/signoff_report_e4_eco.txt)::

   ERROR equiv        5 of 6 items passed, 2758 s
           error registers: 521 of 10553 registers' next states are undecided: g_engine[0].u_engine.u_interpolator.product_i2[10], ...
   SIGNOFF FAIL salzburg_de_e4-eco (not signed off): 30 passed; failed: equiv; not applicable: levels, faults, record

Every other check passes, frozen and goals among them (`eco_cells_changed`
= 0), and the run recorded its 18 figures in runs/signoff.csv. An earlier
run of the same layout with CI beside it left the same 521 registers
undecided, so the limit is not the machine's load. The undecided registers
lie in logic that the ECO does not touch: the reference, a new synthesis
of the patched RTL, builds the interpolators' multipliers differently from
the derivative's netlist, which the ECO layout keeps, and neither proof
matches them within its budget. The ECO revision is therefore not signed
off; signoff/pending lists the item. What is still to be done is a
reference that keeps the derivative's structure for the unchanged logic,
or a proof in steps through the derivative's own netlist.

Since then (run record 16), the reference is the derivative's synthesis
netlist with the changed registers' cones from the patched RTL's
(scripts/patch_netlist.py), the same layout passes the whole sign-off
(`SIGNOFF PASS salzburg_de_e4-eco: 31 passed`) and the pending row is gone.
