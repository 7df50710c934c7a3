Runs
====

One row per run that decided something. Slack is at the slow corner with
the constraints of mode `func`; hold is the worst of slow and fast.

===========================  =========  ========  ========  =========  ========  ===  ==============
Run                          Stage      WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC  area (um2)
===========================  =========  ========  ========  =========  ========  ===  ==============
01_loop_trial (cordic)       placed     +0.272    0         n/a        n/a       n/a  61,645
01_loop_trial (lag_update)   placed     +0.360    0         n/a        n/a       n/a  20,202
02_engines, ENGINES = 3      synthesis  met       n/a       n/a        n/a       n/a  1,626,677
03_placement, first          placed     -1.148    -20.74    n/a        n/a       n/a  core 2,911,903
03_placement, repaired       placed     -0.235    -2.748    -0.580     n/a       n/a  core 2,911,903
03_placement, cones kept     placed     -0.180    -1.225    -0.585     n/a       n/a  core 2,911,903
04 tree                      cts        +0.217    0         +0.030     n/a       n/a  core 2,911,903
04 global route              groute     -6.994    -371.1    -0.360     17,599    n/a  core 2,911,903
04 fenced trial, groute      groute     -0.216    -0.38     n/a        9,864     n/a  core 2,911,903
05 fenced, one word, placed  placed     +0.169    0         -0.597     n/a       n/a  core 2,909,753
05 tree                      cts        +0.430    0         +0.040     n/a       n/a  core 2,909,753
05 global route              groute     -1.148    -6.74     -0.222     8,180     n/a  core 2,909,753
05 groute, adjustments 0.1   groute     -2.081    n/a       -0.076     12        n/a  core 2,909,753
06 routed, route stage       routed     +0.282    0         +0.078     0         0    core 2,982,148
06 routed, sign-off          signoff    +0.211    0         +0.087     0         0    core 2,982,148
07 core Metal5 straps        routed     +0.276    0         +0.072     0         0    core 2,982,148
07 straps at 151.2 um        routed     +0.223    0         +0.082     0         0    core 2,982,148
08 leaves of 8, sign-off     signoff    +0.149    0         +0.054     0         0    core 2,982,148
08 final base, route stage   routed     +0.208    0         +0.070     0         0    core 2,982,148
08 final base, sign-off      signoff    +0.125    0         +0.080     0         0    core 2,982,148
09 ECO, script extraction    routed     +0.187    0         +0.095     0         0    core 2,982,148
09 ECO, sign-off             signoff    +0.117    0         +0.086     0         0    core 2,982,148
10 base release              signoff    +0.125    0         +0.080     0         0    core 2,982,148
12 e4 first layout           signoff    +0.076    0         +0.064     0         0    core 3,895,491
12 e4 scan enable trunk      signoff    -0.001    -0.001    +0.093     0         0    core 3,895,491
12 e4 sizing ECO             signoff    +0.092    0         +0.093     0         0    core 3,895,491
12 e4 port clocks, final     signoff    +0.096    0         +0.097     0         0    core 3,895,491
14 e4 515 nets low           routed     +0.220    0         +0.062     0         0    core 3,895,491
14 e4 638 nets low, bound    routed     -0.038    n/a       +0.015     0         0    core 3,895,491
14 e4 638 nets low           routed     +0.121    0         +0.061     0         0    core 3,895,491
14 e4 final, route stage     routed     +0.131    0         +0.051     0         0    core 3,895,491
14 e4 final, sign-off        signoff    +0.132    0         +0.069     0         0    core 3,895,491
15 e4 ECO, script            routed     +0.131    0         +0.063     n/a       0    core 3,895,491
15 e4 ECO, sign-off          signoff    +0.132    0         +0.069     n/a       0    core 3,895,491
16 e4 ECO, new reference     signoff    +0.132    0         +0.069     n/a       0    core 3,895,491
18 base, fill as ground net  bound      -0.074    n/a       +0.049     n/a       n/a  core 2,982,148
18 e4, fill as ground net    bound      +0.113    n/a       +0.057     n/a       n/a  core 3,895,491
18 base, final fill, ground  signoff    +0.011    0         +0.077     n/a       n/a  core 2,982,148
18 e4, final fill, ground    bound      +0.115    n/a       +0.059     n/a       n/a  core 3,895,491
19 base, fill as ground net  signoff    +0.017    0         +0.077     n/a       n/a  core 2,982,148
19 ECO, fill as ground net   signoff    +0.016    0         +0.077     n/a       n/a  core 2,982,148
19 e4, fill as ground net    signoff    +0.114    0         +0.063     n/a       n/a  core 3,895,491
19 e4 ECO, fill, ground net  signoff    +0.114    0         +0.063     n/a       n/a  core 3,895,491
20 base release, filled      signoff    +0.125    0         +0.080     n/a       0    core 2,982,148
20 ECO release, filled       signoff    +0.117    0         +0.086     n/a       0    core 2,982,148
20 e4 release, filled        signoff    +0.132    0         +0.069     n/a       0    core 3,895,491
20 e4 ECO release, filled    signoff    +0.132    0         +0.069     n/a       0    core 3,895,491
21 base, new RTL, route      routed     +0.292    0         +0.071     0         0    core 2,982,148
21 base, sign-off            signoff    +0.141    0         +0.039     0         0    core 2,982,148
21 ECO, first sign-off       signoff    -0.103    -0.120    n/a        n/a       n/a  core 2,982,148
21 ECO, sign-off             signoff    +0.029    0         +0.040     n/a       0    core 2,982,148
21 e4 south gap 150, route   routed     +0.039    0         +0.070     0         0    core 3,895,491
21 e4, sign-off              signoff    +0.040    0         +0.072     0         0    core 3,895,491
21 e4 ECO, sign-off          signoff    +0.040    0         +0.072     n/a       0    core 3,895,491
21 base, fill as ground net  bound      -0.0003   n/a       +0.079     n/a       n/a  core 2,982,148
21 ECO, fill as ground net   bound      -0.171    n/a       +0.079     n/a       n/a  core 2,982,148
21 e4, fill as ground net    bound      +0.006    n/a       +0.079     n/a       n/a  core 3,895,491
22 ECO, decode buffers       routed     +0.170    0         +0.073     n/a       0    core 2,982,148
22 base, fill as ground net  bound      +0.1135   n/a       +0.079     n/a       n/a  core 2,982,148
22 ECO, fill as ground net   bound      +0.0888   n/a       +0.079     n/a       n/a  core 2,982,148
22 base, sign-off            signoff    +0.141    0         +0.039     0         0    core 2,982,148
22 ECO, sign-off             signoff    +0.124    0         +0.040     n/a       0    core 2,982,148
===========================  =========  ========  ========  =========  ========  ===  ==============

Records: 01_loop_trial.rst, 02_engines.rst, 03_placement.rst,
04_tree_and_route_trial.rst, 05_fenced_floorplan.rst, 06_routed.rst,
07_power_grid.rst, 08_closure.rst, 09_eco.rst, 10_release.rst,
11_release_1_0_1.rst, 12_derivative.rst, 13_release_1_1.rst,
14_derivative_spares.rst, 15_derivative_eco.rst, 16_release_1_2.rst,
17_release_1_2_1.rst, 18_fill_trial.rst, 19_fill.rst, 20_release_1_3.rst,
21_rtl_mends.rst, 22_fill_bound.rst
(overflow in tracks over capacity). extra_rules.csv holds the kit's extra DRC rules' result on
each filled GDS with the md5 of the file that it judged, and
signoff_report_fill.txt the verdict lines of record 19's density, extra
rules' and whole sign-off runs, signoff_report_release_1_3.txt the item lines
of record 20's release and density runs, signoff_report_rtl_mends.txt
the item lines of record 21's whole runs, signoff_report_fill_bound.txt
those of record 22's.
Report excerpts: placement_timing.txt (record 05), signoff_report.txt and
signoff_timing.txt (record 08), with
the recorded sign-off figures in signoff.csv; signoff_report_e4.txt and
signoff_timing_e4.txt for the derivative (record 14, which supersedes
record 12's), signoff_report_e4_eco.txt for its ECO revision (record 16, which supersedes record 15's). Pictures of the last layout:
layout.png (the base revision, `make picture`) and layout_e4.png (the
derivative, `make e4-picture`).

Releases
--------

=======  ========  ===========================================================
Release  Commit    Release runs
=======  ========  ===========================================================
1.0      8bf1a22   base on b636b87 (SIGNOFF PASS, 31 passed), ECO revision on
                   8bf1a22 (32 passed), record 10
1.0.1    914f14d   ECO revision on 914f14d (SIGNOFF PASS, 32 passed), record
                   11; the base's inputs are unchanged since its 1.0 run
1.1      ce11cf5   base on d9f7af6 (31 passed), ECO revision on 5d5768b (32),
                   derivative on ce11cf5 (31), record 13; make signoff from a
                   clean checkout of cf2719b; its derivative layout is
                   superseded by 1.2's
1.2      rec. 16   base, ECO revision, derivative and derivative ECO revision,
                   all on ebe080f (31, 32, 31, 32 passed), from `make signoff`
                   on a clean checkout, record 16; the release is the commit
                   that adds record 16
1.2.1    rec. 17   base, ECO revision, derivative and derivative ECO revision,
                   all on 4c1a61a (31, 32, 31, 32 passed), from `make signoff`
                   on a clean checkout, record 17; the derivative ECO
                   revision's proof against its RTL split at registers; the
                   release is the commit that adds record 17
1.3      rec. 20   the four filled layouts, all on fc51862 (31, 32, 31, 32
                   passed), from `make signoff` on a clean checkout, record
                   20, beside them the density configurations (TM2.c open,
                   pending); the release is the commit that adds record 20
=======  ========  ===========================================================
