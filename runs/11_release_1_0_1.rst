Release 1.0.1
=============

Release 1.0.1 leaves the RTL, the layouts and the sign-off figures of both
revisions as release 1.0 has them (records 08 and 09, layouts of commit
efb74a8). It adds the freeze of the ECO revision's clock tree, placement and
grid to the sign-off, a documentation check, and a layout picture by unit.

The ECO's freeze in the sign-off
--------------------------------

The specification freezes macros, pins, grid and clock tree for the layout
ECO. Release 1.0 held only ports, pins, pin order and outline in the
sign-off's comparison with the base's routed layout, and the rest rested on
the ECO script's own account (record 09). signoff/salzburg_de_eco.toml now
also keeps:

=========================  =============================================  ==============================
Keep                       What it compares with the base's final DEF     Found
=========================  =============================================  ==============================
`clock_tree`               tree cells, their places and their sinks       6 changes, the six new flops
`placement`                every start cell in place, none removed        0 changes
                           (the SRAMs included)
`layers` TopMetal1         wires and vias on the layer                    0 changes
`layers` TopVia1           vias from Metal5 to TopMetal1                  0 changes
=========================  =============================================  ==============================

TopMetal1 and TopVia1 carry only the supply straps and their via stacks: no
signal net of either revision's final DEF uses them (counted in the NETS
section of both). Metal5 carries signals as well as the SRAMs' macro grid,
so it is not listed, and the via stacks below it are held by the placement
and the unchanged TopMetal1 straps.

The first run with these keeps printed the clock tree's six changes, which
are the damping logic's new registers (`last_sign` and `step_flip` of each
engine's `lag_update`), hung on existing leaves by design:

::

   FAIL  frozen       7 of 8 items passed, 112 s
           fail clock_tree: 6 changes: g_engine[0].u_engine.u_lag_update.last_sign$_DFFE_PN0P_ (added), ...

They are listed by name under the freeze's `except`, with that reason. The
placement keep counts no filler: the 3,320 filler cells that the ECO script
takes out and puts back did not show as moved or removed, so none is listed.
No keep was judged wrongly, so no pending row and no own check stand in.

Whole sign-off of the ECO revision
----------------------------------

`signoff run signoff/salzburg_de_eco.toml --record` on commit 970653a, with
the new keeps:

::

   PASS  frozen       9 of 9 items passed, 376 s
           note: clock_tree: frozen.except allows 6 changes
   PASS  slack        39 of 39 items passed, 189 s
   PASS  ir           2 of 2 items passed, 720 s
   PASS  lvs          11 of 11 items passed, 865 s
   PASS  drc          3 of 3 items passed, 892 s
   SIGNOFF PASS salzburg_de-eco: 31 passed; not applicable: levels, faults, record

Its figures equal record 09's (setup +0.117 ns, hold +0.086 ns, 81.24 mW,
113 cells added, 0 moved, 340 nets rerouted), so runs/signoff.csv is
unchanged.

Release runs
------------

`signoff run signoff/salzburg_de_eco.toml --release` on commit 914f14d,
15 min 35 s of wall time:

::

   PASS  frozen       9 of 9 items passed, 427 s
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS salzburg_de-eco: 32 passed; not applicable: levels, faults

The base revision's inputs to the sign-off are those of its release 1.0 run
(commit b636b87, record 10), so that run stands for release 1.0.1 too. As in
release 1.0, the kit's extra DRC rules and the density rules are not run.

Smaller changes
---------------

* Every .rst file of the repository is parsed once by `make check-docs`
  (scripts/check_rst.py), which fails on any warning of the parser and on a
  directive that follows a paragraph line without a blank line. It found
  the ECO release's code block in record 10, six tables with text in a
  column margin (integration notes, records 02, 03, 05, 06, 08 and the run
  table) and an unescaped `|phase|` in the interface description, all
  fixed. It refuses the two cases in tests/cases/rst, and CI runs both.
* `make picture` draws the final layout by unit (scripts/layout_picture.py),
  which replaces the routed view in the README.
* The ECO's equivalence build folders are named for the step.
* The README gives the time of `make signoff` as that of the recorded run
  and its machine (31 min 56 s at `THREADS=8` on 15 cores, record 10); a
  trial from a clean checkout of e369c44 took 60 min 38 s.
