Runs 18 to 21: whole sign-off on the layout of run 17
=====================================================

Run 18 was the whole sign-off run on the layout of run 17 (commit 215cfc3,
``--record -j 8``, 2,316 s). It passed 28 checks and failed exceptions: the
crossing bound on the one core-to-pixel scan data path named its pins through
their full names, whose brackets ``get_pins`` reads as a pattern, and later
through ``-through``, so that the check counted no path under it in any mode.
The bound now takes the pixel registers' SCD pins by pin property and ends at
them, and an early run on the same placement passed exceptions.

Run 19 is the whole run on the same layout, with the constraints of commit
079d928 (``-j 8``, 1,936 s of checks). A rebuild of commit 5f5ed85 from a clean
clone gave a bit-identical DEF; the constraint change after it touches only
scan data pins, which the flow's own constraints cut. It passed every check but
record, whose one failing item is the count of excepted endpoints: the mended
bound covers 4 more endpoints (101,224) than run 18 had recorded (101,220), and
a widening of what the exceptions cover fails that item by design. Run 20
(``--only exceptions --record``) renewed that figure in ``runs/signoff.csv``.

Run 21 is the whole run again on the same layout and constraints (commit
1b9af8c, ``-j 8``, 1,967 s), with the record compared against the renewed
file. It ended ``SIGNOFF PASS hawkfish_dsc: 30 passed; not applicable: frozen,
rebuilt, levels, faults``, its record item passing 23 of 23.

Verdict lines of run 19 as printed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  placement    3 of 3 items passed, 239 s
    PASS  antenna      1 of 1 items passed, 248 s
    PASS  grid         7 of 7 items passed, 283 s
    PASS  bench        21 of 21 items passed, 284 s
    PASS  equiv        6 of 6 items passed, 285 s
    PASS  coverage     3 of 3 items passed, 309 s
    PASS  crossings    11 of 11 items passed, 506 s
    PASS  macros       11 of 11 items passed, 974 s
    PASS  parasitics   3 of 3 items passed, 1041 s
    PASS  electrical   37 of 37 items passed, 1042 s
    PASS  corners      18 of 18 items passed, 1044 s
    PASS  slack        84 of 84 items passed, 1045 s
    PASS  power        5 of 5 items passed, 1133 s
    PASS  gatesim      24 of 24 items passed, 1133 s
    PASS  lvs          11 of 11 items passed, 1338 s
    PASS  routing      6 of 6 items passed, 1474 s
    PASS  ir           2 of 2 items passed, 1611 s
    PASS  drc          3 of 3 items passed, 1651 s
    PASS  mutants      2 of 2 items passed, 1781 s
    PASS  rtl          7 of 7 items passed, 1924 s
    PASS  exceptions   3 of 3 items passed, 1936 s
    PASS  clocks       56 of 56 items passed, 1938 s
    PASS  constrained  33 of 33 items passed, 1939 s
    PASS  sdc          44 of 44 items passed, 1939 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       22 of 23 items passed, 0 s
    SIGNOFF FAIL hawkfish_dsc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Main figures of run 19:

==============================  =============================  ==================
figure                          value                          limit
==============================  =============================  ==================
setup, slow, func and mbist     +0.155 ns                      0
setup, slow, shift and capture  +0.135 ns                      0
hold, fast, shift and capture   +0.029 ns                      0
hold, fast, func and mbist      +0.040 ns                      0
clock latency, core clock       2.39 ns (derated)              3.0 ns
clock slew, typical             101 ps                         150 ps
static IR drop, functional      1.13% (13.6 mV)                1.6%
power at the workload           170.4 mW (clock 39.7 mW)       none
placed cells                    148,319                        none
utilization (sign-off's)        73.5% (cells and macros over   none
                                the core)
coverage, lines and branches    99.1% and 96.9%                90%
mutants, all and control        90% and 100%                   as locked
DRC, router violations          0 and 0                        0
==============================  =============================  ==================

The project's own checks on the same layout and parasitics
(``make signoff-own`` targets, run after run 19):

=========================  ==========================================================
check                      result
=========================  ==========================================================
clock-tree                 pass in every mode and corner; core clock 2.220 to 2.517
                           ns at slow, pixel clock 0.979 to 1.063 ns; scan_clk_3
                           1.548 to 1.822 ns in shift with the pixel tree inside
                           that spread
clock-tree-case            the report fails both clocks at limits of 0.5 ns
scan-shift                 16 chains of 1,203 to 1,205 flops shifted bit by bit at
                           18 and 22 ns high times
scan-shift-case            a broken chain map fails on chains 3 and 5
reset-state, -netlist      no control output unknown after reset (RTL and netlist)
equivalence-final          equivalent to the synthesized netlist
equivalence-fault          a pin swap in the netlist ends with a difference
check-floorplan, -case     pass; the case fails
shift-ir                   153.5 mW; 1.00% (VDD) and 1.07% (VSS) against
                           1.13% functional, so the functional load is the
                           heavier
shift-ir-case              the script refused the shift workload at a limit of
                           0.5%, as the case requires
=========================  ==========================================================
