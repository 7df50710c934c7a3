Base closure
============

This record takes the base revision from record 06 to the database that the
ECO revision starts from: the outline fixed in the flow's settings, the grid
sized from the block's own figures (record 07), and clock tree leaves that
leave room for the ECO's flops. Every layout is `make gds` at 8 threads.

Changes
-------

* Outline (commit ef7f0ac): the die and core are fixed settings of the flow
  (`DIE_AREA`, `CORE_AREA`) instead of being derived on every run. The
  floorplan DEF is unchanged, byte for byte, and the floorplan check now
  refuses a die one site narrower:

  ::

     FAIL  die outline at placement: (0.00, 0.00) to (1992.00, 1534.68) um, fixed (0.00, 0.00) to (1992.48, 1534.68) um

* Grid (commit 48ee104): TopMetal1 straps at a 151.2 um pitch instead of the
  stock 75.6 um, the first 2.0 um inside the core's west edge (record 07).
* Clock tree (commit 3cac38f): leaves of at most seven registers. With
  eight, 233 of engine 2's 236 leaves were full and the nearest with room lay
  461 um from its `lag_update`, so the ECO could only reach far leaves (one
  ECO run on such a leaf lost 0.23 ns to clock skew on the flip path).

The layout with the new grid and leaves of eight passed the whole sign-off
(30 checks) with setup +0.149 ns and hold +0.054 ns before the leaves were
changed.

Final base layout
-----------------

`signoff run signoff/salzburg_de.toml --record` on commit efb74a8, both
modes, slow and fast corners:

::

   PASS  drc          3 of 3 items passed, 732 s
   PASS  lvs          11 of 11 items passed, 677 s
   PASS  ir           2 of 2 items passed, 860 s
   SIGNOFF PASS salzburg_de: 30 passed; not applicable: frozen, levels, faults, record

===========================  ===============  =================  ===============
Figure                       Record 06        grid, leaves of 8  final
===========================  ===============  =================  ===============
setup slack (slow)           +0.211 ns        +0.149 ns          +0.125 ns
hold slack                   +0.087 ns        +0.054 ns          +0.080 ns
route stage setup / hold     +0.282 / +0.078  +0.223 / +0.082    +0.208 / +0.070
first global route overflow  12,951 tracks    10,855 tracks      11,047 tracks
IR drop VDD / VSS            0.103% / 0.099%  not run alone      0.232% / 0.146%
power (typical)              82.00 mW         81.63 mW           81.12 mW
cell area                    1.4412e6 um2     1.4391e6 um2       1.4369e6 um2
wire length                  5.9005e6 um      5.9043e6 um        5.8739e6 um
===========================  ===============  =================  ===============

The worst setup path is a correlator multiply in engine 0 (y_q[7] to
product_qq[27], runs/signoff_timing.txt); the worst hold path is at the
fast corner, 0.080 ns. The worst drop sits in `ingest` at the north edge,
between two VDD straps. The surviving mutants are those of record 06
(7, 14, 25, 100, 102, 103, 109).

Not run: the kit's extra DRC rules and density rules, metal fill.
