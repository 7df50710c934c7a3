Salzburg-DE specification
=========================

Salzburg-DE estimates axial tissue displacement for shear-wave elastography.
It takes complex baseband lines, correlates each tracking line with its
reference line in 16-sample windows, and searches for the lag at which the
correlation phase, corrected by the carrier term, is zero. It is one flat block
`salzburg_de` in IHP SG13G2, clocked at 160 MHz (6.25 ns) at the slow corner
(1.08 V, 125 C). The ports, registers and stream formats are given in the
interface description.

The search follows the windowed cross-correlation of replicated processing
modules in "An adaptive embedded architecture for real-time particle image
velocimetry algorithms" (Aubert, Bochard, Fresse), sections 2 and 3, with the
spatial correlation plane replaced by a phase-zero search on complex
baseband data.

Units
-----

=======================  ==========================================================
Module                   Function
=======================  ==========================================================
`salzburg_de`            top level, generate loop over `ENGINES` engines
`ingest`                 frames lines, checks their length, broadcasts references,
                         deals tracking lines, assigns line tags
`engine`                 one window in flight, with the units below
`line_store`             reference and frame banks, ping-pong halves, write buffer,
                         access arbitration
`tap_store`              tap bank and its APB write and read-back port
`interpolator`           four-tap polyphase filter on I and Q
`correlator`             complex multiply-accumulate over 16 samples
`cordic`                 vectoring CORDIC, two iterations a cycle
`lag_update`             carrier term, phase-to-lag gain, clamp, convergence
`search_control`         passes, windows and lines of one engine
`result_buffer`          eight results (one line) of one engine
`readback_mux`           selects the engine's read-back word from its three banks
`result_merge`           drains the result buffers in dealing order
`apb_bridge`             APB slave on `pclk`, request and acknowledge to `clk`
`control_registers`      configuration, status, identity and tap access on `clk`
`bist_access`            BIST sequencing and the pipeline to every SRAM's BIST pins
`pass_through`           two register stages for the beamformer bus
`sram_256x32`            wrapper of `RM_IHPSG13_1P_256x32_c2_bm_bist`
`sram_64x64`             wrapper of `RM_IHPSG13_1P_64x64_c2_bm_bist`
`clock_gate`             wrapper of `sg13g2_slgcp_1`
`sync_cell`              two-flop synchronizer
`reset_sync`             reset synchronizer, asynchronous assert, synchronous release
=======================  ==========================================================

Number formats
--------------

=================  ===============================================================
Quantity           Format
=================  ===============================================================
sample             I and Q, 16-bit two's complement
tap                16-bit two's complement, 14 fractional bits
lag L              16-bit two's complement, 10 fractional bits (+-32 samples)
angle              16-bit binary angle, 65536 units a turn, two's complement
`THETA`            unsigned binary angle per sample
`GAIN`             unsigned, lag units (1/1024 sample) per angle unit, times 4096
`THRESHOLD`        unsigned binary angle
`LIMIT`            unsigned lag, 10 fractional bits
`FLOOR`            unsigned exponent, 0 to 63
=================  ===============================================================

For a carrier phase per sample of θ angle units, the gain that moves the lag
onto the zero of the phase in one pass is `GAIN` = 2^22 / θ, rounded.

Search arithmetic
-----------------

This section is bit-exact. The reference model implements it line by line,
and the RTL must give the same results. `>>>` is an arithmetic shift right
(rounding toward minus infinity). All sums are exact.

A line holds samples x(0) to x(127). Samples outside the line read as zero.
A window w (0 to 7) covers samples b = 16w to b + 15.

**Lag split.** The integer part is n = L >>> 10 and the tap phase is
p = L[9:4], the top six fractional bits.

**Interpolation.** With t_j the four taps of phase p, for k = 0 to 15:

::

   acc = sum over j = 0..3 of t_j * x(b + k + n + j - 1)     (I and Q apart)
   y(k) = saturate16((acc + 8192) >>> 14)

A pass therefore reads the 19 frame samples b + n - 1 to b + n + 17.

**Correlation.** With r(k) the reference sample b + k, over k = 0 to 15:

::

   re = sum of (y_I(k) * r_I(k) + y_Q(k) * r_Q(k))
   im = sum of (y_Q(k) * r_I(k) - y_I(k) * r_Q(k))

This is C = sum of y(k) * conj(r(k)). Both sums fit 38-bit signed registers.

**Floor and normalization.** With mag(v) = v for v >= 0 and ~v (bitwise
inverse) otherwise, m = mag(re) | mag(im):

* If m >>> `FLOOR` is 0, the correlation is below the floor. The window ends
  at once with the lag unchanged, converged = 0 and low = 1.
* Otherwise s = max(0, h - 16), where h is the index of the highest 1 bit of
  m, and x0 = re >>> s, y0 = im >>> s. Both lie in [-2^17, 2^17).

With `FLOOR` = 0 a window is below the floor only when re and im are both 0
or -1.

**Carrier term.** c = ((`THETA` * L) >>> 10) mod 2^16, with `THETA` unsigned
and L signed.

**CORDIC.** x and y are 20-bit signed, z a 16-bit angle, all arithmetic on z
modulo 2^16.

::

   if x0 < 0:  x = -x0, y = -y0, z = c + 32768
   else:       x = x0,  y = y0,  z = c
   for i = 0 .. 11:
       if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A(i)
       else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A(i)
   phase = z, read as signed

with A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5 (the
arctangent of 2^-i in angle units, rounded). Both updates of one iteration
use the x and y from before it. The phase is arg C + θL, wrapped to
[-32768, 32767].

**Lag update.**

::

   step = (GAIN * phase) >>> 12
   next = clamp(L - step, -LIMIT, +LIMIT)
   converged = |phase| < THRESHOLD       (|-32768| = 32768)

**Search.** The first window of a line starts at L = 0, and every later
window starts at the final lag of the window before it. A pass computes the
phase at the window's current lag L. A window ends after the pass in which
converged = 1 or after its fourth pass, with the final lag `next`, the pass
count and the converged flag of that pass. A window that ends below the floor
keeps the lag L of that pass.

**Sign convention.** A frame that is the reference delayed by τ samples,
demodulated with a carrier of θ a sample, carries the baseband phase -θτ. The
correlation at lag L then has arg C = -θτ and phase = θ(L - τ), so the update
moves L to τ. A frame delayed by +0.25 sample therefore returns +0.25 (256).

Engine pipeline
---------------

An engine keeps one window in flight. A pass reads the tap word of phase p
once, reads 19 frame samples one a cycle, filters them, and correlates the 16
results with the 16 reference samples as they arrive. The loop from the last
correlator product of a pass to the first interpolated sample of the next
pass is the search loop, and its length sets the throughput.

===================================================  ======
Step                                                 Cycles
===================================================  ======
final accumulation after the last product            2
normalization shift and floor detection              1
CORDIC, 12 iterations at two a cycle                 6
lag step and lag add, two stages                     2
clamp and decision                                   1
frame and tap address to the SRAM                    1
SRAM read into the output register                   1
three more reads to fill the four taps               3
multiply (two stages), sum and round                 4
**search loop**                                      **21**
===================================================  ======

A pass then lasts the loop, the correlator's two-stage product and 15 more
products: 21 + 2 + 15 = 38 cycles, within the 40 that four passes in 160
cycles allow. The loop budget is at most 24 cycles, and at most 23 with a
two-stage correlator multiply. The RTL asserts that no window takes more than
160 cycles.

A window of four passes takes 152 cycles, so `ENGINES` engines give one
estimate every 160 / `ENGINES` cycles or better in a sustained workload in
which every window takes four passes and each reference line is followed by
at least `ENGINES` tracking lines. A reference line waits for its bank half
until the tracking lines on the older reference are done, so with fewer
tracking lines to a reference some engines stand idle.

**CORDIC in one cycle budget.** One 20-bit iteration maps to about 3.2 ns
of logic at the slow corner, two chained ones to about 6.1 ns, against about
5.1 ns usable. Each cycle therefore does one carry-propagate addition: the
first iteration of the pair is completed, and the second is formed for both
directions in carry-save form and selected by the sign of the first.

Memories
--------

=========  ==================================  ======  ==============================
Bank       Macro                               Count   Contents
=========  ==================================  ======  ==============================
reference  `RM_IHPSG13_1P_256x32_c2_bm_bist`   1 each  two reference lines, one
                                                       sample a word
frame      `RM_IHPSG13_1P_256x32_c2_bm_bist`   1 each  two tracking lines
taps       `RM_IHPSG13_1P_64x64_c2_bm_bist`    1 each  64 phases of four taps
=========  ==================================  ======  ==============================

Half h of a 256x32 bank holds sample m of its line at address 128h + m. Each
bank is single ported. Search reads take priority. Line writes wait in the
engine's write buffer (one sample a cycle into the bank), and tap writes from
APB wait for a free cycle. Every `A_DOUT` goes straight into a register
placed at the pin, with nothing between. The `A_DLY` pins are tied to 1.

The slow-corner read takes 5.2 to 5.3 ns from `A_CLK` to `A_DOUT`, and about
5.45 ns with the 5% derate, against 6.25 ns less 0.2 ns of uncertainty and
the scan flop's 0.34 ns setup. The SRAM clock pins are therefore scheduled
about 0.5 ns ahead of the register tree. The address, data, mask and enable
pins need about 0.9 ns of hold at the slow corner, so every SRAM input also
gets a delay cell after the clock tree.

Clocking, resets and test
-------------------------

The APB bridge is the only clock-domain crossing. A request level with its
address, data and direction held stable crosses to `clk` through a
`sync_cell`. The core copies the held fields when it accepts the request,
performs the access and raises an acknowledge level that crosses back
through a `sync_cell`. The `pclk` holding registers have no reset.

`rst_n` is synchronized to `clk` by a `reset_sync`, and also to `pclk` by a
second `reset_sync` whose output passes through a `sync_cell` on `pclk` before
any bridge logic reads it, so that every bridge register sees the core reset
on the same `pclk` edge. A core reset, however short, holds that indication
for at least two `pclk` cycles. While it is set, the bridge ends every access
with `apb_slverr`. A flag of the bridge (`reset_seen`) is cleared by the core
reset on `pclk` and set at the first `pclk` edge after it at which the bridge
still sees the indication, by which edge the bridge has ended every access
that it started before the reset. After its own reset the core takes no
request until that flag has reached it through a `sync_cell` and one more
flop. The request crosses one flop fewer, so the core then sees the request
already cleared, and no access that the bridge started before it saw the
reset is performed after it. The core's answer fields have no reset. An access that the
bridge ends on the two `pclk` edges before it sees the reset therefore returns
the core's answer from before the reset.

The indication clears at the fourth `pclk` edge after `rst_n` rises (two
edges in each synchronizer), so the bridge performs an access that it starts
at the fifth edge or later. The flag rises at the third edge. The core takes
it in over three `clk` edges, leaves its wait at the fourth and shows itself
idle at the fifth, at most 31.25 ns after the third `pclk` edge (37.5 ns if
a synchronizer takes an extra edge), and so before the fifth, which comes
40 ns after the third. The bridge starts the first access once it has seen
the core idle, at the seventh `pclk` edge, or the eighth if that synchronizer
takes an extra edge.

The pass-through stages have no reset. Clock gates (`sg13g2_slgcp_1`,
opened by `test_mode`) gate each engine while it is idle with no pending
line or tap write, the pass-through data stages on their valid, and the
write buffers. In `test_mode` the reset synchronizers are bypassed, and
every SRAM enable is held low while `scan_en` is 1.

Resets
------

A reset of `rst_n` alone returns the core to reset and leaves the APB
bridge's own state and the pass-through running. A reset of `preset_n` alone
returns the APB bridge to idle and leaves the core, its registers, lines and
results untouched. No port accepts a transfer while the logic behind it is in
reset: `sample_tready` and `result_tvalid` are low from the assertion of
`rst_n` until two `clk` edges after its release, and every APB access that
begins while the core is in reset, or before the fifth rising edge of `pclk`
after its release, ends with `apb_slverr` and no effect. An access that
begins before the fifth rising edge of `pclk` after `preset_n` rises counts
as beginning at that edge. An access in flight at the assertion also ends
with `apb_slverr`, but one that ends within three `pclk` cycles of the
assertion may end without the error, with its read data from before the
reset. A write is then undone by the reset. The interface
description gives the outcome of each reset at every port.

Floorplan
---------

The block holds three engines (`ENGINES` = 3), chosen at trial synthesis as
the count nearest the planned 100,000 instances. The core is sized for 60%
utilization at the first placement, counting the standard cells (flops at
their scan twin's area, and one tie cell for each tied input) and the
macros, and the die is 1.3 times as wide as tall with a 10 um margin round
the core.

=========================  ==================================================
Quantity                   Value for the frozen RTL
=========================  ==================================================
standard cells             1,338,452 um2
macros                     448,398 um2 (six 256x32 and three 64x64 banks)
core                       1972.32 x 1512.00 um
die                        1992.48 x 1534.68 um (3,057,819 um2)
=========================  ==================================================

The outline above is the one that 60% starting utilization and the 1.3
ratio give for the RTL at its freeze (commit a215d2d). A later change of the RTL needs a reason from a report, a review
finding or a failing test. The flow takes this die and its core (10.08 um
and 11.34 um in from the die's edges, a whole number of sites and rows) as
fixed values rather than deriving them on each run. The floorplan stage
still prints the derivation for comparison, and the floorplan check refuses
a layout whose die or core differs from them. The one later change to rtl/
(commit 1c7e13c) gives the top's engine count a define as its default, for
the four-engine derivative, and leaves the base's synthesized netlist and
layout unchanged.

Engines 0 and 1 take the north-west and north-east quadrants and engine 2
the south-west. Each engine's reference and frame banks sit side by side
against the north edge (north engines) or the south edge (engine 2), pins
facing the core centre, outer ends flush to the west or east core edge. Each
tap bank sits 395 to 400 um further in, flipped so that its pins face the
reference and frame pins; its pin edge lies 0.8 um inside a 7.2 um gcell of
the global router, since an edge across the middle of a gcell left that
gcell half blocked where the bank's pins and the routes past its inner end
meet. The engine's memory-side units (`line_store`, `tap_store`,
`interpolator`, `correlator`, `readback_mux`) are held in the channel
between the three banks during global placement, from the outer edge inward
as far as their area needs at 72% density. The channel holds no more than
that, so the loop units (`cordic`, `lag_update`, `search_control`,
`result_buffer`) of the north engines sit in the middle band below the
opening beside their tap bank. A band across the middle of the die, between
the tap banks, holds no macro and carries the pass-through from its west
pins to its east pins. `ingest` and the sample pins hold the centre of the
north edge; the result merge, APB bridge, control registers and BIST access
hold the south centre and east, next to their pins.

The opening between the inner ends of the north tap banks (about 380 um) is
the only way between the north channels and the rest of the die below Metal5,
and so sets the routing. About 865 nets cross it in the final layout,
against some 1,370 tracks on Metal2 and Metal4. It carries a 20% placement
blockage that reaches 40 um into the middle band, and the tap banks keep no
routing obstruction at their inner ends. Three measures keep needless nets
out of it: every tied input has a tie cell of its own beside it, rather than
a buffer tree from one tie cell; the scan enable reaches each placement
region through a buffer inside the region, and that tree is kept out of
timing repair; and the read-back select sits with the banks.

Every macro is placed in orientation N or FS, with a 20 um halo that holds no
standard cell and routing obstructions on Metal1 to Metal4 along its three
sides without pins. Four rows along each SRAM pin edge are held to half
density during global placement, so that the delay cells of the SRAM input
hold repair find room there.

Each engine is kept whole in synthesis and sends the common units one 64-bit
read-back word, selected from its three SRAM output registers, rather than
all three, so that fewer signals cross the row of the north tap banks. The
select is a unit of its own (`readback_mux`), kept whole too, so that the
layout holds it with the memory-side units: only the selected word then
leaves the channel, not the 128 bank outputs.

For the functional change planned after this revision, registers keep
their RTL names through synthesis and layout, the scan chains can be traced
and re-stitched from the database by location (flow/scan.tcl,
scripts/scan_shift.py), and each clock leaf is a net of its own that a
script can read and extend. The clock tree's leaves drive at most seven
registers, one fewer than the libraries' fanout limit, so that every leaf
can take one more flop without a new tree cell. With eight, the leaves
near engine 2's `lag_update` were all full and the nearest with room lay
461 um away. Each engine's `lag_update` (about 1,660 cells)
lies within some 170 x 170 um of the middle band beside its `cordic` and
`search_control`, not beside its banks as the plan has it: a fence at the
mouth of each channel pushed the CORDIC away from the correlator and cost
0.7 ns of setup at global route. About 11,000 um2 of fill, free sites for
some 800 small cells, lies within each of these boxes in the final layout.

Power grid
----------

The grid has Metal1 rails (0.44 um) along the rows, TopMetal1 straps of VDD
and VSS that cross the whole core from south to north, and Metal5 straps
over each SRAM. The TopMetal1 straps are the block's supply pins. Each rail
joins every strap of its net that crosses it through a stack of vias from
Metal1 to TopMetal1, and each SRAM's Metal4 supply pins join its Metal5
straps, which join the TopMetal1 straps above. Signals route on Metal1 to
Metal5.

The static IR drop limit is 3% of the supply on each rail for the chip.
The block keeps 1% (12 mV at 1.2 V), and the chip's TopMetal2 grid, bumps
and package have the other 2%. The grid is sized from the following
figures, taken from the workload's power analysis and the drop analysis of
the routed layout with straps at the platform's stock pitch of 75.6 um.

=========================================  ===================================
Quantity                                   Value
=========================================  ===================================
power at the workload (typical, 1.2 V)     82.0 mW, 68.3 mA
through the rails' via stacks              62.2 mA (the SRAMs draw 7.4 mW)
via stack, Metal1 to TopMetal1             4 x (20 ohm / 5 cuts) + 4 ohm / 2
                                           cuts = 18 ohm
current per stack at a 75.6 um pitch       15 uA on average, 59 uA at most
rail                                       0.135 ohm/sq / 0.44 um
                                           = 0.31 ohm/um
=========================================  ===================================

The drop is mostly that of the via stacks. A stack carries the current of a
rail over one pitch P, so the worst stack at pitch P carries about
59 uA x P / 75.6 um and drops 18 ohm times that, and the rail adds the drop
of a line fed from both ends, at most about 0.7 mV at twice the stock pitch.
The TopMetal1 strap itself, fed by the chip at every TopMetal2 crossing,
adds little (0.21 mA at most in any segment). The current limits are far
off: 12 uA a cut against 0.4 mA, and 0.1 mA/um of TopMetal1 against 15.

Three bounds then set the pitch. The drop stays within the block's 1% up to
a pitch of about 400 um. Each SRAM must be crossed by at least two straps of
each net, so that its macro grid is fed from both ends, and the narrowest
SRAM (256x32) is 416.64 um wide, which bounds the pitch at 208 um. Below
that, every strap costs routing: its via stacks block about six tracks of
Metal2 and of Metal4 over the core's full height. The pitch is therefore
151.2 um for each net, with VDD and VSS straps interleaved 75.6 um apart,
the largest multiple of the stock pitch within these bounds. The width stays
at 2.2 um, since it sets the five cuts of each via layer in the stack, and
the first strap is centred 2.0 um inside the core's west edge, so that no rail end
is more than about half a pitch from a strap of its net. In the routed
layout this gives a drop of 0.232% on VDD and 0.146% on VSS (sign-off of
the final base layout), and the global
router counts 3% more Metal2 and Metal4 capacity than with the stock pitch.
The budget leaves the chip 2% on each rail; by these figures 2.77% on VDD
and 2.85% on VSS of the 3% limit are left.

The core carries no Metal5 straps. Metal5 runs in the same direction as the
rails, so a core strap on Metal5 meets only the rail under it and feeds only
that one; the other rails still draw their current through their own
stacks to TopMetal1. A trial layout with Metal5 straps 1.2 um wide at a
75.6 um pitch across the core, joined to the TopMetal1 straps, gave a drop
of 0.103% on VDD and 0.107% on VSS against 0.103% and 0.099% without them,
and took 4.7% of the Metal5 routing capacity, which the pass-through needs
over the SRAMs (runs/07_power_grid.rst).

ECO revision: lag-step damping
------------------------------

The ECO revision (`salzburg_de-eco`) damps lag oscillation. Near the push
focus a window's search can step across the true lag and back, pass after
pass, when the programmed gain is too high for the local carrier. The ECO
revision halves a lag step whose sign differs from the sign of the step
before it in the same window. The base revision has no damping, and both
revisions are delivered. Everything not stated here is as in the base
revision.

**Step and sign.** The step of a pass is `step = (GAIN * phase) >>> 12`, the
20-bit two's complement value that the lag update subtracts from L. Its sign
is its sign bit: a negative step has sign 1, and a zero or positive step has
sign 0. Since the shift keeps the sign of the product, the sign is 1 exactly
when the phase is negative and `GAIN` is not 0.

**Damping.** Each engine's `lag_update` holds one previous-sign flop,
`last_sign`. In passes 2 to 4 of a window, a step whose sign differs from
`last_sign` is halved before it is subtracted:

::

   flip = (pass != 1) and (sign(step) != last_sign)
   used = flip ? step >>> 1 : step
   next = clamp(L - used, -LIMIT, +LIMIT)

The halving rounds toward minus infinity, like every shift in this
specification: a step of +5 becomes +2, +1 becomes 0, -1 stays -1 and -5
becomes -3. A halved step keeps its sign. The first pass of a window is
never halved, and the halving is not carried on: a step with the same sign as
the one before is taken whole. Every pass that reaches the lag update, a
pass below the floor included, loads `last_sign` with its step's sign. The
phase, the converged flag, the floor test and the end of a window are
computed as in the base revision, so only `next` changes directly. Through
it the lags of later passes and windows change, and with them the pass
counts, the converged and low flags, and the lag that a window below the
floor returns.

**Reset, BIST and flush.** A core reset clears `last_sign`. BIST and the
flush that BIST entry causes neither clear nor load it, and a flushed pass
does not load it. The flop is read only by the second and later passes of the
window whose first pass loaded it, so its value after a reset, BIST, a dropped
line or a new line never reaches a result.

**Identity.** The `ID` register of the ECO revision reads revision 2
(0x5DE0_02NN), so that software can tell the revisions apart. Stream
formats, the other registers, latencies and throughput are unchanged.

**Example.** With `GAIN` twice the value of 2^22 / θ, each step of the base
revision moves L twice as far as the phase asks, to the mirror image of L
across the true lag, and a window ends after four passes without
converging. In the ECO revision the second step flips sign and is halved,
which lands on the true lag, and the third pass converges. With θ = 4096,
`GAIN` = 2048 and a delay of +0.25 sample, the base steps are -512, +512,
-512 and +512 and the window ends at 0, not converged. The ECO revision
halves the second step to +256 and converges at 256 in the third pass.

**Logic.** The step register and the pass number travel together in the
lag update's first stage. The first stage of the base revision has slack
to spare, while the path from `step` through the ripple subtraction to
`moved` had 0.88 ns at the slow corner with ideal clocks in the base
revision's routed layout, too little for the four gates of `flip` ahead of
the subtraction. `flip` is therefore formed in the first stage from the
phase's sign bit, `GAIN` and the pass number, and registered beside `step`.
Each engine gains:

* `step_flip`, a scan flop with the core reset, loaded in every cycle with
  `(pass != 1) and ((phase < 0 and GAIN != 0) != last_sign)` through ten
  gates (five OR4 for `GAIN`, AND2, XOR2, NOR2, NAND2, AND2);
* `last_sign`, a scan flop with the core reset, loaded with step bit 19
  when the step is valid and held otherwise, through a 2-input multiplexer;
* 19 two-input multiplexers, selected by `step_flip` through three buffers,
  that give bit i or bit i + 1 of `step` to bits 0 to 18 of the subtrahend;
  bit 19 is unchanged.

That is 35 cells an engine. The `ID` change adds eight cells at
`answer_data` bits 8 and 9 in `control_registers`: a decode of word 0 in
the decode state, which clears bit 8 and sets bit 9 of the loaded word. The
ECO revision has 113 new cells in all (runs/09_eco.rst). The path from
`step` to `moved` gains one multiplexer and its select buffer.

**Layout ECO.** The ECO revision is made from the base revision's final
routed database by a script (flow/eco.tcl). No tool computes a functional
patch, and a new synthesis keeps only the register names, so the script
builds the new cells itself: it finds the `step`, `step_pass`, `step_valid`
and `answer_data` registers and the lag update's inputs by their RTL names,
puts the multiplexers on the `step` nets ahead of the subtraction's existing
loads, and adds the rest as listed above. The patched RTL's synthesis
netlist is the reference that the ECO netlist is proved equal to.

Macros, pins, the power grid and the clock tree are frozen. Filler is taken
out only within 40 um of the new cells' places, the new cells are placed in
the sites so freed, and that area is filled again. The gates that read the
`GAIN` and phase registers sit beside those registers, since their outputs
also feed the multiplier, and the rest beside `step[19]`. Each new flop
joins the nearest clock leaf of its engine's gated clock that has room for
it, with no clock-tree cell added, moved or resized, and the nearest reset
and scan enable branches with room; a full scan enable or reset tree gets
one new buffer. Both flops are stitched into the scan chain of `step[19]`
right after it, so that the chain grows by two flops. Global and detailed routing then run
incrementally on the changed nets, followed by the GDS. At most 400 logic
cells may be added or moved in all; filler is not counted, and its
removal and refill are reported apart. The revision is signed off with the
same limits as the base.

Four-engine derivative
----------------------

The derivative (`salzburg_de_e4`) is the frozen RTL with four engines, the
product line's planned size. Its design description defines
`SALZBURG_DE_ENGINES` as 4, which sets the default of the top's `ENGINES`
parameter, so the testbench and every check read the same top with no
parameter override, and the base revision's RTL keeps three engines (its
synthesized netlist and every layout DEF rebuild unchanged). The derivative
has eight 256x32 and four 64x64 SRAMs, and its ports, clocks, modes, port
budgets and reset behaviour are the base revision's. The engine count
shows at the ports only in values: `ID` reads 0x5DE0_0104, `bist_select`
reaches twelve SRAMs (0 to 11) on the same four bits, and lines are dealt to
four engines in turn. The results do not
depend on the engine count, so the derivative is tested against the same
model vectors.

=========================  ==================================================
Quantity                   Value
=========================  ==================================================
cells at first synthesis   119,153 (116,202 without buffers and ties),
                           10,545 registers
against the plan           about 100,000 instances: 19% over
throughput                 38.03 cycles per estimate, 152.1 per engine
                           (workload)
standard cells             1,738,758 um2 (flops at their scan twin's area)
macros                     597,865 um2
core                       2255.04 x 1727.46 um
die                        2275.20 x 1750.14 um (3,981,919 um2)
=========================  ==================================================

The outline is derived as for the base revision, at 60% utilization at the
first placement and a die 1.3 times as wide as tall, and is then fixed in the
derivative's settings; the floorplan check refuses any other.

The floorplan is the base's with the fourth quadrant filled. Engines 0 and 1
take the north-west and north-east quadrants, engines 2 and 3 the south-west
and south-east, each with its reference and frame banks against its outer
edge and its tap bank about 400 um further in, pins facing. The
memory-side units sit in each engine's channel and the loop units in the
middle band beside the opening at the tap bank's inner end, as in the base.
`ingest` deals lines to the four engines from the centre of the north edge,
and the result merge, APB bridge, control registers and BIST access hold the
south gap between the south bank pairs, next to their pins. The
pass-through's first stage sits at the west pins and its second at the east
pins, with the long run between them in the middle band. The die is 282 um
wider than the base's, so the scan enable no longer reaches the placement
regions' buffers from the port in one net within the slew limit: the port
drives one trunk buffer, which drives the buffers of the two middle regions
and one buffer for each of the west and east halves.

The grid is the base's: TopMetal1 straps 2.2 um wide at 151.2 um for each
net, the first 2.0 um inside the core's west edge, and Metal5 straps over
each SRAM. Its derivation holds for this outline because it rests on the
current of one rail over one pitch, and the derivative draws about the same
current per unit of core area as the base: 25.2 mW per mm2 of core at the
workload against 27.2 mW. The SRAMs are the
base's, so every one is crossed by at least two straps of each net. The
block keeps 1% of the 3% limit, and the routed derivative drops 0.216% on VDD and
0.196% on VSS (sign-off of the final layout, run record 14), leaving 2.78% and
2.80% to the chip.

The clock tree's leaves drive at most seven registers, as in the base, so
that each has room for an ECO flop. The 10,545 scan flops of the logic and
the 22 spare flops form 15 chains of 698 or 699 flops on `clk` and one of 94
on `pclk`.

The sign-off takes the extraction rules' capacitance 1.12 times over at the
slow corner and 0.88 times at the fast one. At nominal capacitance the
route stage of release 1.1 read up to 0.31 ns more setup slack than the
sign-off on this die's longer, weakly driven paths, and a metal-only ECO
could not resize a cell to make up for it, so the derivative's flow times
each corner with the sign-off's capacitance from placement on. Placement,
the clock tree and global routing estimate wires with the platform's
resistance and capacitance per unit length, the capacitance scaled by each
corner's factor. After detailed routing the layout is extracted with the
sign-off's extractor (OpenROAD's, with the kit's rules), and each corner
reads that extraction with its capacitance scaled in the same way. The
route stage's last repair extracts with rules whose capacitance is 1.12
times the kit's, the slow corner's. The three-engine revisions keep their
released settings. For the rebuilt layout the route stage and the sign-off
read (run record 14):

==================  ===========  ==========
Slack (ns)          route stage  sign-off
==================  ===========  ==========
setup, slow         +0.131       +0.13155
hold, slow          +0.149       +0.14889
setup, fast         +2.129       +2.1182
hold, fast          +0.051       +0.068572
==================  ===========  ==========

Every difference is under 18 ps. The finish stage, which extracts the
filled layout again, reads +0.063 ns of hold at the fast corner.

The sign-off holds every register at a port within 0.5 ns of the registers'
mean clock arrival. The pass-through's second stage has a clock gate of its
own, and on this die its flops came 0.575 ns after the mean. After the clock
tree is built, the clock gate, or for an ungated register its leaf buffer,
of every port register more than 0.3 ns after the mean is hung on the net of
the ungated tree that brings its latest register nearest 0.15 ns after the
mean, where that net has room under the fanout limit of 8.

Spare cells of the derivative
-----------------------------

The derivative's base layers are made before the damping of the ECO
revision is approved, and the damping must then follow as a change of the
metal and via masks alone. Its layout therefore carries spare cells in
islands where the damping's cells must sit. The islands are sized from what
the damping took once it was timed in the three-engine ECO revision (run
record 09): per engine 20 MUX2, five OR4, select buffers of drive 8 and 4,
two scan flops of drive 2, and the readers of the gain and phase
registers beside those registers. Each type is doubled, and the select
buffers are taken one size up. The kit's largest scan flop with a reset has
drive 2 (`sg13g2_sdfrbpq_2`), so the flops keep that size. Each island also
holds inverters, buffers and delay cells for hold repair, and unconnected
antenna diodes, about one for each spare input that may take a long wire,
since a metal-only change can add no diode.

=============  ===============================  =====================================================
Island         Place                            Contents
=============  ===============================  =====================================================
`eN_lag`       around engine N's `step[19]`     40 mux2, 2 or4, 2 and2, 2 xor2, 2 nor2, 2 nand2,
               register in its lag update       4 sdfrbpq_2, 2 buf_16, 4 buf_8; hold: 4 dlygate4sd3,
                                                2 buf_2, 2 inv_2; 10 antenna diodes (78 cells)
`eN_gain`      around the centre of engine N's  8 or4; hold: 2 dlygate4sd3, 2 buf_2, 2 inv_2;
               `pass_gain` register             2 antenna diodes (16 cells)
`eN_cordic`    beside bit 15 of the CORDIC's    2 and2; hold: 2 dlygate4sd3, buf_2, inv_2;
               last stage (`pair[5]`)           2 antenna diodes (8 cells)
`ingest`,      around the centre of the unit's  4 mux2, 2 each of nand2, nor2, and2, or2, xor2,
`merge`        cells                            2 sdfrbpq_2, buf_8; hold: 2 dlygate4sd3, 2 buf_2,
                                                2 inv_2; 2 antenna diodes (25 cells)
`control`      beside `answer_data` bits 8      the same, and for a change of `ID` 4 nor4,
               and 9 in the control registers   4 nor2, 2 and4, 2 and2, 2 nor2b, 2 a21o (41 cells)
=============  ===============================  =====================================================

That is 499 spare cells (62 of them antenna diodes) and 437 tie cells, one
for each spare gate or flop: 8,155.7 um2 of spares and 3,171.6 um2 of ties.
The outline is the derivative's fixed one. At the final layout the cells
fill 65.82% of the core with the spares and 65.53% without them (62.73%
and 62.44% at placement). The spare map in the integration notes lists each
island's place and contents, written from the final DEF.

**Ties and outputs.** Every input of a spare gate is tied low through that
gate's own tie cell, and its outputs are left open. The islands are placed
after the first global placement and legalized with the rest, and the
gates, diodes and ties keep their size through every repair.

**Flops.** A spare flop takes the clock, reset and scan enable nets of a
register of its unit and is stitched into the scan chains by location with
the other flops; only its data input is tied. It is free while the tree
builder hangs it on a leaf and is held at its size before and after. A used
spare flop therefore joins a clock leaf, a reset branch and a chain that
already carry it, and neither the clock tree nor the reset tree changes. The
lag islands' flops take the clock of `step[19]`, the engine's gated clock,
on which the whole lag update runs: the damping's `last_sign` and
`step_flip` are lag-update registers, so a spare flop there is clocked
exactly as in the RTL, with the engine's reset branch. The flops of the
`ingest`, `merge` and `control` islands take the free-running `clk` and the
core reset of `sample_tready`, `res_clear` and `line_error_flag`, the clock
and reset of those units; a register there that holds its value takes a
spare multiplexer as its enable.

**Checks.** The synthesis netlist has no spare cell. The register-by-register
equivalence of the placed and synthesis netlists takes the unused spare
flops out of a copy of the layout netlist, with their outputs held at 0
(they are tied and reset to 0), and in the ECO layout names each used one
after the register that it stands for. The four-state simulation runs the
routed netlist as it is: each spare flop resets to 0 on its unit's reset
and takes its tied data input, and every spare gate's inputs are tied, so
no spare leaves an unknown. The scan shift goes through every chain with the
spare flops in it.

Metal-only ECO of the derivative
--------------------------------

The ECO revision of the derivative (`salzburg_de_e4-eco`) is the ECO
revision's RTL with four engines. Its layout is made from the derivative's
final routed layout by a script (flow/spare_eco.tcl) from spare cells alone:
no cell is added, removed, moved or resized, filler included. For each
engine it takes the damping's cells from the nearest island of their type:
the four OR4 that read `GAIN` from the gain island, the AND2 that reads the
phase's sign from the CORDIC island, and from the lag island the fifth OR4,
the flip logic, the two flops, the select buffer of drive 16 with two of
drive 8, and 19 multiplexers, each the nearest free one to its `step` bit.
A multiplexer takes the subtraction's loads of its bit; where the bit's
buffer tree also feeds the scan path (the bit's own flop can end a scan
chain), only the branches that feed logic alone move, and the scan path
keeps the bit.
The `ID` change takes its eight cells from the control island. Where an
island has no free spare of a type, the script stops with an error and
writes no layout; it never adds a cell instead.

A spare's outputs have never been routed, so wires of other nets may run
over them. Before the patch, a script (flow/spare_access.py) lists the
spare gates on whose output no Metal1-to-Metal2 via fits with the Metal2
spacing to the wires that the ECO holds, and the patch leaves them out of
its pool.

The patch's nets are routed on Metal2 and Metal3 alone, with every other
wire held: in a scratch copy of the patched layout every other routed net
becomes special wiring, which the router keeps as it is. Signal nets wired
on Metal3 and below within 1 um of a used spare are routed again with the
changed nets, since they may cover one of its pins. The new wiring is then
spliced into the patched layout, where every other net keeps its wiring
exactly. The router lays every net of the patch out again, those that
only gain a pin included. The derivative's layout therefore keeps every net
that the patch touches on Metal2 and Metal3 from global routing on: the
`step` bits and the buffer and inverter trees behind them, `step_valid`,
the `step_pass` inputs, the `pass_gain` bits and
bit 15 of the CORDIC's last stage of each engine, the control registers'
`command_addr` bits 2 to 11, `state` and `answer_data` inputs, and the
spares' tie nets and flop outputs. Routing them again then leaves the masks
from Via3 up as they are.

The derivative's flow leaves room for the damping: paths from the `step`
registers must meet the period less 0.9 ns, about what the damping's flop,
select buffers and multiplexer add ahead of them. This bound serves
placement, the clock tree and global routing, and is taken off before the
route stage's last repair, so that the repair works on the paths that fail
the real constraints.

The ECO script's layout is timed with the sign-off's extraction and
capacitance at each corner, as the derivative's flow is, since no cell can
be resized afterwards; its new paths must meet setup at the slow corner and
hold at the slow and fast corners, with delay cells from the islands if
needed. Run record 15 gives the spares used and left, the masks that change,
the rerouted nets and the timing.

The reference netlist of the derivative ECO revision's equivalence proofs
and sign-off is the derivative's own synthesis netlist with the changed
registers' fan-in cones taken from a synthesis of the patched RTL
(scripts/patch_netlist.py, `make e4-eco-reference`): the two new registers
of each engine, the lag update's `moved` registers and `answer_data` bits 8
and 9 (eco/changed_registers.txt). A cone ends at registers, clock gates,
SRAMs and ports, where it joins the derivative's nets; gates that the
derivative's netlist already has with the same inputs are shared, and its
gates that drive nothing afterwards are swept. The unchanged logic thus
keeps the structure that the layout was made from: a new synthesis of the
whole patched RTL builds the interpolators' multipliers differently, and a
proof of the layout against it stays undecided on those registers. The
script stops where a new register feeds a register that is not in the
list. That the reference equals the patched RTL is shown by the project's
own proof (`make e4-eco-equivalence`, first step), and the layout's
equality with the reference by the sign-off's equiv check and the proof's
second step.

That first step is split into two proofs at registers (scripts/split_proof.py),
since a single proof of the whole reference against the whole patched RTL
decided in one run and stayed undecided in another (run record 17). The
registers that the patch touches, the changed set, are named in
eco/split_registers.txt: `moved`, `step_flip` and `last_sign` of each
engine's lag update, and `answer_data`. Their support is every other
register that their data, clock and clear inputs reach through logic in
either design, 131 registers (692 bits) in the derivative. Both proofs
compare the reference with the patched RTL in the same mode as the whole
proof, with the registers free, and each register is paired across the cut
by the names of its bits.

======================  =================================  ==================================
Proof                   Cut                                Compared
======================  =================================  ==================================
unchanged part          each changed register becomes an   every output of the block, every
                        input port of both designs         SRAM pin and every support register
changed part            each support register becomes an   every changed register; the
                        input port of both designs         block's outputs are left off
======================  =================================  ==================================

The unchanged part shows that the block's outputs and the support registers
agree for any sequence of values of the changed registers, and the changed
part that the changed registers agree whenever the support registers and
the inputs do. Every boundary of the cut is a register output, so neither
part reads the other within a cycle, and by induction over the cycles both
parts then see the same values in the whole design. Together they state
what the whole proof states, for every register and output of the
reference, and neither assumes any part equal. A flip-flop that the
register record lists as inverted (one that resets to 1, which the kit's
flip-flops hold as the complement) reaches its port through an inverter.
A register left out of the list keeps its own logic inside the unchanged
part, which is then harder to prove but not less strict.
