Run 22: the supply via stacks and the flow's estimates
=====================================================

Global routing of every layout from run 14 to run 21 ended over capacity,
although detailed routing was clean. The edges over capacity lay in columns
151.2 um apart, twice the TopMetal1 strap pitch, and almost all were vertical
edges left with two or three tracks (248 edges at two tracks). Each strap was
joined to every rail beneath it by a via stack of 14 cuts a layer, 6 um wide,
whose Metal2 to Metal5 pads closed every vertical Metal2 and Metal4 track
under the strap. Where a strap fell inside one gcell rather than across two,
that gcell kept almost no vertical capacity. A trial without the layer
adjustments had left 522 tracks, since the blockage is in the grid, not in
the adjustment.

The stacks now have at most four cuts a layer (``add_pdn_connect
-max_columns 4``). A rail's share of the current is about 25 uA, so the fewer
cuts add well under a millivolt. The change stands on the branch
``global-route-straps`` (commit 36c8efa), with the second change of this run:
every estimate before the ECO rounds follows the extraction rules that
sign-off extracts with, in place of the platform's fitted layer values.

=====================================  ===============  ================
figure                                 run 17 (main)    run 22 (branch)
=====================================  ===============  ================
overflow, first global route           512 tracks       126 tracks
overflow, after repair                 473 tracks       88 tracks
vertical / horizontal tracks over      395 / 78         14 / 74
setup, slow, func and mbist            +0.155 ns        +0.156 ns
setup, slow, shift and capture         +0.135 ns        +0.261 ns
hold, fast, func and mbist             +0.040 ns        +0.054 ns
hold, fast, shift and capture          +0.029 ns        +0.034 ns
slew at four SRAM BIST enable pins     met              1.124 ns (1 ns)
decap capacitance                      none             none
=====================================  ===============  ================

Run 17's figures come from sign-off runs 19 and 21, run 22's from sign-off
run 22 (``--record -j 8``, in a working copy of the branch, where the lock
check had no reference to compare with). The pictures
``runs/pictures/congestion_run17.png`` and ``congestion_run22.png``
(``scripts/congestion_picture.py`` on the global router's congestion report
after repair) show the edges over capacity, vertical ones in blue and
horizontal ones in red, over the SRAMs in grey.

What remains is 74 tracks on horizontal edges, one track over on each, most
in a column at x = 770 to 810 um beside the east end of slice 0's rate buffer
and in slice 2's logic between its rate buffer and its line buffers. Every
edge still has free tracks under the layer adjustments, and detailed routing
is clean. That cause is not yet found.

Run 22 ended ``SIGNOFF FAIL hawkfish_dsc (not signed off): 27 passed; failed:
electrical; not applicable: lock, frozen, rebuilt, levels, faults, record``,
with DRC, LVS, slack, IR drop, gate-level simulation, mutants, clocks and the
die-area goal among the checks passed. It failed sign-off's electrical check: the BIST enable of four line
buffers reaches the SRAM pin with a 1.124 ns slew at the slow corner, over the
macro's 1 ns. The ECO rounds' own extraction read those nets within the
limit, so they were not repaired. Until that is mended the branch is not
merged, and main keeps the signed-off layout of run 17.

Flow against sign-off
---------------------

The flow's slack at global route (run 22's database, estimates from the
rules) against sign-off's on the final layout, for sign-off's 10 worst setup
endpoints at the slow corner and 10 worst hold endpoints at the fast one
(``set_extraction_rules_file`` estimates, one session per mode):

=======  =====  ===================  =============================  ==============
mode     check  sign-off (ns)        flow at global route (ns)      worst apart
=======  =====  ===================  =============================  ==============
func     setup  +0.156 to +0.256     +0.235 to +0.343               +0.153 ns
func     hold   +0.054 to +0.077     +0.109 to +0.152               +0.082 ns
shift    setup  +0.261 to +1.665     +0.203 to +1.948               +0.597 ns
shift    hold   +0.034 to +0.075     +0.075 to +0.152               +0.082 ns
=======  =====  ===================  =============================  ==============

The capture and mbist modes gave the figures of shift and func. Every row lies
within 2% of its endpoint clock's period (0.16 ns for core_clk, 0.8 ns for the
scan clocks), but the functional setup row only just, and the ECO rounds
changed some of these paths after global route. The estimates take one set of
rules for both corners, so the 12% capacitance offsets of sign-off's slow and
fast corners are not in them, and hold reads 0.04 to 0.08 ns better before the
ECO rounds than sign-off finds it. On the layout of run 17, the platform's
layer values had read the same functional endpoints up to 0.33 ns (setup) and
0.14 ns (hold) better than sign-off, and the rules within 0.11 and 0.05 ns.

Not done in this run: decap cells, the 20 worst hold paths of each mode with
their causes, and the whole sign-off of a clean clone.

Run 23 (runs/closure_run23.rst) found the cause of the slew miss, the ECO
rounds' own extraction reading wire resistance 2.65 times low, and took this
branch's changes into main with it.
