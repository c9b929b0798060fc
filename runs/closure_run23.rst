Run 23: wires as sign-off reads them, decap cells, and the closing layout
=========================================================================

Run 22 (runs/global_route_straps.rst) had narrowed the supply via stacks and
failed sign-off only at four SRAM BIST enable pins, 1.124 ns of slew at the
slow corner against 1 ns, which the ECO rounds had read within the limit.
Run 23 finds that cause and builds the layout that sign-off then passes.

Changes
-------

1. The ECO rounds' extraction. On run 22's layout the router's own
   extraction, with the same rules file as sign-off, read wire resistance a
   median 2.65 times below that of OpenROAD's extractor, which sign-off runs
   (10% of nets 1.8 times, 10% 4.2 times, over the 13,931 nets above
   100 ohms); capacitance agreed within 1%. The BIST enable net that failed
   had 746 ohms in the ECO's SPEF and 2,220 ohms in sign-off's, 0.63 ns of
   slew against 1.12 ns. The ECO rounds now write their layout as DEF and
   extract it with OpenROAD as sign-off does (``flow/extract.tcl``, run from
   ``flow/eco_steps.tcl``).
2. With those wires, repair left two BIST address pins of slice 0's rate
   buffer at 0.43 ns against the fast corner's 0.38 ns: their driver stood on
   the macro's far side and the routed wire ran 1.2 mm round it, while repair
   buffers along a Steiner tree across the macro. A macro pin that repair
   leaves over its slew limit now gets a buffer of its own just outside the
   pin-side halo (``buffer_macro_pin_slews``, one buffer in this run).
3. Decap cells (``flow/decap.tcl``, ``PRE_DETAIL_ROUTE_TCL``) are placed in the
   free row space before detailed routing, first within 10 um of the clock
   trunk buffers and clock multiplexers, then of the other clock tree
   buffers, then in a 20 um band along each SRAM's pin edge, keeping in every
   gap a run of 8 free sites for the ECO rounds' buffers. The router keeps
   clear of them, and sign-off's DRC passed. The old fault (decap cells as
   fill after routing breaking rule M1.b) was not reproduced.
4. Metal3's global-route adjustment from 0.35 to 0.25. After the via stacks
   were narrowed, Metal3 edges were the last to overflow, each by one or two
   tracks, with 62% of Metal3's counted capacity used against 38% on Metal5.

Figures
-------

Before is the signed-off layout of run 17 (sign-off runs 19 and 21), after is
run 23's layout and its whole sign-off run 23.

=====================================  ====================  ====================
figure                                 run 17                run 23
=====================================  ====================  ====================
overflow, first global route           512 tracks            12 tracks
overflow, after repair                 473 tracks            6 tracks (6 edges)
setup, slow, func and mbist            +0.155 ns             +0.187 ns
setup side, slow, shift and capture    +0.135 ns (recovery)  +1.379 ns (recovery)
hold, fast, func and mbist             +0.040 ns             +0.046 ns
hold side, fast, shift and capture     +0.029 ns (removal)   +0.046 ns
decap cells                            none                  19,249, 589.6 pF
IR drop, functional (VDD / VSS)        1.07% / 1.13%         1.15% / 1.21%
IR drop, shift (VDD / VSS)             1.00% / 1.07%         1.12% / 1.17%
power, functional workload, typical    170.4 mW              166.6 mW
power, shift workload                  153.5 mW              151.7 mW
placed logic cells (no fill, decap)    148,300               143,853
cell area (sign-off)                   2.419 mm2             2.376 mm2
wire length                            11.08 m               11.12 m
mutants caught                         27 of 30 (90%)        28 of 30 (93.3%)
=====================================  ====================  ====================

Decap by region (``make decap-report``; sg13g2_decap_8 35.47 fF and
sg13g2_decap_4 17.92 fF at the typical corner, from ``make
decap-capacitance``):

================================  ======  ==========  =============================
region                            cells   capacitance  free row space left
================================  ======  ==========  =============================
clock trunk and multiplexers      179     5.68 pF     801 um2
clock tree                        18,673  572.26 pF   191,137 um2
SRAM pin edges                    397     11.61 pF    12,756 um2
outside the regions               0       0           1,021,474 um2
================================  ======  ==========  =============================

Overflow
--------

``runs/pictures/congestion_run23.png`` (``scripts/congestion_picture.py`` on
the congestion report after repair; vertical edges blue, horizontal red, SRAMs
grey) shows what is left: six gcell edges, each one track over the adjusted
capacity: three horizontal ones in slice 2's logic, one beside the east end
of line buffer 0.2, and two vertical ones at the corners of line buffer 2.0
and rate buffer 0.
The global router reports all six as having free tracks: they are over the
capacity that the layer adjustments leave it, not over the layer's tracks,
and detailed routing left no violation. This is the global router's model,
and it stays listed; the target of no overflow is not met to the track.

Flow against sign-off
---------------------

``make slack-correlation`` times run 23's global-route database with the
flow's estimates (the extraction rules, set by the tools hook) against
sign-off run 23:

=======  ======================  ======================  ======================
mode     sign-off's 10 worst     sign-off's 10 worst     flow's 10 worst
         setup, at most apart    hold, at most apart     setup / hold apart
=======  ======================  ======================  ======================
func     0.117 ns (1.5%)         0.120 ns (1.5%)         0.562 / 0.053 ns
mbist    as func                 as func                 as func
shift    0.256 ns (0.6%)         0.120 ns (0.3%)         0.470 / 0.087 ns
capture  as shift                as shift                as shift
=======  ======================  ======================  ======================

Sign-off's worst endpoints lie within 2% of their clock's period at global
route (8 ns for core_clk, 40 ns for the scan clocks). The flow's own worst
setup endpoints at global route include paths that the ECO rounds repaired
afterwards (``u_config.current[80]``: +0.249 ns at global route, +0.811 ns
at sign-off), so that column is not within 2% in the functional mode. The
estimates use one rules file for both corners, so the 12% corner
capacitances are not in them.

Hold
----

``make timing-reports`` matches sign-off's worst slack of every mode and
corner (64 figures, all within 0.0 ps). The 20 thinnest hold paths of the
functional and mbist modes are 19 SRAM inputs and one input port
(``link_data[6]``, +0.088 ns); those of shift and capture are 16 SRAM inputs,
two scan inputs into scan data pins and the ``pixel_rst_n`` removal checks of
the pixel reset synchronizer (+0.087 ns). The worst is slice 1's line buffer
0, ``A_DIN[3]``: launch clock 0.724 ns, capture clock 0.775 ns, data path
0.472 ns, +0.046 ns. The SRAM inputs stay thin because the macros' clock pins
sit 0.02 to 0.08 ns later on the tree than the flops that feed them, against
data paths of 0.41 to 0.56 ns; none is thin for skew between stagger groups.
Hold rose from +0.029 to +0.046 ns without delay cells in the test modes.

Verdict lines
-------------

Sign-off run 23 (``signoff run signoff/hawkfish_dsc.toml -j 8 --record``, in a
working copy of the branch ``closure`` whose build folder held the layout;
35.5 minutes):

::

    SIGNOFF PASS hawkfish_dsc: 29 passed; not applicable: lock, frozen, levels, faults, record
    figures: ... setup_slack_ns=0.18742 hold_slack_ns=0.045873 power_mw=166.59 die_area_um2=6.3626e+06 ...
    PASS  rebuilt      6 of 6 items passed
    PASS  electrical   37 of 37 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    ir drop/VDD 1.1494 % (at most 1.6), 13.8 mV at clkbuf_0__001410_ (925.68, 1221.45)
    ir drop/VSS 1.2087 % (at most 1.6), 14.5 mV at clkbuf_0__001429_ (828.24, 1164.63)
    mutants all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)

The lock check had no reference in that working copy, and ``--record`` wrote
``runs/signoff.csv`` instead of comparing. The closing run, from a clean clone
of main with the lock and the record compared, has a record of its own. The own checks (``make signoff-own``) passed on the same
layout: scan shift at 18 and 22 ns, reset state on RTL and netlist, clock tree
in every mode and corner, equivalence, floorplan, shift drop, decap report,
and the failing-memory BIST on RTL and netlist, each with its failing case.

Memory BIST on the final netlist
--------------------------------

Sign-off run 23's gate-level run of the bench's ``mbist`` test on the final
netlist (``gatesim/final/run.test=mbist.seed1.log``; the runs from all-ones
and the other two seeds print the same lines), each slice's result and
signature read through the TAP:

::

    test mbist, core clock 8.000 ns, pixel clock 11.111 ns, tck 40.000 ns
    memory BIST done between 22950 and 23065 core cycles after RUN, MBIST_STAT 0x01
    memory BIST slice 0: pass, signature 0x4c040072 (fault-free 0x4c040072)
    memory BIST slice 1: pass, signature 0x4c040072 (fault-free 0x4c040072)
    memory BIST slice 2: pass, signature 0x4c040072 (fault-free 0x4c040072)
    BENCH PASS

With bit 37 of line buffer 2's read data in slice 1 held at 0
(``tb/mbist_fault_tb.sv``), ``make mbist-fault`` (RTL) and ``make
mbist-fault-netlist`` (run 23's final netlist, the kit's cell and macro
models) print the same lines:

::

    stuck read data bit planted in slice 1
    memory BIST done between 22950 and 23065 core cycles after RUN, MBIST_STAT 0x23
    memory BIST slice 0: pass, signature 0x4c040072 (fault-free 0x4c040072)
    memory BIST slice 1: FAIL, signature 0x4ac3b8e5 (fault-free 0x4c040072)
    memory BIST slice 2: pass, signature 0x4c040072 (fault-free 0x4c040072)
    BENCH PASS

``make mbist-fault-case`` runs the faulty memory against the fault-free
expectation of the ``mbist`` test, which fails as it must: ``error: ...
memory BIST reports a failure, MBIST_STAT 0x23`` and ``error: ... slice 1
signature 0x4ac3b8e5, expected 0x4c040072``.
