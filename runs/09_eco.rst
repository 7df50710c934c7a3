ECO revision
============

The ECO revision adds lag-step damping (specification, ECO revision) to the
base revision's final routed database of record 08 by a script,
flow/eco.tcl (`make eco-layout`, 8 threads). The RTL, model and testbench
changes are the patches in eco/; `make eco-synth` synthesizes the patched RTL
as the reference of the equivalence proofs.

What the script did
-------------------

=====================================  ========================================
Item                                   Figure
=====================================  ========================================
logic cells added                      113: 35 in each engine (five OR4, two
                                       AND2, XOR2, NOR2, NAND2, 20 MUX2, three
                                       select buffers, two scan flops) and 8
                                       for the identity
base cells moved, removed or resized   0 (the script's own comparison and the
                                       sign-off's frozen figures)
filler                                 3,320 cells taken out round the new
                                       cells' places and filled again
clock leaves                           one free sink each, 8 to 40 um from the
                                       new flops; no tree cell changed
reset and scan enable                  existing branches with room, 6 to 55 um
                                       away; no new buffer was needed
scan chains                            chains 3, 6 and 7 two flops longer
nets rerouted                          187 by the script; 340 nets whose
                                       wiring changed, by the sign-off
router violations, unrouted nets       0, 0
=====================================  ========================================

Sign-off
--------

`signoff run signoff/salzburg_de_eco.toml --record` on commit efb74a8, both
modes, slow and fast corners:

::

   PASS  equiv        6 of 6 items passed, 216 s
   PASS  frozen       4 of 4 items passed, 381 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... setup_slack_ns=0.11726 hold_slack_ns=0.086022 ... eco_cells_changed=113
   SIGNOFF PASS salzburg_de-eco: 31 passed; not applicable: levels, faults, record

The equivalence check proved all 8,253 registers' next states of the ECO
netlist equal to the patched RTL's synthesis netlist; ports, pins, pin order
and outline are unchanged from the base's routed DEF.

==========================  ============  ============
Figure                      Base          ECO revision
==========================  ============  ============
setup slack (slow)          +0.125 ns     +0.117 ns
hold slack                  +0.080 ns     +0.086 ns
setup on the script's own   +0.208 ns     +0.187 ns
extraction
IR drop VDD / VSS           0.232/0.146%  0.232/0.146%
power (typical)             81.12 mW      81.24 mW
timed endpoints             41,033        41,069
mutants caught              27/30, 16/20  27/30, 16/20
==========================  ============  ============

What failed on the way
----------------------

* With leaves of eight registers, the nearest clock leaves with room lay 187
  to 380 um from the new flops. On such a leaf the flip path of engine 1 lost
  0.23 ns to the clock's later arrival (setup +0.061 ns), and engine 2 found
  no leaf with room within 400 um once the grid had changed. The base's tree
  now leaves one sink of every leaf free (record 08).
* Attaching the new flops to the scan enable tree stopped with ODB-0373,
  since that tree is kept out of repair (dont_touch). The script lifts the
  mark for the one connection and sets it again.
* The gates that read the `GAIN` and phase registers were first placed
  beside `step[19]`. Their wires loaded the multiplier's inputs, and a carrier
  path of engine 2 fell to +0.093 ns. They now sit beside the registers they
  read.
* The flip flop first drove five multiplexers and two buffers itself: its
  output took 0.708 ns at 0.076 pF, and the flip path had +0.117 ns. A flop
  of twice the drive and three select buffers, the strongest for the bits
  that start the carry, gave +0.187 ns.

Project checks
--------------

`make eco-scan-shift` traced 16 chains and 8,253 scan flops in the routed
ECO netlist and shifted 802 cycles through them (SCAN PASS).
`make compare-views` found the 943 signal pins of both revisions' pin order
files and their abstracts equal, and `make compare-views-fault` refused an
ECO layout with pass_out_data[0] moved by one track. `make eco-equivalence`
proves the routed ECO netlist equal to the patched RTL in two steps, through
the patched RTL's synthesis netlist, in 38 s at 4 threads: both steps end
`Verdict: EQUIVALENT`, and `make eco-equivalence-fault` gets
`NOT-EQUIVALENT` for the routed netlist with one gate changed. A direct
proof of the routed netlist against the RTL was still undecided after 37
minutes and was stopped.

Not run: the release run of the ECO revision, the kit's extra DRC rules.
