Hold, setup and supply drop of the layout of run 17
===================================================

``make timing-reports`` and ``make ir-maps`` on the layout of run 17 with the
parasitics and voltages of sign-off run 21. The timing sessions match
sign-off's worst slack of every mode at the fast and slow corners within
2 ps (they were equal). Full reports are built into ``build/reports/``.

Hold at the fast corner, setup at the slow one:

=======  ==========  ===========  ==============================================
mode     hold (ns)   setup (ns)   causes of the 20 thinnest hold paths
=======  ==========  ===========  ==============================================
func     +0.040      +0.155       20 SRAM inputs
mbist    +0.040      +0.155       20 SRAM inputs
shift    +0.040      +1.580       14 SRAM inputs, 6 at input ports
capture  +0.040      +1.580       as shift
=======  ==========  ===========  ==============================================

The functional hold paths all end at line-buffer inputs (``A_DIN``,
``A_ADDR``, ``A_WEN``, ``A_BIST_WEN``) of slices 0 and 1, at y = 788 and
1584 um, with 0.40 to 0.53 ns of data path and 0.05 to 0.10 ns of clock skew
against them. The worst is slice 1's line buffer 3, ``A_DIN[13]``: launch
clock 0.947 ns, capture clock 1.030 ns, data path 0.498 ns. No path in these
lists is thin because of skew between stagger groups. In shift and capture
the thinnest min-delay checks are the ``trst_n`` removal checks into the test
access port's reset synchronizer (+0.029 and +0.030 ns), then ``scan_in[15]``
and ``scan_in[14]`` into the register block's scan data pins (+0.051 and
+0.080 ns). The setup table's shift figure leaves out the recovery check of
``trst_n`` at ``u_test.tdo`` (+0.135 ns), which sign-off's slack figure
counts.

Static drop (``make ir-maps``): the functional workload of sign-off (170.4 mW)
drops 12.9 mV (1.07%) on VDD and 13.6 mV (1.13%) on VSS, worst in slice 2's
reconstruction logic near line buffer 1 at (1553, 45) um. The shift workload
of ``scripts/shift_ir_drop.tcl`` (153.5 mW) drops 12.0 mV (1.00%) and
12.8 mV (1.07%), worst in slice 2's entropy decoder at (1178, 280) um. The
pictures ``runs/pictures/ir_func_VSS_run21.png`` and ``ir_shift_VSS_run21.png``
(``scripts/reports/ir_map.py``) show the worse rail of each.

Found on the way: the flow times with the kit's standard-cell Liberty
(revision 0.1.4) while sign-off reads the platform's copies (revision 0.1.3),
whose timing tables differ in about 900 lines. Part of every difference
between the flow's slack and sign-off's is that, not the wires.
