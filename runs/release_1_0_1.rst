Runs 25 and 26: release 1.0.1
==============================

Release 1.0.1 is commit 8338910 of main. It keeps the layout of release 1.0
and adds the checks that chip integration runs first on the hand-off: the
SPEF in units that any timer reads and its check against sign-off, the SDC
once a mode and corner, the shift views compared with the flat block, the LEF
routed to from a trial top, the supply grid's current density, the kit's extra
DRC rules, and assertions on two indices that synthesis warns about. RTL,
constraints and flow are unchanged.

From a clean clone of that commit, with ``build/`` a link to an empty folder
under ``/var/cache`` and the locked limits beside the project, three commands
were run:

1. ``make signoff SIGNOFF_FLAGS=--release``: synthesis, the whole flow and its
   ECO rounds, the views, sign-off run 26 under the release bars and the
   project's own checks (``make signoff-own``); 84 minutes.
2. ``make -j3 handoff``: every view, each view check and each check's planted
   case; 23 minutes.
3. ``make -k index-checks index-checks-case current-density
   current-density-case``; 5 minutes. Both cases passed, and both checks
   failed as described below.

The layout is release 1.0's: the clean clone's ``6_final.def`` has the MD5 sum
3f90ca090c784c55ccf9a1e523a5136b, as in run 24, and the six views it built are
byte for byte the committed ones under ``views/``.

Sign-off run 26
---------------

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      6 of 6 items passed
    PASS  bench        21 of 21 items passed
    PASS  slack        84 of 84 items passed
    PASS  electrical   37 of 37 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed
    PASS  record       23 of 23 items passed
    figures: ... die_area_um2=6.3626e+06 cell_area_um2=2.3762e+06 wire_length_um=1.1121e+07 power_mw=166.59 period_ns=8 setup_slack_ns=0.18742 hold_slack_ns=0.045873 ...
    SIGNOFF PASS hawkfish_dsc: 31 passed; not applicable: frozen, levels, faults

Every other check (design, size, structure, equiv, crossings, placement,
antenna, grid, macros, coverage, parasitics, corners, power, rtl, gatesim,
exceptions, clocks, constrained, sdc, routing, goals) passed as well. The
figures equal those of runs 23 and 24, and the record check compared them with
``runs/signoff.csv``. The extra DRC rules are run 25 below.

Own checks
----------

``make signoff-own`` on the same layout: 18 passed, 0 failed, the same
targets as in release 1.0 (runs/release_1_0.rst), with the same results:

==========================  ======  ==========================================
target                      time    what passed
==========================  ======  ==========================================
scan-shift, -case           48 s    16 chains of 1,203 to 1,205 flops shifted
                                    bit by bit; a broken chain map fails
reset-state, -netlist       2 s     RTL and final netlist from unknown state
clock-tree, -case           253 s   every mode and corner within its limits;
                                    limits of 0.5 ns fail
scan-stitch-case            0 s     the stitcher refuses a forbidden crossing
equivalence-final, -fault   511 s   final netlist equal to the RTL; a swapped
                                    gate fails
check-floorplan, -case      37 s    the floorplan rules, and the planted faults
shift-ir, shift-ir-case     698 s   shift drop within 1.6%, and a limit of 0.5%
                                    fails; the script now also writes the
                                    shift currents
decap-report, -case         14 s    decap cells and capacitance by region; a
                                    layout without decap cells fails
mbist-fault, -netlist,      38 s    slice 1 FAIL, signature 0x4AC3B8E5, the
-case                               others 0x4C040072; the fault-free
                                    expectation fails
==========================  ======  ==========================================

Hand-off checks
---------------

``make handoff`` runs every check below and its planted case, and passed.

=========================  ==========================================  ==========================================
check                      result on the release layout                planted case, which must fail and did
=========================  ==========================================  ==========================================
``handoff-sdc-check``      12 SDC files (4 modes, 3 corners), every    functional slow SDC without the bound on
                           path group's worst slack within 1 ps of     ``scan_in``: slow setup worst 0.1874 ns
                           the writing session                         against -10.2509 ns
``handoff-spef-check``     8 of 8 (4 modes, slow and fast): worst      the nominal file under ``*C_UNIT 1.12 PF``,
                           setup and hold equal to sign-off's within   refused for its unit; the nominal file as
                           1 ps                                        the slow corner, 0.2267 ns against 0.1874
``abstract-check``         functional 255 ports (510 checks), worst    ``link_valid`` setup scaled by 1.5 in the
                           0.063 ns of 0.160; shift 290 ports (580     functional slow view; ``scan_out[5]``
                           checks), worst 0.071 ns of 0.800            clock to output scaled by 1.5 in the
                                                                       shift slow view, failing on that port alone
``abstract-route-check``   301 signal pins reached, 450 nets routed,   ``cfg_ack`` moved 20 um into the block:
                           no router or DRC marker at the block edge,  pin access error, 10 router markers,
                           no top wiring over the block                M3.b and M4.b at its wiring, on
                                                                       ``cfg_ack`` alone
``abstract-lef-case``      (the LEF check itself passes in             a pin moved 0.48 um and a VDD tap left
                           ``abstract-views``: 303 pins)               out, both named
=========================  ==========================================  ==========================================

Parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 wrote the slow and fast SPEF as the nominal file with the header
changed to ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``. IEEE 1481 allows only
1, 10 or 100 as the number of a unit. The writer now scales every capacitance
of a ``*D_NET`` line and a ``*CAP`` section and keeps ``*C_UNIT 1 PF``, with a
comment above the unit naming the corner and its factor. The totals equal
sign-off's wire capacitance figures::

    SPEF slow: capacitance unit 1 PF, 144862 nets, 2088.292 pF in all
    SPEF typ: capacitance unit 1 PF, 144862 nets, 1864.546 pF in all
    SPEF fast: capacitance unit 1 PF, 144862 nets, 1640.800 pF in all

The first run of the new check, reading the hand-off netlist, one SDC and one
SPEF, missed sign-off by 40 ps (0.1479 against 0.1874 ns of setup slack at the
slow corner). Three causes were found and removed:

- The hand-off sessions read the kit's standard-cell Liberty (revision 0.1.4),
  sign-off the platform's copy (revision 0.1.3). They now read the platform's.
  That left 8 ps.
- The router's timer, which wrote and read the SDC, gave the group clock
  multiplexers another output slew than OpenROAD's timer, which sign-off runs
  (0.084 against 0.102 ns on the launch path of the worst path). The SDC is now
  written and checked in OpenROAD.
- The writing session loaded three corners, so the port budgets took the
  register nearest the mean clock arrival at all corners at once, where
  sign-off takes it at each corner. For ``trst_n`` in shift that was
  ``u_test.data_shift[71]`` against sign-off's ``u_test.control[6]`` at the
  slow corner, 4 ps apart. The SDC is now written once a mode and corner.

=========  ====================  ====================  ====================  ====================
mode       setup slow (ns)       hold slow (ns)        setup fast (ns)       hold fast (ns)
=========  ====================  ====================  ====================  ====================
func       0.1874 (0.1874)       0.1774 (0.1774)       2.5173 (2.5173)       0.0459 (0.0459)
shift      1.3787 (1.3787)       0.1774 (0.1774)       2.2353 (2.2353)       0.0459 (0.0459)
capture    1.3787 (1.3787)       0.1774 (0.1774)       2.2353 (2.2353)       0.0459 (0.0459)
mbist      0.1874 (0.1874)       0.1774 (0.1774)       2.5173 (2.5173)       0.0459 (0.0459)
=========  ====================  ====================  ====================  ====================

Sign-off's figure in brackets. The ECO rounds still read their corners with a
scaled unit, inside the build, which both timers take as a factor; the tools'
README says why they keep it.

Shift views and the LEF
~~~~~~~~~~~~~~~~~~~~~~~

The shift comparison covers every chain's ``scan_in`` and ``scan_out``,
``tms``, ``tdi``, ``tdo``, the three resets and the 252 functional ports under
the 16 ns test budget. ``test_mode`` and ``scan_enable`` are constant in shift
and have no slack to compare. The integration notes list the arcs that each
view carries for the ports under path delay exceptions, and what the chip must
apply in their place.

The LEF obstructs every layer up to TopMetal1 over the whole block, its pins
included. The router still reached each of the 301 signal pins from outside
the block on the pin's own layer, so the LEF writer was left as it is. The
kit's DRC deck, run on a band from the trial top's die edge to 30 um inside
the block with the block's GDS merged in, found no marker outside the block or
within 28 um of its edge. The top's clock and reset wires went round the block,
so no wire crossed it on TopMetal2 and that rule was checked but not exercised.

Current density
---------------

``make current-density`` compares every segment and via array of the grid
with the technology LEF's ``DCCURRENTDENSITY`` at 1.25 times the load: mA per
um of width for a layer and, for a cut layer, mA per cut, as the kit's
process specification tabulates its via limits. The currents are sign-off's for the
functional workload and ``scripts/shift_ir_drop.tcl``'s for the shift
workload. The worst segment of each layer, per cent of its limit:

=========  ==============  ==============  ==============  ==============
layer      VDD functional  VSS functional  VDD shift       VSS shift
=========  ==============  ==============  ==============  ==============
Metal1     99.8            122.0           83.6            107.0
Via1-Via4  22.5            24.3            21.4            23.1
Metal4     36.2            42.0            32.7            38.0
Metal5     68.1            90.8            61.1            81.1
TopVia1    29.3            31.7            27.2            29.5
TopMetal1  35.9            39.8            33.2            37.3
=========  ==============  ==============  ==============  ==============

The five taps of each rail carry 25 to 68 mA, their TopMetal1 at most 40% and
their TopVia1 arrays at most 26% of the limit, and the via stacks under the
centre taps (4 cuts each, narrowed in run 22) at most 24%. The SRAM supply
pins' worst is Metal4 at 42%. The failing case tightens TopVia1 to 0.3996 mA
a cut, nine tenths of the worst array, and the check fails on three TopVia1
arrays.

The check fails on three VSS Metal1 segments at (3368.27, 30.02),
(3368.40, 30.24) and (3370.76, 30.46): 0.317 mA over the 0.26 um VSS pin
fingers of cells ``_116296_`` and ``_116320_``, where their fingers meet
across the rail, 122% of 1 mA/um (107% in shift). Both cells draw about 5 nW.
The solver's edges there lead from the rail into one finger and on into the
other, and the current on them does not balance at their nodes: the node
(3368.46, 30.68) has two edges, with 0.2537 mA on one and 0.00047 mA on the
other (before the factor 1.25), and no load of that size. The same 0.254 mA
appears on short rail edges elsewhere along the row. Carried by the 0.44 um
rail, the figure would be 72%. The figure is not a current that the metal can
carry as the solver draws it, but no check here proves that, so the miss stays
listed and the layout unchanged. The next worst, VDD Metal1 at 99.8%, also
lies on a cell's pin finger (cell ``_131317_`` at (3372.68, 63.95)) and was not
examined further.

Run 25: the kit's extra DRC rules
---------------------------------

Release runs of more than 10,000 cells leave the kit's extra DRC rules out.
``signoff/hawkfish_dsc_extra_drc.toml`` differs from the block's configuration
only by ``[decks] extra_rules = true``. Run 25, ``signoff run
signoff/hawkfish_dsc_extra_drc.toml --only drc -j 4``, on the release layout
(the GDS of this layout as built in the working copy) took 96 minutes::

    PASS  drc          3 of 3 items passed, 5765 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL hawkfish_dsc_extra_drc (not signed off): 1 passed; ...

It ran 862 rules where the release run runs 590, and every one of its nine
marker databases (front end, back end, wells and six of extra rules) holds no
marker, so there is no rule to list and nothing of the block's drawing to fix.
The SRAM macros are black boxes to the run, so the kit's own drawing inside
them was not checked. The density rules apply to a filled chip and stay out of
the block's runs.

Index bounds
------------

Synthesis warns at two reads whose index may pass the end of its range (the
tools' README names them). ``make index-checks`` binds an assertion to each
index and runs every sign-off bench run, two runs with damaged chunks that
carry no ``link_error``, one run of random chunks and a unit bench of random
mux words (tb/README.rst, "Index bounds"). No assertion fired. The largest
size seen was 11 (``history +seed=5`` and the unit bench) and the queue pointer
reached 6 and wrapped in every run. ``make index-checks-case`` forces size 12
and pointer 7, and both assertions fire.

From the release run::

    PASS  history_seed5             exit 0, 0 index check messages, largest size 11, largest queue_head 6
    PASS  unflagged_errors          exit 0, 0 index check messages, largest size 9, largest queue_head 6
    FAIL  random_chunks_seed11      exit 0, 0 index check messages, largest size 10, largest queue_head 6
    PASS  entropy_random            exit 0, 0 index check messages, largest size 11, largest queue_head 6
    index checks: 15 of 16 runs pass
    both index assertions fired on the forced size and queue_head

``random_chunks +seed=11`` fails: the decoder stalls in picture 4 after the
first slice of every stripe, because the last slice parsed past the picture's
last word on zero words from the demux and no chunk is left to verify its
marks. The run stays in as a failing test. It fails on a stall, not on an
index, so the RTL stays frozen in this release. The specification does not say
what commits a group whose mark lies past the picture, and that decision and
its RTL change are open.

Not run or not met
------------------

- The current density check fails on three Metal1 segments of the solver's
  grid (above).
- ``random_chunks`` stalls (above).
- The extra DRC rules do not look inside the kit's SRAM macros, and density
  is not checked.
- No wire of the trial top crosses the block, so wiring over it on TopMetal2
  was not exercised.
- The index assertions run on the RTL, not on the netlist.
