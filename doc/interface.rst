Salzburg-DE interface
=====================

Salzburg-DE (`salzburg_de`) has a core clock `clk`, an APB clock `pclk`
asynchronous to it, and two active-low resets. The parameter `ENGINES` sets
the number of search engines. Every port except the APB port and `preset_n`
belongs to the `clk` domain.

Ports
-----

=====================  =====  ======  ====================================================
Port                   Dir    Width   Function
=====================  =====  ======  ====================================================
`clk`                  in     1       core clock, 160 MHz
`rst_n`                in     1       core reset, asserted asynchronously
`sample_tdata`         in     64      two complex samples a beat
`sample_tvalid`        in     1       beat valid
`sample_tlast`         in     1       last beat of a line
`sample_tuser`         in     1       1 on every beat of a reference line
`sample_tready`        out    1       beat accepted when high with `sample_tvalid`
`result_tdata`         out    32      one result a beat
`result_tvalid`        out    1       result valid
`result_tlast`         out    1       last window of a line
`result_tready`        in     1       receiver ready
`pclk`                 in     1       APB clock, 50 MHz
`preset_n`             in     1       APB reset, asserted asynchronously
`apb_addr`             in     12      byte address
`apb_sel`              in     1       APB select
`apb_enable`           in     1       APB access phase
`apb_write`            in     1       1 for a write
`apb_wdata`            in     32      write data
`apb_rdata`            out    32      read data
`apb_ready`            out    1       end of the access phase
`apb_slverr`           out    1       error response, valid with `apb_ready`
`bist_enable`          in     1       SRAM test mode request
`bist_select`          in     4       SRAM selected for a BIST access
`bist_addr`            in     8       word address
`bist_wdata`           in     64      write data
`bist_mask`            in     64      bit write mask, 1 writes the bit
`bist_write`           in     1       write strobe
`bist_read`            in     1       read strobe
`bist_rdata`           out    64      read data
`pass_in_data`         in     256     beamformer bus
`pass_in_valid`        in     1       beamformer bus valid
`pass_out_data`        out    256     beamformer bus, two clocks later
`pass_out_valid`       out    1       valid, two clocks later
`scan_en`              in     1       scan shift enable
`test_mode`            in     1       scan test mode
`scan_in`              in     16      scan chain inputs
`scan_out`             out     16     scan chain outputs
=====================  =====  ======  ====================================================

In functional operation `scan_en` and `test_mode` are held at 0. Until the
chains are stitched in the layout, `scan_out` is driven low.

Sample stream
-------------

A beat carries two samples. The earlier sample is in bits 31:0 and the later
one in bits 63:32. Within a sample, I is in the low 16 bits and Q in the high
16 bits, both two's complement. A line has exactly 64 beats (128 samples), with
`sample_tlast` on the 64th. The value of `sample_tuser` on the first beat of a
line decides the line's kind: 1 for a reference line, 0 for a tracking line.
`sample_tuser` on later beats of the line is ignored.

A transfer takes place on a rising edge of `clk` with `sample_tvalid` and
`sample_tready` both high. `sample_tready` is low while:

* `rst_n` is asserted or its synchronizer has not yet released the core,
* the tap banks are marked for reload (`STATUS.taps_reload` = 1),
* BIST is requested or active, from just after E2 until the functional logic
  resumes (E1 and E2 are the first two rising edges of `clk` that sample
  `bist_enable` high, and a beat can still be taken at both),
* the engine or engines that must take the next samples have no room.

Lines
-----

A reference line is written to every engine's reference bank. It goes into
the bank half that no dealt tracking line uses. If both halves are still in
use, the line waits (back-pressure) until every engine has finished the
tracking lines tied to the older half.

A tracking line is dealt to one engine, in turn: engine 0, 1, ..., `ENGINES`-1,
then engine 0 again. The line waits until the engine whose turn it is has a
free frame half. The line is tied to the newest valid reference and receives
the next line tag.

A line is malformed when `sample_tlast` comes before the 64th beat, or is not
on the 64th beat. A malformed line ends at the first beat with
`sample_tlast` = 1. It is dropped: it produces no results, it takes no line
tag, the dealing turn does not advance, and `STATUS.line_error` is set. A
malformed reference line leaves no valid reference at all, so that tracking
lines meant for it are not searched against an older one.
Note that the tail of a line cut by a core reset is therefore dropped.

A well-formed tracking line that arrives while no valid reference exists
(after a core reset, after BIST, or after a dropped reference) is consumed
without results. It takes no line tag, does not advance the dealing turn and
sets `STATUS.no_reference`.

A line whose last beat is taken at or before E2 of BIST entry is counted as
it ended. A well-formed tracking line takes its tag and counts in
`LINES[15:0]`, or sets `STATUS.no_reference` if it has no valid reference,
and a malformed line sets `STATUS.line_error` and counts in `LINES[31:16]`.
Its results that have not reached the result port are lost with the windows
in flight. A line whose last beat has not been taken by E2 is cut by BIST
entry. It ends with the last beat taken by E2 and is dropped without a count,
and its tail after BIST is a new, malformed line.

Result stream
-------------

Each tracking line produces eight results, one per window, in window order.
Lines leave in the order in which they were dealt, whatever the order in which
the engines finish them. `result_tlast` is 1 on the result of window 7.

=======  ==========  ==============================================================
Bits     Field       Meaning
=======  ==========  ==============================================================
15:0     lag         final lag in samples, two's complement, 10 fractional bits
18:16    window      window number, 0 to 7
21:19    passes      passes searched, 1 to 4 (0 in a closing beat, see BIST)
22       converged   1 when the last pass had \|phase\| < `THRESHOLD`
23       low         1 when the window ended on a correlation below the floor
31:24    tag         line tag, counting accepted tracking lines from 0 after reset
=======  ==========  ==============================================================

AXI4-Stream rules apply: once `result_tvalid` is high, it and `result_tdata`
and `result_tlast` hold until a beat is taken with `result_tready` high. Only a
core reset clears a pending beat.

APB port
--------

The port is an APB3 slave on `pclk`. Every access ends with `apb_ready` high
for one cycle. The core performs the access in the `clk` domain, so every
access takes wait states (about four `pclk` cycles, more while a tap access
waits for the tap banks). Addresses are byte addresses of 32-bit registers.

An access ends with `apb_slverr` = 1 and no effect when:

* the address is not in the table below, or `apb_addr[1:0]` is not 0,
* it writes a read-only register,
* it begins (`apb_sel` sampled high) while the core is in reset, or before
  the fifth rising edge of `pclk` after `rst_n` rises,
* it accesses `TAP_LO` or `TAP_HI` while BIST is requested or active.

An access that begins before the fifth rising edge of `pclk` after
`preset_n` rises counts as beginning at that edge.

A `TAP_HI` write under way when `bist_enable` rises either completes in every
engine, or ends with `apb_slverr` after its word has been written into none,
some or all of the tap banks, with `TAP_HI` and `TAP_ADDR` left as they
were. BIST exit marks the taps for reload in either case. An access in flight
at a core reset is described under Resets. A read that ends with an error
returns 0.

Between accesses `apb_slverr` is 0 and `apb_rdata` keeps the value it had
when the last access ended. In an access that ends without an error, both
keep these values until the edge that raises `apb_ready`. An access refused
because the core is in reset may raise `apb_slverr` and clear `apb_rdata` one
`pclk` cycle earlier.

Registers
---------

=======  ============  ======  =======  =================================================
Offset   Name          Access  Reset    Fields
=======  ============  ======  =======  =================================================
0x000    `ID`          RO      note 1   31:16 0x5DE0, 15:8 revision 1, 7:0 `ENGINES`
0x004    `STATUS`      RW1C    0x1      see below
0x008    `THETA`       RW      0        15:0 carrier phase per sample
0x00C    `GAIN`        RW      0        15:0 lag step per unit of phase
0x010    `THRESHOLD`   RW      0        15:0 convergence threshold on the phase
0x014    `LIMIT`       RW      0x7FFF   14:0 lag clamp, 10 fractional bits
0x018    `FLOOR`       RW      0        5:0 correlation floor exponent
0x020    `TAP_ADDR`    RW      0        5:0 tap phase, 10:8 engine read by `TAP_LO`
0x024    `TAP_LO`      RW      0        taps 0 (15:0) and 1 (31:16) of the word
0x028    `TAP_HI`      RW      0        taps 2 (15:0) and 3 (31:16) of the word
0x02C    `LINES`       RO      0        15:0 tracking lines accepted, 31:16 malformed
=======  ============  ======  =======  =================================================

Note 1: `ID` reads 0x5DE0_01NN in the base revision and 0x5DE0_02NN in the
ECO revision, with NN = `ENGINES`.

Bits outside a register's fields read 0 and ignore writes. Both counts of
`LINES` wrap from 65535 to 0.

`STATUS` fields:

=====  ==============  ======  ==================================================
Bit    Name            Access  Meaning
=====  ==============  ======  ==================================================
0      `taps_reload`   RO      tap banks hold no valid taps, set by every core
                               reset and by BIST exit, cleared when the word of
                               phase 63 is written
1      `line_error`    RW1C    a malformed line was dropped
2      `no_reference`  RW1C    a tracking line arrived with no valid reference
3      `bist_active`   RO      BIST requested or active
4      `busy`          RO      a line is in an engine or a result is not yet sent
=====  ==============  ======  ==================================================

Writing 1 to a RW1C bit clears it. If the same cycle also sets the bit, it
stays set.

`LINES` counts a line at the second rising edge of `clk` after the edge that
takes its last beat, and `STATUS.line_error` or `STATUS.no_reference` is set
at the third, provided that the engines that receive the line take that beat
from the ingest at the next edge. A line that no engine receives is shown one
edge sooner. A last beat that waits for room in an engine's write buffer
delays both by as many cycles as it waits. When no line follows,
`STATUS.busy` is 0 from the edge that takes the last result beat.

Configuration registers (`THETA` to `FLOOR`) are read by the engines at the
start of every pass. Software should change them only while `STATUS.busy` is
0. Otherwise a pass in flight uses either the old or the new value, and the
order is free.

Tap access
----------

A tap word is 64 bits, four signed taps with 14 fractional bits, tap j in bits
16j+15 to 16j. Software writes `TAP_ADDR`, then `TAP_LO`, then `TAP_HI`. The
write of `TAP_HI` writes the word {`TAP_HI`, `TAP_LO`} at phase `TAP_ADDR[5:0]`
into the tap bank of every engine, then increments `TAP_ADDR[5:0]` (wrapping
from 63 to 0). The APB access ends once every engine has written the word.
Writing the word of phase 63 clears `STATUS.taps_reload`, so phases are
loaded in ascending order, 0 to 63.

A read of `TAP_LO` reads the word at phase `TAP_ADDR[5:0]` from the tap bank
of engine `TAP_ADDR[10:8]`, loads it into `TAP_LO` and `TAP_HI`, and returns
its low half. A read of `TAP_HI` returns `TAP_HI`, the value last written to
it or loaded by a `TAP_LO` read (0 after reset), and increments
`TAP_ADDR[5:0]`. An engine number of `ENGINES` or more reads engine 0.

A tap bank access from APB waits for a cycle in which the engine does not
read its tap bank. An engine reads its tap bank once a pass, so the wait is
at most a few cycles. Engines that are idle take the write at once, since
their clock gate opens for a pending tap write.

SRAM BIST port
--------------

`bist_enable` is a level that requests BIST. If it is high when the core
leaves reset, BIST begins as if it had risen then. The block stops every
engine, drops the windows in flight, closes any result line that has begun on
the result port (see below), keeps every SRAM enable low for at least one
cycle, and only then raises the macros' BIST enable. An access sampled at the
ninth or a later rising edge at which `bist_enable` is high (E9 on) is
performed. Earlier ones are ignored.

In BIST, a rising edge with `bist_write` = 1 writes `bist_wdata` under
`bist_mask` at `bist_addr` of SRAM `bist_select`, and a rising edge with
`bist_read` = 1 reads it. `bist_read` takes precedence over `bist_write` when
both are high. When `bist_read` is sampled high at rising edge R0, the word
read appears on `bist_rdata` just after edge R3 (the fourth edge counting R0)
and holds until the next read data replaces it. One access can start every cycle.

=============  ==================  ============================
`bist_select`  SRAM                Width used
=============  ==================  ============================
3e             engine e reference  `bist_*[31:0]`, 8 address bits
3e + 1         engine e frame      `bist_*[31:0]`, 8 address bits
3e + 2         engine e taps       `bist_*[63:0]`, `bist_addr[5:0]`
=============  ==================  ============================

A select with no SRAM reads 0 and writes nothing. The unused high half of
`bist_rdata` reads 0 for a 32-bit bank.

BIST does not reset the line tag or `LINES`: tags continue after BIST, while
the dealing order starts again at engine 0.

When `bist_enable` falls, BIST accesses stop at once, the macros' BIST enable
falls with a quiet cycle on each side, and `STATUS.taps_reload` is set within
three cycles. `bist_active` stays 1 until the open line is closed and the
functional logic resumes, 8 cycles after the fall at the earliest. Every line
and reference half is then invalid, as after a core reset.

Closing a result line on BIST entry: a beat that is waiting on the result port
when `bist_enable` rises stays until it is taken, and a result loaded onto the
port at E1 is still sent as a result. If the line being sent has not reached
its window 7, closing beats follow from the next window (lag 0, passes 0,
converged 0, low 0, the line's tag and their window numbers), the last with
`result_tlast`. Then every result buffer and the dealing order are cleared.
Only the receiver's `result_tready` can delay this, and `bist_enable` may be
lowered before it ends: the functional logic resumes only after the line has
been closed.

Pass-through
------------

`pass_out_data` and `pass_out_valid` are `pass_in_data` and `pass_in_valid`
delayed by exactly two rising edges of `clk`. The stages have no reset and keep
running through a core reset. The data stages only load when the matching
valid is 1, so `pass_out_data` is only defined in the cycles where
`pass_out_valid` is 1.

Resets
------

=============  ==========================================================
Reset          Effect
=============  ==========================================================
`rst_n`        Engines, ingest, result merge, control registers and BIST
               sequencing return to reset. `sample_tready` and
               `result_tvalid` are low from the assertion until the
               synchronizer releases the core, two `clk` edges after
               `rst_n` rises. Lines, references and the dealing order are
               lost, the line tag and `LINES` return to 0, the configuration
               registers return to their reset values, and the taps are lost
               (`STATUS.taps_reload` = 1). An APB access in flight ends with
               `apb_slverr` = 1, but one that ends within three `pclk`
               cycles of the assertion may end without the error, with its
               read data from before the reset. A write is then undone by
               the reset. The pass-through is not affected.
`preset_n`     The APB bridge returns to idle. An APB access in flight is
               abandoned by the master. If the core had already taken it,
               the core finishes it, and the bridge takes no new access
               until the core's answer has cleared. Core state and
               registers are not affected.
=============  ==========================================================

After `rst_n` is released, the first tracking line must follow a reference
line. An access presented in the first cycle after either reset ends is
legal. On the sample port it is accepted once `sample_tready` is high.

Order where requests meet
-------------------------

=========================================  ==================================================
Requests                                   Outcome
=========================================  ==================================================
search read and line write, one bank       the read wins; the write waits in the engine's
                                           write buffer, and `sample_tready` falls when it
                                           is full
APB tap write and search tap read          the search read wins; the write waits for a free
                                           cycle of every engine's tap bank
new reference line and engines still       the line waits until no undone tracking line
on the older reference half                uses that half
BIST request and traffic                   BIST wins: engines stop, windows in flight are
                                           dropped, the open result line is closed
BIST request and APB `TAP_HI` write        the write completes in every engine, or ends
                                           with `apb_slverr` with its word in none, some
                                           or all tap banks, and BIST exit marks the taps
                                           for reload
APB access and core reset                  the access ends with `apb_slverr`, except that
                                           one ending within three `pclk` cycles of the
                                           assertion may end without it, with read data
                                           from before the reset, and the reset undoes
                                           any write
results of several engines                 in dealing order, whatever the finishing order
malformed line                             dropped, `STATUS.line_error` set
tracking line with no reference            consumed, no result, `STATUS.no_reference` set
two writes of one register, APB and core   for RW1C bits, a set wins over a clear
=========================================  ==================================================

ECO revision
------------

The ECO revision (`salzburg_de-eco`) has the same ports, pins, stream
formats, registers, resets and order rules as the base revision. Two things
differ at the ports:

* `ID` reads revision 2 (0x5DE0_02NN).
* The search halves a lag step whose sign differs from the step before it in
  the same window, as the specification's ECO section sets out bit-exactly.
  For the same lines and registers, a result's lag, pass count, converged
  flag and low flag can therefore differ from the base revision's. Results
  still leave in dealing order, one per window, with the same format.

Four-engine derivative
----------------------

The four-engine derivative (`salzburg_de_e4`) has the base revision's ports,
widths, stream formats, registers, resets and order rules, with `ENGINES` =
4. The engine count shows at the ports in three places:

* `ID` reads 0x5DE0_0104.
* `bist_select` reaches twelve SRAMs, 0 to 11 (engine 3's reference, frame
  and tap banks are 9, 10 and 11); 12 to 15 select no SRAM, read 0 and
  write nothing. The port stays 4 bits wide.
* Tracking lines are dealt to engines 0 to 3 in turn, and `TAP_ADDR` bits
  10:8 read engine 0 to 3 (4 or more reads engine 0).

Results leave in dealing order with the same values as in the base
revision, since they do not depend on the engine count. A line is searched
about a third sooner on average: the workload takes 38.03 cycles per
estimate against 50.71.
