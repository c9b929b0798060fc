Run 24: release 1.0
===================

Release 1.0 is commit be22e06 of main. From a clean clone of that commit,
with ``build/`` a link to an empty folder under ``/var/cache`` and the locked
limits beside the project, two commands were run:

1. ``make signoff SIGNOFF_FLAGS=--release``: synthesis, the whole flow and
   its ECO rounds, the hand-off views, then ``signoff run
   signoff/hawkfish_dsc.toml -j 8 --release`` (sign-off run 24) and the
   project's own checks (``make signoff-own``); 76 minutes on 8 threads.
2. ``make handoff abstract-check abstract-check-case abstract-lef-case
   handoff-sdc-check-case``; 4 minutes.

The clean clone's layout equals run 23's: its ``6_final.def`` has the same
MD5 sum (3f90ca090c784c55ccf9a1e523a5136b), and the six views it built are
byte for byte the committed ones under ``views/``.

Sign-off run 24
---------------

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      6 of 6 items passed
    PASS  bench        21 of 21 items passed
    PASS  slack        84 of 84 items passed
    PASS  electrical   37 of 37 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       23 of 23 items passed
    figures: ... die_area_um2=6.3626e+06 cell_area_um2=2.3762e+06 wire_length_um=1.1121e+07 power_mw=166.59 period_ns=8 setup_slack_ns=0.18742 hold_slack_ns=0.045873 ...
    SIGNOFF PASS hawkfish_dsc: 31 passed; not applicable: frozen, levels, faults

Every other check (design, size, structure, coverage, equiv, antenna,
crossings, grid, placement, parasitics, corners, macros, routing, gatesim,
power, exceptions, clocks, constrained, sdc, rtl, goals) passed as well. The
three not applicable: the configuration freezes nothing, no macro is a
hardened block of the project's, and no ``[[fault]]`` is listed. The kit's
extra DRC rules were not run, as sign-off leaves them out of a release of
this size; density was not checked. ``signoff/pending`` is empty. The figures
equal run 23's, so the record check compared every figure with
``runs/signoff.csv`` and passed.

Own checks
----------

``make signoff-own`` on the same layout: 18 passed, 0 failed.

==========================  ======  ==========================================
target                      time    what passed
==========================  ======  ==========================================
scan-shift                  27 s    16 chains shifted bit by bit at 18 and
                                    22 ns high time
scan-shift-case             13 s    a broken chain map fails
reset-state, -netlist       1 s     RTL and final netlist from unknown state
clock-tree                  173 s   every mode and corner within its limits
clock-tree-case             60 s    limits of 0.5 ns fail both clocks
scan-stitch-case            0 s     the stitcher refuses a forbidden crossing
equivalence-final           29 s    final netlist equal to the RTL
equivalence-fault           478 s   a swapped gate fails
check-floorplan, -case      37 s    the floorplan rules, and the planted faults
shift-ir, shift-ir-case     572 s   shift drop 1.173% (VSS) against the
                                    functional 1.209%, and its failing case
decap-report, -case         13 s    19,249 decap cells, 589.6 pF; a layout
                                    without decap cells fails
mbist-fault, -netlist       34 s    slice 1 FAIL, signature 0x4AC3B8E5, the
                                    others 0x4C040072, RTL and netlist
mbist-fault-case            5 s     the fault-free expectation fails
==========================  ======  ==========================================

Hand-off
--------

``make handoff`` built into ``build/handoff/``:

::

    GDS RM_IHPSG13_1P_512x64_c2_bm_bist: placed 12, 6264282 shapes on 27 layers, the kit's cell 5141240 on 27
    GDS RM_IHPSG13_2P_256x32_c2_bm_bist: placed 3, 2764122 shapes on 27 layers, the kit's cell 2268498 on 27
    NETLIST layout 312683 of 312683 placed, simulation 143868, 168815 physical cells left out
    SPEF slow: capacitance unit 1.12 PF, 144862 nets
    SPEF typ: capacitance unit 1 PF, 144862 nets
    SPEF fast: capacitance unit 0.88 PF, 144862 nets
    SDC_CHECK func PASS: 33 slacks within 1 ps of the original constraints
    SDC_CHECK shift PASS: 42 slacks within 1 ps of the original constraints
    SDC_CHECK capture PASS: 45 slacks within 1 ps of the original constraints
    SDC_CHECK mbist PASS: 33 slacks within 1 ps of the original constraints
    ABSTRACT PASS: 255 ports, 510 checks within 2% of their clock periods

with the LEF and the five Liberty views. The abstract check's largest
difference is ``link_data[59]`` setup, 3.095 ns in the view against 3.032 ns
flat (+0.063 ns of the 0.160 ns bound). Its planted fault, ``link_valid``'s
setup arc scaled by 1.5 in a copy of the slow view, fails as it must
(``ABSTRACT FAIL: link_valid setup: 3.439 ns in the view, 3.031 ns flat``),
as do the LEF check's moved pin and missing tap and the SDC check's
constraints without the scan_in bound. The reset and scan_in ports, which a
path delay exception bounds in the flat block, are not compared. The shift
views are not compared against the flat block.
