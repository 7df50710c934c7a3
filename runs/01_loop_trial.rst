Trial synthesis of the search loop units
========================================

The CORDIC and the lag update were synthesized alone at the slow corner
(1.08 V, 125 C), each inside a wrapper that registers every input, with a
6.25 ns clock, 5% late derate and 0.35 ns of uncertainty (the specification's
0.2 ns plus 0.15 ns for the scan flop's extra setup, since the trial netlist
has plain flops). Each netlist was then placed, with placement parasitics,
design repair and legal placement, to read the slack.

=====================  ==========  ==========
Figure                 cordic      lag_update
=====================  ==========  ==========
cells, module alone    4,812       1,595
registers              353         118
area (um2)             61,645      20,202
placed worst slack     +0.272 ns   +0.360 ns
=====================  ==========  ==========

The CORDIC does two iterations a cycle with one carry-propagate adder a
cycle: the first iteration's y sign comes from one adder, and the second
iteration is formed for both directions as one carry-save sum each and
selected by that sign. Its worst path runs from `pair[0].y_rotated[19]` to
`pair[1].x_rotated[19]`:

::

   clock to Q                          0.375
   sign fan-out                        0.66
   direction XOR                       0.87
   first iteration's y sign            2.16
   select fan-out                      2.61
   carry-save rows                     3.80
   final carry network                 5.27
   sum bit (arrival)                   5.407   required 5.679

The normalization stage has +0.331 ns and the iteration pairs +0.27 to
+0.52 ns. Two chained iterations would not fit, so the plan's structure
stands and the rest of the engine was built around it.

The lag update shares one multiplier between the carrier term (at pass
start) and the phase-to-lag step (after the CORDIC). Two multipliers took
2,505 cells against 1,696. Its worst path is `in_valid_q` to
`carrier_term[13]` through the multiplier and the carrier hold select
(5.334 ns against 5.694 ns).

Both units were compared bit for bit with the specification's arithmetic
over 600,000 random and corner vectors each, with no mismatch. Not run here:
scan flop mapping, clock tree, hold and routing.
