Runs
====

Each row is one run of the flow on the committed design of its time. Setup
slack is at the slow corner and hold at the fast corner, with 5% OCV and the
specification's uncertainty. Run 1 has ideal clocks. Runs 2 to 10 give slack
after the clock tree, and for ECO runs the figure after the ECO, on the flow's
own extraction, which is not sign-off's. Overflow counts global-route tracks
and DRC the router's violations after detailed routing. Run 11 is sign-off's own
run on the layout of run 10, whose worst figures come from the scan input and
test-mode reset paths that its record explains. Runs 12 to 17 are sign-off's
slack check on layouts rebuilt by ``make eco``, runs 18, 19 and 21 whole
sign-off runs on the layout of run 17, and run 23 a whole sign-off run on its
own layout. Runs 24 and 26 are the release runs of releases 1.0 and 1.0.1
from clean clones, on the same layout, and run 25 sign-off's DRC alone with
the kit's extra rules on that layout. Run 27 is CI's layout check on the base
flow's layout of the release 1.1 RTL, twice from clean clones, and run 28 the
fourth trial of release 1.1's functional ECO on release 1.0.1's layout, whose
figures are the flow's own after its ECO rounds. Runs 29 to 31 are sign-off's
slack, electrical and [frozen] checks on the layouts of release 1.1's
functional ECO by override, run 32 the whole sign-off run on the last of them
with ``--record``, and runs 33 and 34 the release runs of release 1.1 from
clean clones of commits b34bc0c and 7a3ad74, and run 35 sign-off's DRC alone
with the kit's extra rules on release 1.1's layout. Runs 36 to 41 are the base
flow with its ECO rounds on release 1.1's RTL (36, 37) and on release 1.2's
(38 to 43), whose figures are the flow's own after its last ECO round (run 42
stopped in its second functional round, with that round's repaired figures),
and run 44 the whole sign-off run on the layout of run 43. Runs 45 to 47 are
the same flow on the 62% outline with release 1.3's grid (run 47 stopped in
detailed routing, with its global-route estimate and overflow; the overflow
of runs 45 and 46 is their second functional round's), run 48 the whole sign-off
run on the layout of run 45 with ``--record``, and run 49 the release run of
release 1.3 from a clean clone. Their WNS is the worst over
all modes at the slow corner, their TNS that of the functional mode and their
hold the worst at any corner. A record of each run that decided something
stands beside this table.

===  ==========  ======  =====================  ========  ========  =========  ========  =====  =========  ==============================
run  date        slices  stage                  WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC    die (mm2)  record
===  ==========  ======  =====================  ========  ========  =========  ========  =====  =========  ==============================
1    2026-12-23  4       placement              +0.512    0         -0.613     n/a       n/a    8.020      four_slice_placement.rst
2    2026-12-24  3       global route (failed)  +0.15     n/a       +0.10      63,683    n/a    6.235      three_slice_fences.rst
3    2026-12-24  3       global route (failed)  n/a       n/a       n/a        28,000    n/a    6.235      three_slice_centre_channel.rst
4    2026-12-24  3       detailed route         -0.173    -1.47     +0.10      7,797     9,260  6.155      three_slice_strap_spacing.rst
5    2026-12-24  3       ECO                    +0.010    0         +0.033     2,850     0      6.226      three_slice_centre_width.rst
6    2026-12-24  3       detailed route         n/a       n/a       n/a        1,207     0      6.363      three_slice_link_pins.rst
7    2026-12-24  3       detailed route         n/a       n/a       n/a        1,007     0      6.363      (settings only)
8    2026-12-24  3       ECO                    +0.009    0         +0.079     816       0      6.363      three_slice_eco_loads.rst
9    2026-12-24  3       ECO                    +0.026    0         +0.042     799       0      6.363      three_slice_clock_trunks.rst
10   2026-12-24  3       ECO                    +0.011    0         +0.023     808       0      6.363      three_slice_final.rst
11   2026-12-24  3       sign-off               -10.808   -154.6    -0.932     n/a       0      6.363      signoff_first.rst
12   2026-12-24  3       sign-off, slack only   -4.181    -4.181    -0.932     n/a       n/a    6.363      signoff_first.rst
13   2026-12-24  3       sign-off, slack only   -2.563    -121.3    +0.011     n/a       0      6.363      signoff_test_modes.rst
14   2026-12-24  3       sign-off, slack only   -0.096    -0.080    met        526       0      6.363      signoff_test_modes.rst
15   2026-12-24  3       sign-off, slack only   -0.080    -0.080    +0.027     526       0      6.363      signoff_test_modes.rst
16   2026-12-24  3       sign-off, slack only   -0.078    -0.078    +0.027     526       0      6.363      signoff_test_modes.rst
17   2026-12-24  3       sign-off, slack only   +0.135    0         +0.029     526       0      6.363      signoff_test_modes.rst
18   2026-12-24  3       sign-off               +0.135    0         +0.029     526       0      6.363      signoff_second.rst
19   2026-12-24  3       sign-off               +0.135    0         +0.029     526       0      6.363      signoff_second.rst
20   2026-12-24  3       sign-off, record only  n/a       n/a       n/a        n/a       n/a    6.363      signoff_second.rst
21   2026-12-24  3       sign-off (PASS)        +0.135    0         +0.029     526       0      6.363      signoff_second.rst
22   2026-12-24  3       sign-off (branch)      +0.156    0         +0.034     88        0      6.363      global_route_straps.rst
23   2026-12-24  3       sign-off (PASS)        +0.187    0         +0.046     6         0      6.363      closure_run23.rst
24   2026-12-24  3       release 1.0 (PASS)     +0.187    0         +0.046     6         0      6.363      release_1_0.rst
25   2026-12-25  3       sign-off, extra DRC    n/a       n/a       n/a        n/a       0      6.363      release_1_0_1.rst
26   2026-12-25  3       release 1.0.1 (PASS)   +0.187    0         +0.046     6         0      6.363      release_1_0_1.rst
27   2026-12-25  3       CI, 1.1 RTL, base      -0.803    0         +0.025     n/r       0      6.363      release_1_1_eco.rst
28   2026-12-25  3       ECO trial D (failed)   -1.705    -49.820   +0.011     n/r       68     6.363      release_1_1_eco.rst
29   2026-12-25  3       sign-off, ECO round 1  -0.070    -0.070    +0.048     n/r       0      6.363      release_1_1_eco.rst
30   2026-12-25  3       sign-off, ECO round 2  +0.027    0         +0.048     n/r       0      6.363      release_1_1_eco.rst
31   2026-12-25  3       sign-off, ECO final    +0.027    0         +0.048     186       0      6.363      release_1_1_eco.rst
32   2026-12-25  3       sign-off (PASS)        +0.027    0         +0.048     186       0      6.363      release_1_1_eco.rst
33   2026-12-25  3       release 1.1 (PASS)     +0.027    0         +0.048     186       0      6.363      release_1_1_eco.rst
34   2026-12-25  3       release 1.1 (PASS)     +0.027    0         +0.048     186       0      6.363      release_1_1_eco.rst
35   2026-12-25  3       sign-off, extra DRC    n/a       n/a       n/a        n/a       0      6.363      release_1_1_eco.rst
36   2026-12-26  3       ECO (base flow)        -0.847    -0.183    +0.012     n/r       0      6.376      release_1_2.rst
37   2026-12-26  3       ECO (base flow)        -0.773    -0.256    -0.836     n/r       0      6.376      release_1_2.rst
38   2026-12-26  3       ECO (base flow)        -0.854    -0.636    -0.036     n/r       0      6.763      release_1_2.rst
39   2026-12-26  3       ECO (base flow)        -0.149    -0.764    -0.039     n/r       0      6.363      release_1_2.rst
40   2026-12-26  3       ECO (base flow)        -0.181    -5.922    +0.022     n/r       0      6.363      release_1_2.rst
41   2026-12-26  3       ECO (base flow)        +0.046    0         -0.011     n/r       0      6.363      release_1_2.rst
42   2026-12-26  3       ECO (stopped)          -0.210    -0.360    +0.018     n/r       n/r    6.363      release_1_2.rst
43   2026-12-26  3       ECO (base flow)        +0.046    0         +0.003     n/r       0      6.363      release_1_2.rst
44   2026-12-26  3       sign-off (PASS)        +0.290    0         +0.052     143       0      6.363      release_1_2.rst
45   2026-12-26  3       ECO (base flow)        -0.192    -4.466    -0.026     4         0      6.763      release_1_3.rst
46   2026-12-26  3       ECO (base flow)        +0.281    0         +0.028     57        0      6.763      release_1_3.rst
47   2026-12-26  3       route (stopped)        -0.142    -1.540    +0.100     1152      n/r    6.763      release_1_3.rst
48   2026-12-26  3       sign-off (FAIL)        +0.043    0         +0.055     4         0      6.763      release_1_3.rst
49   2026-12-27  3       sign-off (PASS)        +0.063    0         +0.055     4         0      6.763      release_1_3.rst
===  ==========  ======  =====================  ========  ========  =========  ========  =====  =========  ==============================

``runs/signoff.csv`` is written by the sign-off command itself (``signoff run
--record``): run 18 recorded every figure, and run 20 renewed the three
figures of the exceptions check. Run 22 was recorded in a working copy of the
branch ``global-route-straps`` and its record never reached main. Run 23
renewed every figure, and the release runs 24 and 26 compared against it and
passed. Run 32, on release 1.1's layout, renewed every figure and added the
bench's liveness share. Run 44, on release 1.2's layout, renewed every
figure, and so did run 49, on release 1.3's.

``timing_release_1_0.rst`` lists the 10 worst hold and setup endpoints of
each mode on the release layout, and ``timing_and_ir_run21.rst`` those of the
layout of run 17.
