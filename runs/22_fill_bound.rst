Fill bound met on the base and its ECO revision
===============================================

Run record 21 left the timing bound with fill (the fill as a grounded net,
`make fill-timing-modes` and its variants) missed in `func` on the base
revision (-0.0003 ns) and on its ECO revision (-0.1709 ns). This record
finds the cause of each miss, mends it, and signs the two changed layouts
off again. The base's routed database, the derivative and the derivative's
ECO revision are unchanged: the base's final DEF keeps md5 0b790cf2, and
both derivative GDS files keep md5 27164759 and 712cdfa5. Figures are from
the work trees at commits 403505f (the ECO script's decode), 800ec42 (the
fill), 4df1b7d and 47db351 (the ECO script's scan chains), the layouts rebuilt from an empty build folder with `make fills`;
the rebuilt layouts of record 21 matched its md5 sums (base DEF 0b790cf2,
filled GDS 5a0ec942, 931e4011, 27164759 and 712cdfa5) before the changes.

The ECO revision's miss
-----------------------

The worst path with fill ran from `u_control_registers.command_addr[4]`
to `answer_data[9]`::

   0.1040    0.6612    0.7980    2.6237 ^ u_control_registers.command_addr[4]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
   0.1301    0.8248    0.8518    3.4755 ^ fanout19004/X (sg13g2_buf_1)
   ...
   0.0038    0.0578    0.1247    7.7003 ^ eco_identity_set_9/X (sg13g2_a21o_1)
                                -0.1709   slack (VIOLATED)

The register's output net is 72 um long in the base and 608 um in the ECO
revision (Metal3 173 um, Metal5 341 um): the identity decode beside
`answer_data[8]` took each of its ten address bits and three state bits
straight from its register, 153 to 591 um away, so the register's size-1
output drove the decode's long wire besides its own loads. A trial that
gave the ECO revision its own wide-space list (the nets of its 7 setup
paths under 0.05 ns, 45 nets more than the base's list) took 129 more fill
shapes out and gained 0.019 ns (-0.1524 ns); it was dropped. The ECO script
(flow/eco.tcl) now drives the decode from each of these registers through
a buffer beside the register (`ECO_DECODE_REACH`, 40 um, eco/eco.mk), which
also takes the scan load of a register at the fanout limit, as before. The
ECO adds 126 cells (114 before) and moves no base cell; its route ends with
no router violation, setup +0.170 ns at slow and hold +0.073 ns at fast on
the script's own extraction. With the fill of record 21, the bound gave
+0.0012 ns.

The ECO revision's scan chain 6
-------------------------------

`make eco-scan-shift` on that ECO revision failed, in a CI run of a clean
clone of commit 4651d83 (54 checks passed, this one failed, 837 s) and
again in the work tree::

   SCAN FAIL chain 6: after 356 flops the path reaches no scan data pin and no scan_out
   SCAN FAIL 190 scan flops on no chain, such as g_engine[0].u_engine.u_result_buffer.entry[1][10]$_DFFE_PP_

Engine 1's `step[10]` reaches its scan successor through two hold buffers
in series (`hold30788`, `hold31278`). The script kept a hold buffer on the
register only when the buffer's own loads were scan inputs, so it took the
first buffer for a load of the subtraction and moved it to the damping
multiplexer's output, and the chain lost its path. Record 21's ECO
revision, whose damping the script made the same way on the same base
layout, was not scan-shifted in that record and has the same fault by the
same reasoning. The script now follows a
buffer's loads through every buffer and delay cell, keeps a chain that
ends on scan inputs alone on the register, and stops on one that reaches
both scan and logic. The ECO revision again adds 126 cells, moves no base
cell, and routes with no violation (setup +0.170 ns, hold +0.073 ns on the
script's extraction), and `make eco-scan-shift` passes 16 chains, 802
shifts and 4,575 bits. The sign-off and the figures below are of this
layout (commit 47db351).

The base's miss
---------------

The worst path with fill ran from `u_bist_access.second_select[2]`
through the three engines' readback to
`u_control_registers.read_word_last[30]` (-0.0003 ns). Each of its nets
was on the wide-space list already (flow/fill_nets_base.txt), so no fill lay
within the wide space of its wires on their own layer. Its slack without
fill is +0.141 ns or more, and the fill raised the wire capacitance of its
nets by 2 to 15% (`net14982`, 1.3 mm on Metal4 and Metal5, from 0.263 to
0.282 pF), which points to the fill on the metal layers just below and
above the wires, which the wide space does not reach. The fill stage (flow/fill.tcl) now also takes
out the fill of the layers just below and above each wire of a listed
net, within 1 um of the wire (`FILL_ADJACENT_REACH`, flow/flow.mk): 911
shapes on the base's 22 listed nets. The clock nets keep the wide space
alone, and the derivative, which has no list, keeps its fill unchanged.
The ECO revision's fill is made from the base's as before.

Timing bound with fill
----------------------

The fill as a grounded net, extracted with the flow's rules, slow and fast
with the sign-off's capacitance scaling (worst slack in ns):

==========================  ==========  =========  ==========  =========
Layout                      func setup  func hold  shift       shift
                            (slow)      (fast)     setup       hold
==========================  ==========  =========  ==========  =========
base, record 21             -0.0003     +0.0791    met         +0.0791
base                        +0.1135     +0.0787    +26.336     +0.0787
ECO revision, record 21     -0.1709     +0.0791    met         +0.0791
ECO revision                +0.0888     +0.0787    +26.336     +0.0787
==========================  ==========  =========  ==========  =========

The ECO revision's rows are the same before and after the scan mend of
commit 47db351. The derivative and its ECO revision keep record 21's
+0.0063 and +0.0064 ns. `make fill-nets` finds no setup path of the base under its 0.05 ns
margin, so the base's list holds.

Densities after fill (`make density` and its variants): every rule but
TM2.c on all four layouts; the base's and the ECO revision's lowest global
densities are Activ 37.01% and 37.02%, and their lowest 800 um windows
Metal4 32.20% and 31.77%. The integration notes give the table.

Sign-off
--------

Each changed layout's whole sign-off with `--record`, which wrote its
figures to runs/signoff.csv; the base on the work tree of commit 800ec42,
the ECO revision on that of commit 47db351 (runs/signoff_report_fill_bound.txt):

==================  ====================  =========  =========  ========  ======
Configuration       Verdict               setup      hold       power     run
                                          (ns)       (ns)       (mW)
==================  ====================  =========  =========  ========  ======
salzburg_de         PASS, 30 passed       +0.14101   +0.039438  81.861    922 s
salzburg_de-eco     PASS, 31 passed       +0.12363   +0.039688  81.981    938 s
==================  ====================  =========  =========  ========  ======

The base's figures are record 21's, since its routed database is the
same; its drc and lvs items judged the new filled GDS. The ECO revision's
worst setup path is now engine 0's `step_flip` to `moved[19]` (+0.124 ns,
+0.029 ns in record 21 on the path to `answer_data[9]`); it changes 126
cells against a limit of 400, and its frozen items pass. Mutants 26 of 30
and 16 of 20 in both, coverage 98.5% of lines and 98.6% of branches, IR
drop 0.223% (VDD) and 0.178% (VSS).

A run of the ECO revision before the scan mend, on the work tree of
commit 4df1b7d, passed the same way (hold +0.039682 ns, 1,116 s); the
sign-off does not shift the scan chains. A first ECO run failed on files that the run reads from the ECO
revision's patched sources and synthesis netlist (`make eco`), which had
not been built, and a first base run on its supply feed points (`make
sources`); both passed once these were built. `make signoff` builds both
before its release runs.

The base's placed netlist is now proved equal to the RTL in two steps, as
the derivative's: its synthesis netlist against the RTL (EQUIVALENT, 53 s
at four threads) and the placed netlist against that netlist, register by
register (EQUIVALENT, 4 s), where the direct proof took 3,930 s in record
21 (`make equivalence-placed`, in CI and in `make signoff`).

Extra rules
-----------

The kit's extra rules (`make extra-rules-NAME`, two at a time), recorded
in runs/extra_rules.csv with the md5 of the GDS that they judged: drc PASS
with no marker on the base (bd4e659d, 2,362 s) and on the ECO revision
(d40f8c93, 2,074 s; before the scan mend bdb1e052, 2,349 s), and on the derivative ECO revision's unchanged GDS
(712cdfa5, 3,408 s), which record 21 had left unjudged; the derivative's
(27164759, 3,118 s) is record 21's. `make extra-rules-check` finds each of
the four rebuilt GDS files at the md5 that was judged.

The base's density configuration (signoff/salzburg_de_density.toml,
`--only drc`) on its new filled GDS: drc OPEN, TM2.c the one open item
(its pending row, 0.00%), 946 s.

Not run or not met
------------------

* No release run (`--release`) has judged the layouts, and `make signoff`
  was not run from a clean checkout.
* The ECO revision's density configuration was not run; scripts/density.py
  finds every rule but TM2.c met on it.
* The derivative and its ECO revision stay open on their mutants item
  (run record 21).
