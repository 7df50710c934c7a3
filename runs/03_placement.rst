Placement at full size
======================

The netlist of three engines was placed at full size with `make place`
(synthesis, floorplan, power grid, scan swap, global placement, chain
stitching, port buffers, design repair, setup repair with ideal clocks,
detailed placement). The figures are from the last placement, at commit
4687462 (RTL of commit 5aea079); the first run and the trial are from RTL
commit 02987ea. Timing is at the slow corner
(1.08 V, 125 C) with the constraints of mode `func`: 5% derate early and late,
200 ps setup and 50 ps hold uncertainty, scan flops and clock gates in, clock
tree not yet built.

Floorplan
---------

The core is sized from the synthesized area at 60% utilization, with flops
counted at their scan twin's area, and the die is 1.3 times as wide as tall.

======================================  ==============================================
Figure                                  Value
======================================  ==============================================
die                                     1970.40 x 1515.78 um (1.2999)
core                                    1950.24 x 1493.10 um
utilization at first placement          59.99%
utilization after repair                62.09%
placed cells                            100,189
scan chains                             15 of 543 to 544 flops on clk, 1 of 94 on pclk
SRAM supply shapes reached by the grid  1,224 of 1,224
======================================  ==============================================

First run and fix
-----------------

The first placement ran design repair only, and missed by 1.148 ns:

::

   g_engine[2].u_engine.u_interpolator.tap2[3] -> product_i2[21]
     ... _21845_/Y (sg13g2_a21oi_1)            4.876
     _21846_/X (sg13g2_xor2_1), 0.133 pF      1.324    6.200
     slack                                            -1.148

One weak gate drove a long wire across the engine. Setup repair with ideal
clocks after the first legal placement (`repair_timing -setup`, then legal
placement again) took the run to -0.235 ns, and keeping the logic cones as
synthesized during that repair (`-skip_remap`) to -0.180 ns.

=============================  ==========  ==========  ============
Slow corner, ideal clocks      design      setup       setup repair,
                               repair      repair      cones kept
=============================  ==========  ==========  ============
worst setup slack              -1.148 ns   -0.235 ns   -0.180 ns
total negative slack           -20.74 ns   -2.748 ns   -1.225 ns
=============================  ==========  ==========  ============

The target for placed timing (no worse than -0.31 ns, 5% of the period) is
met.

Worst paths after repair
------------------------

The worst endpoints are the tap banks' read data (SRAM clock to A_DOUT, then
its output register) and the correlator's products:

::

   tap_bank.u_macro -> tap_bank.dout_reg[36]                    -0.180
   tap_bank.u_macro -> tap_bank.dout_reg[29]                    -0.176
   tap_bank.u_macro -> tap_bank.dout_reg[22]                    -0.125
   u_correlator.r_i[4] -> u_correlator.product_ii[27]           -0.086

   A_CLK to A_DOUT[36] (64x64 bank, 5% derate)  5.433
   repair's buffer and inverters to dout_reg    0.429    5.862
   required (6.25 - 0.20 - setup)                        5.682

The read itself leaves +0.25 ns. Timing repair pulled the output registers
toward their loads and buffered the wire, which costs 0.43 ns. The early SRAM
clock of the plan adds about 0.5 ns to these paths once the tree is built.
A trial that held the output registers at their pins during repair (placement
status FIRM) made repair move other cells instead and ended at -2.49 ns in
the interpolator, so it was not adopted; the registers will be placed at the
pins with the clock tree, where cell moves can be turned off.

The search loop at placement (`make report-place`): the worst path starting
in the CORDIC has +0.087 ns (from `y_normalized[19]`), and the worst starting
in the lag update +0.141 ns.

SRAM pins, placed
-----------------

=================================  ==========  ==========
Check                              slow        fast
=================================  ==========  ==========
SRAM read, worst setup             -0.180 ns   +3.701 ns
functional SRAM inputs, hold       -0.585 ns   -0.241 ns
BIST SRAM inputs, hold             +0.042 ns   +0.060 ns
=================================  ==========  ==========

The functional input hold misses as the plan expects: the macros ask for
0.875 ns of hold at slow against a 0.345 ns clock-to-output. The early SRAM
clock and one delay cell per input are for the clock tree stage. The BIST
inputs meet hold because their path from the port registers is long.

Not run here: clock tree, routing, extraction, hold repair.
