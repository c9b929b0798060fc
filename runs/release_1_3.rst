Release 1.3: release 1.2's RTL at 62% and a denser supply grid
==============================================================

Release 1.2's layout (run 43) filled the outline fixed at RTL freeze at
70.1% of the free core area, against the floorplan's 62%, and at 1.25 times
the load its VSS Metal1 reached 121.9% of the technology LEF's current
density limit in shift and 112.2% in the functional workload, with the VSS
Metal5 ring at 100.7% (``make current-density`` on run 44's currents). The
locked die-area goal is now the chip's 7 mm2 allowance, so the outline is
sized at 62% again, and the grid is made denser where the current spreads
sideways.

Outline
-------

``flow/outline.tcl`` sizes the corridors and channels at 62% of the placed
estimate and raises the utilization only if the die would exceed
``OUTLINE_AREA`` (7,000,000 um2). For release 1.2's RTL (134,947 cells at
synthesis) that gives 3528.80 by 1916.46 um, 6.763 mm2 and 1.84:1, with
corridor A 850.50 um and corridor B 400.68 um high. The floorplan check on
run 45's layout::

    PASS  utilization 63.7% of 4235383 um2 free, target 62%
    check_floorplan: all passed

Supply grid
-----------

The Metal1 segments over the limit in run 44 lay within 200 um of the centre
VSS tap and beside the south-east corner tap, at cells' supply pins. There
the tap's current spreads sideways, and the Metal1 rails carry a share of it
in parallel with the Metal5 straps. The grid solver ties each cell's supply
pin shapes to one node, which makes its rails conduct better than the metal
does (record "Current density at the cells' pin fingers"), so the share it
gives them is large. More Metal5 across the rails lowers that share.

The trials rebuilt the grid on one placed design and solved the shift
workload on it (``scripts/grid_trials/shift_currents.tcl``, then
``scripts/grid_trials/compare.py``). Without a clock tree the scan clock
muxes drive their flops directly, so the window around them is left out, and
the figures compare grids, not limits. Largest VSS Metal1 currents in mA on
run 45's placement, by distance from the centre tap, and the largest Metal5
current (the ring):

========================================  ======  ========  =========  =======  =======  ======
grid                                      0-75    75-150    150-300    300-600  corners  Metal5
========================================  ======  ========  =========  =======  =======  ======
release 1.2 (22.68 um pitch, 5 um ring)   0.205   0.152     0.142      0.075    0.176    5.197
15.12 um pitch, 7 um ring, centre band    0.146   0.113     0.106      0.071    0.144    5.143
the same and both edge bands (release)    0.139   0.107     0.102      0.069    0.132    4.790
========================================  ======  ========  =========  =======  =======  ======

The Metal5 ring's current is over a 5 um side for release 1.2 and a 7 um
side since, so its density falls to 0.66 of release 1.2's. On run 46's
placement the edge bands lowered the corner figure from 0.166 to 0.155 mA;
bands of 30 um instead of 75.6 um gave 0.161, and the south band alone 0.158.

Release 1.3's grid (``flow/pdn.tcl``): Metal5 straps every 15.12 um, in
every gap between rails over 151.2 um around the centre tap and over 75.6 um
along the north and south core edges, the ring's Metal5 sides 7 um wide. A
pitch of 11.34 um, two straps in every three gaps, lowered the trial figures
a little further but would leave signals a third of Metal5's gaps, and was
not tried in a layout. The first trials also showed that the centre taps, 6
by 6 um, held no node of the solver, whose TopMetal1 nodes stand up to 10 um
apart. The solver then fed that rail from the four corners alone and gave no
error. The centre taps now run 15.12 um along their straps.

Runs
----

===  ====================================================  ========  =========  ===========  ===
run  layout                                                WNS (ns)  hold (ns)  shift (ns)   DRC
===  ====================================================  ========  =========  ===========  ===
45   62% outline, release 1.3's grid                       -0.192    +0.078     +0.703,      0
                                                                                hold -0.026
46   the same without the edge bands                       +0.281    +0.042     +0.862,      0
                                                                                hold +0.028
47   run 46 with a placement density of 0.70 (stopped in   -0.142    +0.100     n/r          n/r
     detailed routing)
===  ====================================================  ========  =========  ===========  ===

The figures are the flow's own, on its extraction, after the last functional
round, as in record "Release 1.2: eight RTL mends and a new layout". Run 47's
are its global-route estimate, and it was stopped once run 45 was chosen.
The base flow's global route left 1,251 tracks over the adjusted capacity in
run 45, 1,160 in run 46 and 1,152 in run 47, all with free tracks. Run 45's
lie mostly in slice 2's corridor B and at the mouths of the line buffers' pin
edges (``runs/pictures/run45_congestion.png``). The second functional round's
incremental global route, the figure that release 1.2 gave (143 tracks), left
4 tracks on 4 gcell edges in run 45 and 57 in run 46, and detailed routing was
clean in every run.

Run 45 was taken. Sign-off's slack check on its layout passed in every mode
(setup +0.043 ns, hold +0.055 ns, 84 of 84 items) where the flow read
-0.192 ns, and the shift workload's current density passed at 89.8% of the
Metal1 limit, at a decap cell's pin beside the south-east tap. Run 46 closed
the functional rounds with more margin, but without the edge bands its
corners are the least certain figure of the check, and it was not measured.

Run 48: sign-off on run 45's layout
-----------------------------------

The whole sign-off ran on run 45's layout with ``--record`` in a second
working tree at commit 61ae5fb::

    FAIL  electrical   33 of 37 items passed, 2553 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pixel_clock_mux.u_cell/S 2.581 ns (at most 2.507)
    SIGNOFF FAIL hawkfish_dsc (not signed off): 29 passed; failed: electrical; not applicable: frozen, levels, faults, record

The same pin failed in all four modes. It ends a 0.81 pF test_mode net from a
``sg13g2_buf_4`` that reaches the pixel clock mux at the east edge and the
BIST clock gates of slices 1 and 2. Every mode holds test_mode by case
analysis, so no ECO round saw a transition on that net. Every other check
passed (setup +0.043 ns, hold +0.055 ns, 187.93 mW, DRC and LVS clean). The
figures that this run wrote to runs/signoff.csv in that tree were not
committed.

The last layout step
--------------------

``flow/eco_constant_slew.tcl`` reads the ECO rounds' final layout, lifts the
case analysis on test_mode, and gives each buffer or inverter of the test_mode
tree that drives a pin over its slew limit the next larger size (run 45:
``load_slew64665`` to ``sg13g2_buf_8``, 2.19 ns at the mux). Its incremental
detailed route left both rerouted nets open at a far pin, and a second route
in the same session left them so too. ``flow/eco_route_again.tcl`` then
routes the whole layout in a session of its own where markers remain, which
closed them (0 markers). The result is the layout variant ``final``, which the
checks and views read.

Run 49: the release run
-----------------------

Run 49 ran in a clone of the repository beside the locked limits, with a build
folder that began empty. The clone was made at commit 61ae5fb, and ``make eco
abstract-views`` ran the synthesis, the base flow and the first ECO rounds
there. It was stopped when run 48 showed the slew miss, and the clone was
fast-forwarded to each commit of the last step. At commit af7e0dd ``make
signoff SIGNOFF_FLAGS=--record`` redid the ECO rounds, ran the last step and
built the views, since the earlier stages' inputs were unchanged in content.
Its sign-off failed the rebuilt check at once, because the committed views
were those of the ECO rounds' layout, and was stopped. With the views of the
final layout committed (b2bfd8e), ``make signoff SIGNOFF_FLAGS=--record``
found the layout and views up to date and ran sign-off run 49. The final DEF
is the same, bit for bit, as run 45's final one (MD5 0606599c).

::

    PASS  electrical   37 of 37 items passed, 2505 s
    PASS  slack        84 of 84 items passed, 2511 s
    PASS  drc          3 of 3 items passed, 2519 s
    PASS  ir           2 of 2 items passed, 3072 s
    PASS  mutants      2 of 2 items passed, 3129 s
    SIGNOFF PASS hawkfish_dsc: 30 passed; not applicable: frozen, levels, faults, record

=========================  ==================  ==================
figure                     release 1.2 (44)    release 1.3 (49)
=========================  ==================  ==================
die                        6.363 mm2           6.763 mm2
setup, slow (func)         +0.290 ns           +0.063 ns
setup, shift and capture   +1.018 ns           +0.799 ns
hold, fast                 +0.052 ns           +0.055 ns
cell area                  2.69 mm2            2.70 mm2
power (workload)           187.89 mW           187.94 mW
static drop VDD / VSS      1.26% / 1.33%       1.01% / 1.03%
wire length                14.78 m             14.95 m
=========================  ==================  ==================

The worst setup path of the functional mode runs between two registers of the
parameter sets (``u_config.current``), which the larger outline spreads
further than before.

The project's own checks ran on the same build: those that read no sign-off
output beside the sign-off run (``scripts/ci_steps.sh`` with their names), and
the clock tree, shift drop and current density checks with their cases after
it. All 28 passed::

    DENSITY PASS: the functional workload at 1.25 times its currents, worst at 96.2 % of its limit; 58672 Metal1 segments at nodes out of balance judged on their rail's figure
    DENSITY PASS: the shift workload at 1.25 times its currents, worst at 89.8 % of its limit; 49274 Metal1 segments at nodes out of balance judged on their rail's figure
    SHIFT_IR PASS: shift 1.061 %, functional 1.030 % (sign-off), limit 1.60 %; the shift load is the heavier

The functional workload's worst segment lies beside the south-east tap, at a
decap cell's supply pin on the lowest VSS rail, with 3.8% to spare. The
current density check and its rail-figure case were first started side by
side and failed, because each clears every density log of the shared folder
when it starts. They passed when run again one after the other. The shift
drop script, started once before sign-off's report existed to produce the
shift currents early, failed on the missing report and passed when run again.

Cells
-----

Release 1.2's RTL gives 134,947 cells at synthesis, against 122,408 for the
RTL at commit f63973f with the same script. Per mend, measured by
synthesizing each mend alone or the release without it, at four threads (the
whole block moves by up to 700 cells with the synthesis seed alone, so
figures below about 300 cells are within that noise):

============================================  ================  ============
mend                                          modules           cells
============================================  ================  ============
read-ahead of a slice's first rate-buffer     slice_input,      about 7,100
entries                                       slice_demux,
                                              slice_entropy
output FIFO of 16 entries                     output FIFOs      about 3,800
parameter set copied at the port take         config_regs       about 1,130
reset crossings of the output FIFOs           output FIFOs      about 150
last lines drained before the next picture    slice_lines       about 60
STATUS clear order                            config_regs       about 30
failed chunks at a slice border               slice_input       about 0
============================================  ================  ============

Not run
-------

``make handoff`` and the abstract checks were not run on release 1.3's
layout, and neither were the kit's extra DRC rules. The grid trials used a
placed design without a clock tree and are no measure of the limits.
