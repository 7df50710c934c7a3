Release 1.2
===========

Release 1.2 lays the four-engine derivative out again with spare cells
(record 14) and adds its ECO revision, made from those spares by a change
of the metal and via masks alone (record 15). This record holds the
derivative ECO revision's equivalence against a new reference netlist and
its whole sign-off, CI's time with the machine to itself, the release runs
of the four configurations and `make signoff` from a clean checkout.

The base and ECO revisions stay as released in 1.0.1: their synthesized
netlists and DEFs rebuild byte for byte from this release's sources
(synthesis netlist md5 29f0c679, base DEF 22de298a, ECO DEF 62404eac, the
same as in records 08 to 13), and their sign-off figures are those of
records 08 and 09. Release 1.1's derivative layout is superseded; release
1.1 builds from its release commit, ce11cf5.

The derivative ECO revision's reference netlist
-----------------------------------------------

Record 15's whole sign-off of the ECO layout failed on equiv alone: against
a new synthesis of the patched RTL, 521 of 10,553 registers, all
interpolator products, stayed undecided, since that synthesis builds the
unchanged multipliers differently from the derivative's netlist that the
layout keeps. The reference is now the derivative's synthesis netlist with
the changed registers' fan-in cones taken from the patched RTL's synthesis
netlist (`make e4-eco-reference`, scripts/patch_netlist.py,
eco/changed_registers.txt):

::

   patch_netlist: 94 registers patched (8 new, 86 rewired); 516 gates copied, 59 shared, 386 swept
   patch_netlist: g_engine[*].u_engine.u_lag_update.moved[*: 84 registers
   patch_netlist: u_control_registers.answer_data[8]$*: 1 registers
   patch_netlist: u_control_registers.answer_data[9]$*: 1 registers

The 8 new registers are each engine's `step_flip` and `last_sign`; the 86
rewired ones are the 21 `moved` bits of each engine and `answer_data` bits
8 and 9. The reference has 119,279 cells, SRAMs aside (sign-off
`synth_cells`), against 119,197 in the patched RTL's own synthesis netlist.
The script stops on a list that leaves out the `moved` registers, since
the new `step_flip` feeds them (`make e4-eco-reference-fault`)::

   patch_netlist: new register g_engine[0].u_engine.u_lag_update.step_flip$_DFF_PN0_ reaches g_engine[0].u_engine.u_lag_update.moved[17]$_DFF_PN0_, which is not in the list

Proofs on commit ebe080f's reference (md5 1a25027e), run by hand with the
commands that `make e4-eco-equivalence` runs, 4 threads each:

* the reference against the patched RTL at four engines, guided by the
  derivative's synthesis stages: EQUIVALENT, in 16 minutes. A second run
  guided by the patched RTL's synthesis stages was still searching after
  17 minutes and was stopped; the make target takes the derivative's.
* the ECO layout's netlist, with its 14 unused spare flops taken out and
  its 8 used ones named after their registers, against the reference,
  register by register: EQUIVALENT, in about one minute (record 15's
  second step against the re-synthesized netlist was INCONCLUSIVE after
  1,800 s).
* `signoff run signoff/salzburg_de_e4_eco.toml --only equiv,gatesim,size`:
  equiv 6 of 6 items in 127 s, gatesim 24 of 24 and size 2 of 2.

Whole sign-off of the derivative ECO revision
---------------------------------------------

`signoff run signoff/salzburg_de_e4_eco.toml --record` on commit ebe080f,
the layout of commit 4504ec7 (DEF 755606c2) unchanged
(runs/signoff_report_e4_eco.txt)::

   PASS  equiv        6 of 6 items passed, 549 s
   PASS  frozen       13 of 13 items passed, 1076 s
   PASS  slack        39 of 39 items passed, 480 s
   PASS  drc          3 of 3 items passed, 2657 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS salzburg_de_e4-eco: 31 passed; not applicable: levels, faults, record

Its figures equal record 15's but for `synth_cells` (119,279 for 119,197,
the new reference): setup slack +0.13155 ns, hold +0.068623 ns, power
98.40 mW, cell area 1.9661e6 um2, `eco_cells_changed` = 0. It took 44 min
of wall time; from its third to its 26th minute the build steps of the
clean checkout below ran beside it.

CI
--

`make check` on a clean clone of commit 47eb7d6 with an empty HOME, as CI
runs it (`env -i PATH=... HOME=/tmp/emptyhome CI=true bash .ci/run`), with
nothing else running but two single-threaded runs of the patch script of
35 s each: `checks: 46 passed, 0 failed` in 23 min 13 s of wall time and
220 min of CPU time (12,800 s user, 418 s system), within the 30-minute
budget. The commits after it change none of the steps that CI runs but the
base ECO revision's equivalence target, whose reference stays the patched
RTL's synthesis netlist.

Release runs and make signoff
-----------------------------

A clone of commit ebe080f with an empty build/ folder, outside CI, on the
15-core machine: `make signoff THREADS=8` built all four configurations
from the RTL to GDS, ran the release run of each sign-off (`signoff run
--release`) and then the project's own checks. Its first 23 minutes ran
beside the derivative ECO revision's `--record` run above; when its first
release run began, its make was held (SIGSTOP) for 18 min 56 s until that
run had ended, so that no two whole sign-off runs shared the memory, and
then went on alone. Wall time 3 h 18 min 2 s, of which 2 h 59 min 6 s
without the hold (1,244 min of CPU time); exit status 0.

::

   SIGNOFF PASS salzburg_de: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS salzburg_de-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS salzburg_de_e4: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS salzburg_de_e4-eco: 32 passed; not applicable: levels, faults

Each release run's record check reproduced runs/signoff.csv within its
tolerance (19, 20, 19 and 20 items; the derivative ECO revision's against
the row of record 15, whose `synth_cells` differs by 0.07%). The drc
check, the last of each run, ended 3,141 s (with the hold), 2,078 s,
2,196 s and 1,965 s after its start. Every own check passed and every
fault case failed as it must, among them the derivative ECO revision's
two-step equivalence through its reference (the reference against the
patched RTL EQUIVALENT in under 7 minutes at 8 threads, the layout's
netlist against the reference EQUIVALENT, the changed-gate fault
NOT-EQUIVALENT), the patch script's
fault case, both views comparisons and the layer-by-layer mask comparison.
The final DEFs equal the signed-off ones byte for byte (base 22de298a,
ECO 62404eac, derivative a1878098, derivative ECO 755606c2), as do the
base's synthesis netlist (29f0c679) and the reference netlist (1a25027e).

Release 1.2 is the commit that adds this record. After commit ebe080f,
whose sources the release runs used, it and its parent change only run
records and documentation.
