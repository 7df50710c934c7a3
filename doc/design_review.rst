Salzburg-DE design review
=========================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below came
with a failing case, and the fix is in the specification. A second set of
cases, found later by reading the plan and the requirements, is listed in the
second table. "Covered by" names the testbench run (`+test=NAME`), the
assertion or the run record that shows the case.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - With one result register an engine, the engine that finishes first
       waits for the line dealt before it, engines stall in turn, and the
       block gives one estimate in 114 cycles instead of 40.
     - high
     - Each engine has a `result_buffer` of one line (eight results);
       `result_merge` drains the buffers in dealing order.
     - `mixed` (unequal pass counts across engines, results in order) and
       `workload` (FIGURE cycles_per_estimate)
   * - 2
     - The pass period left out the correlator's product latency, so a
       24-cycle loop gives a 41-cycle pass and a 164-cycle window.
     - medium
     - Pass = loop + product latency + 15 <= 40, so the loop is at most 23
       with a two-stage multiply; the first allocation is 21.
     - assertion in `search_control` (no window over 160 cycles, no loop over
       24), active in every run
   * - 3
     - The sign of the lag update was open; one choice walks away from the
       true lag and never converges.
     - medium
     - The arithmetic is fixed once: C = sum of y conj(r),
       phase = arg C + θL, next = L - g phase, θ and g unsigned.
     - `quarter`: a frame delayed by +0.25 sample returns +0.25; model
       self-test
   * - 4
     - After reset every engine is idle and gated, so the first tap write
       waits for a bank cycle that never comes and `apb_ready` stays low.
     - medium
     - The engine's clock gate enable also covers a pending line or tap
       write.
     - `taps`: tap load right after reset with every engine idle
   * - 5
     - `bist_enable` rising during a search read breaks the macro's rule of
       no access in the cycle before and after `A_BIST_EN` changes; stale
       lines stay valid after exit.
     - high
     - `bist_enable` is registered and sequenced: engines stopped, window
       dropped, enables low a cycle each side, tap accesses end with
       `apb_slverr` unless they complete first, exit invalidates lines and
       flags the taps for reload.
     - `bist`: entry in mid-pass, exit, then traffic
   * - 6
     - A core reset shorter than a `pclk` period during an APB write can be
       missed by the bridge while the core performs the write late.
     - medium
     - The core reset reaches `pclk` through an asynchronously asserting
       synchronizer. The bridge raises `reset_seen` once it has seen the
       reset, by which edge it has ended every access that it started
       before and cleared its request, and after its own reset the core
       takes no request until it has seen that flag. The core copies
       address and data on acceptance, and the holding registers have no
       reset.
     - `resets`: writes of `THETA`, `GAIN` and `TAP_HI` begun at a range of
       offsets around a core reset of three `clk` cycles, each refused one
       followed by a read-back of the reset value
   * - 7
     - A core reset clears the pass-through valid stages and cuts a transfer
       into the B-mode processor, which is not in reset.
     - medium
     - The pass-through stages have no reset and flush in two clocks.
     - `resets` and `pass`: `rst_n` pulse with pass-through traffic, exactly
       two stages
   * - 8
     - A blanked reference window gives a zero correlation; the CORDIC's
       angle for (0, 0) drives the lag to the clamp.
     - medium
     - A sum of zero or below the floor is flagged at normalization, the
       lag is kept and the window ends with converged = 0.
     - `quarter` run's blanked case (low = 1, lag kept); model self-test
   * - 9
     - Two chained CORDIC iterations take about 6.1 ns at the slow corner,
       and one iteration a cycle makes the loop 28 cycles.
     - high
     - Two iterations a cycle with one carry-propagate adder a cycle,
       carrier term preloaded into the angle accumulator; trial synthesis
       at the slow corner first.
     - runs/ record of the CORDIC trial synthesis and of placed timing
   * - 10
     - Fourteen multipliers an engine put the block near 130,000 cells at
       four engines, and the planned core would start at 77% utilization.
     - high
     - Engine estimate 30,000 cells; `ENGINES` set at trial synthesis to
       come nearest 100,000; outline drawn for the count chosen.
     - runs/ record of cell counts for each `ENGINES` tried
   * - 11
     - A 0.5 ns early SRAM clock does not cover the SRAM input hold of about
       1.0 ns at the slow corner, and the read margin was overstated.
     - medium
     - The early clock is required; one delay cell per SRAM input is in the
       budgets, with rows kept free along each pin edge.
     - runs/ record of SRAM read and input hold paths at slow and fast
       (placed now, after the clock tree later)

Cases found later
-----------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Case
     - Severity
     - Resolution
     - Covered by
   * - 12
     - A core reset, during or just after BIST, can leave wrong taps in the
       tap banks with nothing telling software to reload them.
     - high
     - The taps are specified as lost after every core reset:
       `STATUS.taps_reload` resets to 1, is cleared only by writing the word
       of phase 63, and the sample port is not ready while it is set, so no
       result uses unloaded taps.
     - `resets` (taps_reload after reset), `taps`
   * - 13
     - The core reset enters the APB bridge asynchronously, so
       `apb_ready` and `apb_slverr` can reach the master on different
       `pclk` edges and a lost write is reported as good.
     - high
     - The core reset reaches the bridge through a reset synchronizer and
       then a `sync_cell` on `pclk`, so every bridge register sees it on one
       edge. The core's answer fields have no reset and the core leaves
       them alone until it has seen that the bridge saw the reset, so an
       access that the bridge ends on the edges before it sees the reset
       returns the answer from before the reset, and a later one ends with
       `apb_slverr`.
     - `resets`: reads of `ID` and of an unmapped address with the core
       reset asserted at a range of offsets after the core has answered;
       the structure and the answer fields' reason are checked by the
       sign-off crossing check
   * - 14
     - BIST entry in mid-line leaves a result packet open and can block the
       result order or withdraw a stalled beat.
     - high
     - A stalled beat is held until taken, and a beat taken at the edge at
       which the entry acts is not shown again. The open line is closed with
       closing beats (passes = 0) from the next window through
       `result_tlast`, then the result buffers and the dealing order are
       cleared. A line whose last beat is taken by that edge is counted as
       it ended, in the tag and `LINES`, or in `STATUS.line_error`.
     - `bist`: entry while results are sent, entry with a result taken at
       the second edge (a middle window and window 7, with `result_tready`
       high and after a stall), lines well-formed and malformed ending from
       six edges before entry to the second edge; AXI4-Stream rules
       asserted
   * - 15
     - The tail of a line cut by a core reset can be taken as a reference.
     - high
     - Every line whose `sample_tlast` is not on beat 64 is dropped with a
       status bit, no results and no place in the result order; a dropped
       reference leaves no valid reference.
     - `malformed` (the `tail` case) and `resets`

Findings on the ECO plan
------------------------

The plan of the ECO revision (the specification's section on lag-step
damping) was reviewed in the same way before its patch was written, by a
reviewer with no part in it who was given the requirements and the plan. The
fixes are in that section.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - The layout script's only input was the patched RTL's synthesis
       netlist, which keeps register names only. Its gates cannot be matched
       to the base, and taking over the changed registers' cones means at
       least the 21-bit subtraction of every engine, or all of `lag_update`
       (3 x 1,660 cells), against the limit of 400.
     - high
     - The script builds the new cells itself on the base database, finding
       the registers by their RTL names. The patched RTL's netlist is only
       the reference of the equivalence proof.
     - flow/eco.tcl; the sign-off's equiv check of the ECO revision and the
       project's equivalence run against the patched RTL
   * - E2
     - With `flip` formed in the second stage, four gate delays (XOR, AND,
       buffer, multiplexer) come ahead of the ripple subtraction from
       `step` to `moved`, whose slack in the base layout was 0.88 ns at the
       slow corner with ideal clocks.
     - medium
     - `flip` is formed in the first stage from the phase's sign bit,
       `GAIN` and the pass number, and registered (`step_flip`); the second
       stage gains only the multiplexer.
     - setup at the slow corner in the ECO revision's sign-off
   * - E3
     - Both revisions read the same `ID`, so software and the testbench
       cannot tell whether damping is present, although the results differ
       (θ = 4096, `GAIN` = 2048, +0.25 sample: lag 0 after four passes
       against lag 256 after three).
     - medium
     - The ECO revision reads revision 2 (0x5DE0_02NN).
     - ECO testbench, `apb` run (`ID` value)
   * - E4
     - The plan placed new cells in free sites, but every free site of the
       routed base holds filler, and it did not say whether filler counts
       toward the 400 cells.
     - low
     - Filler is taken out only around the new cells' places and filled
       again afterwards; filler is not counted in the 400, and its removal
       is reported apart.
     - flow/eco.tcl log and the ECO run record
   * - E5
     - The plan listed the lag, pass count and converged flag as changing,
       but not the low flag: with θ = 1024, `GAIN` = 8192, a 10-sample
       delay and `FLOOR` = 0, window 7 of the base ends below the floor at
       lag 20482 after two passes, while the ECO revision converges in pass
       1 with low = 0.
     - low
     - The specification lists the low flag and the lag of a window that
       ends below the floor among what changes.
     - ECO testbench: every result field is compared with the patched
       model

Findings on the spare-cell plan
-------------------------------

The plan for the derivative's spare cells and its metal-only ECO revision
(the specification's sections on the four-engine derivative and its ECO
revision) was reviewed against the released derivative before the spares
were laid out, by a reviewer with no part in it. The fixes are in those
sections.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A used spare flop has no reset. The damping registers reset on the
       core reset, and a spare flop with its reset pin tied would need a
       new load on the reset tree, whose branches are full, so the ECO
       would have to add a buffer.
     - high
     - Spare flops take their engine's reset branch, clock leaf and scan
       enable in the derivative's layout, and only their data input is
       tied.
     - flow/spares.tcl; the sign-off's frozen check of the ECO revision
       (clock tree unchanged) and the resets and registers items of its
       equivalence check; run records 15 and 16
   * - S2
     - Islands counted from the RTL patch alone, in one place, need not hold
       the cells that the damping took once it was timed (20 MUX2, five
       OR4, select buffers of drive 8 and 4, a drive-2 scan flop, gain and
       phase readers beside their registers).
     - high
     - Each engine has three islands, beside its lag update, its gain
       register and its CORDIC's last stage, holding twice the timed
       mapping with flops and select buffers one size up.
     - flow/spares.tcl, the spare map in the integration notes; spares
       used and left in run record 15
   * - S3
     - The ECO script times at nominal capacitance, where the sign-off
       scales it by 1.12 at slow and 0.88 at fast, and no cell can be
       resized afterwards.
     - high
     - The derivative's flow and the ECO script extract with the sign-off's
       extractor and rules and scale each corner's capacitance as the
       sign-off does.
     - run records 14 and 15 (the scripts' slack against the sign-off's at
       slow and fast)
   * - S4
     - Antenna violations have no legal repair: a metal-only change can add
       no diode.
     - medium
     - Each island holds unconnected antenna diodes, about one for each
       spare input that may take a long wire. The ECO's finish stops with
       an error where a net breaks the rule, so that a diode of the
       nearest island is wired to it; no net of the damping did, so none
       is connected.
     - the ECO's antenna check (0 nets over the rule) and the sign-off's
       antenna check of the ECO revision; run record 15
   * - S5
     - The continuous-integration run would pass its 30 minutes with the
       derivative's layout, its ECO and the frozen check in series.
     - medium
     - The checks run in four lanes side by side (function, three-engine
       layouts, derivative, derivative ECO), and the ECO routes only its
       changed nets and their neighbours, with every other wire held.
     - the wall time of `make check` from a clean clone, run record 16

Findings on the fill plan
-------------------------

The plan for filling the four layouts, timing them with their fill and
running the kit's whole deck was reviewed before the fill stage was
written, by a reviewer with no part in it. Rows F1 to F5 give its
findings. Run records 18 and 19 give the fill of all four layouts; a row
says what is still open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - TopMetal2 density cannot pass at block level: the kit's density
       deck holds TM2.c (a global TopMetal2 density of at least 25%), the
       block draws no TopMetal2, and the kit allows no waiver, so a run
       with the density rules fails and a release run cannot hold it.
     - high
     - The density rules run in configurations of their own
       (the density configurations, `make density-rules`), outside the
       release runs, with TM2.c as their one pending row, keyed to those
       configurations alone; the integration notes state what TopMetal2
       must bring over the block.
     - the density script gives TM2.c 0.00% on all four filled layouts
       and every other density rule passing (run record 19); the
       integration notes' fill section
   * - F2
     - The kit's extra rules do not fit `make signoff`: the main rules
       alone took up to 44 minutes on the unfilled derivative, the extra
       rules about three times as long, and two whole runs side by side
       already had to be kept apart for memory.
     - high
     - The extra rules run once on each final filled GDS in a target of
       their own (`make extra-rules`, two runs at a time), each result
       recorded with the md5 of the GDS that it judged
       (runs/extra_rules.csv); `make signoff` rebuilds the filled GDS
       files and holds each to its md5 (`make extra-rules-check`, which
       fails on another md5).
     - run record 19
   * - F3
     - Fill that the timing never sees: the sign-off extracts the
       database, so fill in the GDS alone is never timed, and the
       metal-only ECO revision can resize nothing to recover the loss.
     - high
     - A trial finds whether the extraction reads fill in the database;
       since it does not read the FILLS section, the fill is bounded as a
       grounded net in a scratch copy and timed at slow and fast
       (`make fill-timing`, both modes, all four layouts), and the bound
       fails on a negative slack. Fill keeps 0.42 um from every drawn
       shape, and 1.0, 3.0 and 3.0 um on Metal3, Metal4 and Metal5 from
       the clock nets and the listed nets (the nets of the setup paths
       that the bound finds under 0.05 ns, `make fill-nets`); the metal
       layers just below and above each listed net's wires are kept free
       of fill within 1 um of the wire.
     - run record 22 for the base and its ECO revision, run record 21 for
       the derivative and its ECO revision, whose fill record 22 leaves
       as it was: `func` setup +0.1135, +0.0888, +0.0063 and +0.0064 ns,
       hold +0.0787 ns or more, `shift` met
   * - F4
     - Fill up to the die's edge: the chip's router may come within 0.21
       to 0.24 um of the edge on Metal1 to Metal5 and 1.64 um on
       TopMetal1, under the fill-to-drawn rules of 0.42 um and 3.0 um.
     - medium
     - The fill stays back from the edge by its fill-to-drawn spacing on
       each layer (flow/fill.tcl; the ECO revisions keep the base's
       fill); the integration notes state the band and the density that
       the chip can count on beside it.
     - the fill stage's regions (run records 18 and 19); the integration
       notes' fill section
   * - F5
     - Fill inside the SRAMs, or a nofill marker over them: the SRAM views
       carry no fill keep-out, and a GatPoly nofill marker over a bank
       (416.64 um or 784.48 um wide) breaks GFil.i, which caps a nofill
       area at 400 um.
     - medium
     - The fill stage cuts the SRAM outlines out of its region from the
       front end to Metal4 and draws no marker; Metal5 and TopMetal1 are
       filled over them. The fill stages stop on any fill below Metal5
       that touches an SRAM.
     - the fill stages' own check and the sign-off's drc check of the
       four filled layouts (run record 19)
