Release 1.2.1
=============

Release 1.2.1 changes how the derivative ECO revision's reference netlist
is proved equal to the patched RTL, so that the proof decides on every run.
The RTL, the synthesized netlists, the reference netlist and the four
routed layouts are those of release 1.2 and rebuild byte for byte.

The whole proof and its failure
-------------------------------

Release 1.2's `make signoff` was run again from a clean clone of commit
e979ba5 with an empty build folder, at `THREADS=8` with nothing else on the
machine. All four release runs passed and the four DEFs and the reference
netlist (1a25027e) rebuilt as recorded, but `make e4-eco-equivalence`
failed at its first step, the reference against the patched RTL, after
3,960 s of its 5,400 s budget::

   eqcheck: diagnosis: registers without partner (no port rests on them): golden _6917_[0], ... and 148 more
   eqcheck: diagnosis: not decided (no-proof): _6794_[1]:data (2795 gates over 518 inputs and registers), ... and 5652 more
   eqcheck: Verdict: INCONCLUSIVE (exit 2): no-proof the certificate cannot be written: merges have closed a loop

Record 16 had seen the same step EQUIVALENT in under 7 minutes at 8 threads
and in 16 minutes at 4, from the same inputs. The outcome of one search
over the whole design thus depended on the run.

The proof split at registers
----------------------------

The patch touches only each engine's lag update and two bits of the answer
register; every other register of the reference is the derivative's own
netlist. The first step is now two proofs cut at registers
(scripts/split_proof.py, `make equivalence-split`; the specification's
section on the derivative ECO revision states how they add up to the whole
statement). The changed set is `moved`, `step_flip` and `last_sign` of each
engine and `answer_data` (eco/split_registers.txt): 13 registers, 124 bits.
Its support, the registers that reach the changed registers' data, clock
and clear pins in either design, is 131 registers (692 bits), 20 of whose
flip-flops the register records list as inverted:

====================  ===========================================  =========================================
Part                  Cut to input ports                           Compared
====================  ===========================================  =========================================
unchanged             the 124 changed bits                         1,082 output bits, 2,344 SRAM pins and
                                                                   the 692 support bits (3,456 points)
changed               the 692 support bits                         the 124 changed bits and the SRAM pins
                                                                   (2,498 points)
====================  ===========================================  =========================================

The synthesis stages cannot guide either part, since the cut adds ports
that the stages lack. The parts were first run by hand on the reference of
the work tree's build (md5 1a25027e): unchanged part EQUIVALENT in 579 s at
4 threads, changed part EQUIVALENT in 232 s at 2 threads.

Runs
----

Each run below starts from an empty build folder, at `THREADS=8` as make
uses it, and builds the reference and the ECO layout before the proof.
Other work ran beside them (a whole sign-off run and fill trials, a load
of about 21 on 15 cores), which lengthens the times.

=========================================  =========  ==========  ==========  ===========
Run                                        unchanged  changed     second      make target
                                           part       part        step        wall time
=========================================  =========  ==========  ==========  ===========
build folder of commit 4c1a61a             897 s      70 s        2 s         1,007 s
clean clone 1 of commit 4c1a61a            1,316 s    80 s        2 s         1,970 s
clean clone 2 of commit 4c1a61a            919 s      54 s        3 s         1,635 s
`make signoff`, clean clone of 4c1a61a     130 s      68 s        2 s         n/a
=========================================  =========  ==========  ==========  ===========

Every part of every run ended EQUIVALENT, each within a quarter of its
5,400 s budget. The unchanged part's time varies by a factor of ten from
run to run (130 s to 1,316 s), and in the longer runs about half of it is
the certificate check; the reference netlist was 1a25027e in every run and
the ECO layout's DEF 755606c2. The fault cases (`make e4-eco-equivalence-fault`) ended
NOT-EQUIVALENT: the changed part refused the reference with the first NAND
that the patch copied turned into a NOR (18 s), the unchanged part refused
it with a NAND of the result merge turned into a NOR (18 s), and the split
stopped on a register list with a name that no register has::

   split_proof: pattern g_engine[*].u_engine.u_lag_update.last_step matches no register of the RTL

The other proofs
----------------

The project's other proofs, from the work tree's build at 8 threads, all
decided far within their budgets, so none was changed:

=======================================================  ===========  ======  ========
Proof                                                    verdict      time    budget
=======================================================  ===========  ======  ========
base, placed netlist against the RTL                     EQUIVALENT   32 s    5,400 s
base, routed netlist against the placed one              EQUIVALENT   1 s     1,800 s
base ECO, patched synthesis netlist against its RTL      EQUIVALENT   29 s    5,400 s
base ECO, routed netlist against that netlist            EQUIVALENT   1 s     1,800 s
derivative, synthesis netlist against the RTL            EQUIVALENT   67 s    5,400 s
derivative, placed netlist against that netlist          EQUIVALENT   1 s     1,800 s
derivative, routed netlist against the placed one        EQUIVALENT   2 s     1,800 s
derivative ECO, routed netlist against the reference     EQUIVALENT   2 s     1,800 s
=======================================================  ===========  ======  ========

Release runs and make signoff
-----------------------------

A clone of commit 4c1a61a with an empty build folder: `make signoff
THREADS=8` built all four configurations from the RTL to GDS, ran the
release run of each sign-off and then the project's own checks, in
1 h 40 min 27 s of wall time (6,027 s), exit status 0. The two clean
clones above, fill trials and the fill stage of run record 18 ran beside
it, and no two whole sign-off runs overlapped::

   SIGNOFF PASS salzburg_de: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS salzburg_de-eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS salzburg_de_e4: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS salzburg_de_e4-eco: 32 passed; not applicable: levels, faults

Each release run's record check reproduced runs/signoff.csv within its
tolerance (19, 20, 19 and 20 items), and their drc checks took 1,209 s,
991 s, 1,188 s and 1,147 s. Every own check passed and every fault case
failed as it must: 10 proofs ended EQUIVALENT, among them both parts of
the split, and 6 fault proofs NOT-EQUIVALENT. The final DEFs equal the
signed-off ones byte for byte (base 22de298a, ECO 62404eac, derivative
a1878098, derivative ECO 755606c2), as do the base's synthesis netlist
(29f0c679) and the reference netlist (1a25027e).

Release 1.2.1 is the commit that adds this record. After commit 4c1a61a,
whose sources the release runs used, it changes only run records and
documentation.
