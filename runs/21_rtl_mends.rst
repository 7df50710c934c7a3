RTL mends and new layouts
=========================

Three faults of the shared RTL were mended, so the base, its ECO revision,
the four-engine derivative and the derivative's ECO revision were laid out
again from the new RTL and signed off again. This record gives the faults
and their mends, the bench checks that show them, the changes that the new
netlists needed in the layout scripts, and the sign-off of the four new
layouts. Figures are from the work tree at commits c11b558 to
e630fd4, as each section says.

Faults and mends
----------------

**APB access at a short core reset.** The core reset reached the bridge
through `u_core_reset_pclk` and the `sync_cell` `u_core_reset_seen`, so the
bridge saw `core_ready` fall up to two `pclk` edges after `rst_n`, while a
core reset of three `clk` cycles released the core about 31 ns after the
assertion. In between, the core left `WAIT_LOW` (the request was low), the
bridge still raised `request` for a new access, the core performed it, and
the bridge then ended it with `apb_slverr`. A read answered just before the
reset copied the answer fields, which the core reset had cleared, and
ended without the error and with 0. The bridge now raises `reset_seen` at
the first `pclk` edge at which it sees `core_ready` low after the core
reset, by which edge it has ended every access that it started and cleared
`request`, and the core stays in `WAIT_LOW` until it has seen that flag
through a `sync_cell` and one flop more. The answer fields have no reset and
are written only in `DECODE`, `EXECUTE` and `TAP`, so a read that the bridge
ends on the edges before it sees the reset returns the answer from before
it. The crossing settings give the flag's synchronizer and the answer
fields' reason that holds now.

**A result beat sent twice at BIST entry.** In phase `RUN` the result merge
cleared its stage on `close_request` but ignored the beat that the port
handed over at the same edge, so `result_tvalid` stayed high with the same
data. It now clears `result_tvalid` there when the port is free.

**Lines lost from the counts at BIST entry.** While the BIST hold acted the
ingest returned to `IDLE` at once, and a line was counted only in `FINISH`,
so a line in `DRAIN`, or one whose last beat was taken at the edge where the
hold first acts (E2), was dropped without its tag, count or status bit. Such
a line is now counted as it ended.

The bench (`resets` and `bist` runs, tb/README.rst) failed on the old RTL
with both engine counts, for example::

   BENCH FAIL resets: write of 008 with a 3-cycle core reset -19.00 ns from its setup edge ended with apb_slverr and took effect after the reset: 008 reads 00001234, not its reset value 0
   BENCH FAIL resets: read of 000 with a core reset 60.00 ns after its setup edge ended without apb_slverr and read data 00000000, not ID's 5de00103
   BENCH FAIL bist: BIST entry with window 3 loaded at E1 and taken at E2: window 3 taken after windows 0 1 2 3
   BENCH FAIL bist: tracking line after a reference line ending 3 edges before E1 was not counted: LINES went from 000f000d to 000f000d, expected 000f000e

and passes on the mended RTL in all four configurations.

Base layout
-----------

Synthesis of the mended RTL gives 90,735 cells (8,251 registers) for the
base, against 90,876 before, and 119,398 for the derivative (119,153). The
base's engines no longer synthesize alike: the memory-side units of
engines 0, 1 and 2 take 274,580, 273,900 and 273,133 um2. The floorplan
sized the east engine 1's region first, at the region density of 0.72, and
left the west engine 0 the rest of the channel, 274,555 um2 of rows, so
placement stopped::

   [INFO LPN-0111] In region memory_0: the cells, with padding, take 274625.78 um^2, and the rows have 271304.80 um^2 beside taps, fixed cells and blockages: 3320.98 um^2 are lacking, before a clock tree and repairs, which want 4 to 5 % more.
   [ERROR GPL-0301] Utilization 101.224 % exceeds 100% in region memory_0.

An east engine now leaves a west engine on its edge room for its cells at
`ENGINE_REGION_DENSITY_MAX` (0.9). A first form of the rule, which split
the channel by area, moved engine 1's region 150 um east and left one gcell
edge over at the corner of its tap bank; the rule kept (engine 1 from
964.6 um, engine 0 to 904.6 um, 305,404 um2 of rows) routes with no
overflow. The first global route no longer stops the stage on overflow:
the repair's placement and the full route after it decide, and that route's
overflow still stops the stage before detailed routing. Neither change
moves the base's layout, whose DEF is the same byte for byte with and
without them.

=====================================  ===========  ===========  ==========
Base, route stage                      setup (ns)   hold (ns)    router
                                       slow         fast         violations
=====================================  ===========  ===========  ==========
new layout                             +0.292       +0.071       0
ECO revision (flow/eco.tcl)            +0.064       +0.073       0
=====================================  ===========  ===========  ==========

The ECO script stopped on the new base because a hold buffer on step bit
18 of engine 1 drives the next flop's scan input: such a buffer now stays
on the register, as the scan input does, and the script stops only on a
buffer that feeds both scan and logic. It added 113 cells and moved no base
cell. One new register (engine 1's `step_flip`) was placed 182.9 um from
its anchor, since no nearer place was free, which is why the ECO
revision's setup slack is lower than the base's. The fill's wide-space net
list (flow/fill_nets_base.txt) was written again for the new layout, one
pass from its fill without wide spaces (`make fill-nets`).

Derivative layout
-----------------

The derivative's regions were not affected by the new rule. Its global
route left one to three gcell edges over the adjusted capacity at the top
of the common units' region, in the gap between the south engines' regions
up which the BIST and APB nets of the common units run north. The trials,
each from the floorplan to the route stage:

===========================================  ================  ==========
Trial                                        overflow after    routed
                                             the full route    setup (ns)
===========================================  ================  ==========
as released (gap 60 um)                      2 edges           n/a
overlap of common and memory regions at 50%  n/a (clock tree)  n/a
the same at 70%                              n/a (clock tree)  n/a
Metal4 adjustment 0.03                       2 edges           n/a
common region density 0.6                    2 edges           n/a
both gaps 120 um                             2 edges           n/a
both gaps 180 um                             0                 -0.020
south gap 180 um                             1 edge            n/a
south gap 150 um                             0                 +0.039
===========================================  ================  ==========

The blockages over the overlap kept frame-bank output registers over 40 um
from their SRAM pins, which the clock tree stage refuses. The derivative
now keeps a south gap of 150 um (`SOUTH_REGION_GAP`, flow/e4.mk); its route
stage ends with no overflow, no router violation, setup +0.039 ns at slow
and hold +0.070 ns at fast.

The derivative's ECO revision stopped because the held Metal2 of other
nets covers the outputs of both a21o spares of island control
(`spare_control_39` and `spare_control_40`, flow/spare_access.py). The
script now forms that gate from an and2 and an or2 of the same island when
no a21o is free. It uses 149 spares (148 before), adds, removes, moves and
resizes no cell, and its route ends with no router violation, setup +0.039
ns and hold +0.072 ns. The spare map and the spare reach table of the
integration notes were written again (`make e4-spare-map e4-spare-reach`).

Sign-off
--------

Each layout's whole sign-off with `--record`, which wrote its figures to
runs/signoff.csv; the base and the derivative on the work tree of commit
eba7adf, the two ECO revisions on that of commit e630fd4 (the later commits
change no script that makes the base or the derivative):

==================  =====================================  =========  =========  ========  ======
Configuration       Verdict                                setup      hold       power     run
                                                           (ns)       (ns)       (mW)
==================  =====================================  =========  =========  ========  ======
salzburg_de         PASS, 30 passed                        +0.141008  +0.039438  81.861    786 s
salzburg_de-eco     PASS, 31 passed                        +0.028717  +0.039670  81.983    893 s
salzburg_de_e4      OPEN, 29 passed, open: mutants         +0.040021  +0.071998  97.727    967 s
salzburg_de_e4-eco  OPEN, 30 passed, open: mutants         +0.040035  +0.071994  97.819    1,119 s
==================  =====================================  =========  =========  ========  ======

Before the ECO scripts' last change both ECO revisions failed the
sign-off's fanout limit at `u_control_registers.state[2]` (9 loads, at
most 8), which the identity decode had added to, and the base ECO revision
its setup::

   fail setup/func/slow_1p08V_125C: -0.10261 ns (at least 0), u_control_registers.command_addr[4]$_DFFE_PP0P_/Q to u_control_registers.answer_data[9]$_DFFE_PP_/D; 2 of 17853 endpoints miss
   fail setup/func/slow_1p08V_125C: -0.017121 ns (at least 0), g_engine[0].u_engine.u_lag_update.step[1]$_DFF_PN0_/Q to g_engine[0].u_engine.u_lag_update.moved[19]$_DFF_PN0_/D

The path to answer bit 9 was the base's register read with the revision
gate added, which stood beside bit 8 and drove a long wire; the second ran
through a damping multiplexer of size 1 that drove 43.5 fF back to the
subtraction. A register at the fanout limit now hands its scan-chain load
to a new buffer (base ECO, 114 cells added) or to a spare buffer of island
control (derivative ECO, 150 spares used), which also drives the decode;
the gate of bit 9 sits beside bit 9, and the damping multiplexers are
mux2_2. A trial that repaired the two endpoints with the router's own
setup repair was dropped, since the repair changed base cells. A trial
that gave the base layout 0.5 ns of room on the answer paths left one
gcell edge over after global routing and was dropped too.

The derivative's mutants item stays open: 25 of 30 caught against a bar of
26. Survivors 3, 8 and 14 are the bench notes' known ones. Survivor 26 (the
`WAIT_LOW` decode off in the logic of `acknowledge`) changes no output, but
the command's proof leaves it undecided, and survivor 19
(`u_core_reset_seen.stage1` without reset) differs only with `test_mode`
high. `make mutant-proofs` proves both with property-directed reachability
on a miter of the smallest module that holds them, from a start of zeros
with `test_mode` at 0 (2 s each), and fails on a change that lets the core
leave `WAIT_LOW` early::

   MUTANT PROOF PASS tests/cases/mutants/wait_low_acknowledge.patch: control_registers has no output that the change alters
   MUTANT PROOF PASS tests/cases/mutants/core_reset_seen_unreset.patch: bridge_side has no output that the change alters
   MUTANT PROOF FAIL tests/cases/mutants/wait_low_skipped.patch: the change reaches an output of control_registers

The pending row `salzburg_de_e4*:mutants:all` records this with a reason
that starts with 'tool:'. In the base and the ECO revision the bench
catches 26 of 30 and 16 of 20.

Own checks
----------

==========================================================  ==============================
Check                                                        Result
==========================================================  ==============================
base: placed netlist against the RTL (`make equivalence`)    EQUIVALENT, 3,930 s at 4 threads
                                                             beside other runs
base: routed against placed (`make equivalence-layout`)      EQUIVALENT
derivative ECO: reference against the patched RTL, split     EQUIVALENT
derivative ECO: routed netlist against the reference         EQUIVALENT
floorplan targets, base and derivative                       all met
derivative ECO masks (`make e4-compare-masks`, with fill)    Via1, Metal2, Via2, Metal3
                                                             changed; every other layer,
                                                             fill included, unchanged
density rules (`make density-rules`, base and derivative)    TM2.c open alone (pending),
                                                             844 s and 930 s
extra rules, base and derivative                             no marker (md5 5a0ec942,
                                                             27164759), 2,123 s and 3,118 s
timing bound with fill, `func` setup                         base -0.0003 (missed), ECO
(`make fill-timing-modes` and variants)                      -0.1709 (missed), derivative
                                                             +0.0063, derivative ECO
                                                             +0.0064 ns; hold +0.079 ns or
                                                             more, `shift` met
==========================================================  ==============================

Not run or not met
------------------

* The timing bound with fill misses setup in `func` on the base (-0.0003
  ns, from `u_bist_access.second_select[2]` through the engines' readback
  to `u_control_registers.read_word_last[30]`) and on its ECO revision
  (-0.1709 ns, from `command_addr[4]` to `answer_data[9]`), which the
  fill's coupling slows. The sign-off's own slack, which reads no fill, is
  met (+0.141 and +0.029 ns). Run record 22 mends both.
* The sign-off's slack check with each layout's fill as a grounded special
  net (run record 19) was not run again.
* The extra rules did not judge this record's ECO revision's GDS (md5
  931e4011), which run record 22 replaces; those of the derivative ECO
  revision's GDS (712cdfa5), which run record 22 leaves as it is, ran in
  run record 22.
* No release run (`--release`) has judged the new layouts, and `make
  signoff` was not run from a clean checkout.
* The ECO revision's scan shift (`make eco-scan-shift`) was not run; run
  record 22 finds its chain 6 cut and mends the script.
* The derivative and its ECO revision stay open on their mutants item, as
  above.
