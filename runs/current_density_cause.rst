Current density at the cells' pin fingers
=========================================

The supply grid (the specification, section "Power grid") feeds each 0.44 um
Metal1 rail through four-cut via stacks up to the TopMetal1 straps of its own
net, which ``flow/pdn.tcl`` places every 75.6 um. ``make current-density`` on
the layout of release 1.0.1 failed on three VSS Metal1 segments near the
south-east tap, 0.317 mA over the 0.26 um pin fingers of cells ``_116296_``
and ``_116320_`` at (3368, 30), 122% of 1 mA/um at 1.25 times the functional
load and 107% in shift (record "Runs 25 and 26: release 1.0.1", section
"Current density"). These segments and every other one above 90% were
examined on the same layout and currents. The layout is unchanged.

Cause
-----

OpenROAD's grid solver gives each supply pin of a cell one node of its own and
ties it through a fixed 1 mOhm terminal connection to a node in every shape of
the pin, the rail part and each finger. Its current file leaves those
connections out. In an ``sg13g2_a22oi_1`` the two VSS fingers stand 2.26 um
apart on its 2.88 um rail part, so the solver shorts 0.69 Ohm of rail metal at
2 mOhm in every such cell. The solver's rail therefore conducts far better than
the metal does, and it carries a current along the row from pin to pin through
these links. Along the rail at y 30.24 that current grows from 0.04 mA at x
2600 to 0.26 mA at x 3380 on its way to the ring at the tap, while the via
stacks of the rail between those two places pass 2 to 31 uA each.

At (3368, 30) a finger of ``_116296_`` (the row below) and one of ``_116320_``
(the row above) overlap across the rail, and the edges of the two fingers cut
the metal there into slices 0.12 to 0.14 um wide. The row's 0.254 mA passes
through the solver's edges across those slices from one pin's link into the
other's, and the check took the 0.26 um finger as their width. The VDD worst
(``_131317_`` at (3372.68, 63.95)) and the two VSS segments at 91.6% (y 52.92)
lie at the same kind of overlap on other rails.

Node balance
------------

``scripts/current_density_balance.py`` tests Kirchhoff's law at every node of
each current file, with every segment and via row in it. No signs are given,
so a node fails when its largest current is more than all its other currents
and the load drawn there together, by more than two parts in a thousand of
the node's sum (the file keeps four digits). The load of a node is the load of
every cell or SRAM whose supply pin covers it. The functional loads are
sign-off's instance powers (its power folder, ``instances.tsv``), which its
solver drew. The shift loads are computed again by
``scripts/current_density_shift_loads.tcl`` with the shift drop script's
workload, corner and parasitics (151.74 mW, as that script reports). Both are
turned into current at 1.2 V. Nodes inside the five taps of a rail are not
tested. Instead, the current that crosses the taps' edges is compared with
every load of the rail.

==========  ====  =======  ===================  ==============  =================
workload    rail  nodes    out of balance       out of balance  taps pass, loads
                           inside pins (SRAM)   elsewhere       draw (mA)
==========  ====  =======  ===================  ==============  =================
functional  VDD   855,249  220,664 (2)          0               138.819, 138.828
functional  VSS   858,144  228,041 (12)         0               138.824, 138.828
shift       VDD   855,249  194,252 (1)          0               126.444, 126.446
shift       VSS   858,144  207,199 (0)          0               126.443, 126.446
==========  ====  =======  ===================  ==============  =================

Every node of the grid's own shapes balances, and the rails as a whole
balance to 0.01%. The law fails only at nodes inside supply pins, where the
missing current flows through the solver's terminal connection. The worst is
0.30 mA at the VSS stack (1758.82, 900.04) under the centre tap, in the pin of
``decap_17823``. At the three failing segments the nodes lack 0.2533, 0.2532
and 0.2537 mA (functional). At (3368.46, 30.68) the two edges carry 0.2537 mA
and 0.00047 mA, and the cell's load is 4 nA.

Rail figure
-----------

For a Metal1 segment at a node out of balance, the second computation takes
the rail under it between its two neighbouring via stacks, found in the
layout. The rail's voltage at each stack is interpolated from the solver's
voltage file, whose samples are the cells' supply pins on that rail. Its
resistance comes from the technology LEF, 0.135 Ohm a square for Metal1 (the
figure that sign-off's solver sets too), over the 0.44 um rail. A uniform rail
between two stacks carries at no point more than the voltage difference over
its resistance plus every load of the span, and that sum is the figure. For
the span of the failing segments (x 3346.56 to 3422.16, 23.2 Ohm) the
functional voltages differ by 0.982 mV, which gives 0.042 mA, and the span's
cells draw 0.025 mA, so the rail carries at most 0.067 mA, or 0.084 mA at
1.25 times the load (19.0%).

This figure rests on the solver's voltages, which the terminal connections
have flattened, so it is the lower of two bounds on the current of the real
rail. A rail of higher resistance carries less of the current that the grid
passes along it, so the upper bound is the solver's own current on the plain
rail edges of the span, at most 0.262 mA, or 74.4% on the rail. Both are under
the limit. To reach it, the rail would need 7.6 mV between two neighbouring
stacks, where the whole VSS drop is 14.5 mV.

Examined segments
-----------------

The table holds every figure above 90% in either workload, in percent of the
limit at 1.25 times the load. The rail figure is the one that the check now
judges on.

=============================================  ==========  ============  ==============  ===========  ===========
segment (cell)                                 workload    solver (%)    node short      rail figure  solver's
                                                                         (mA)            (%)          rail edges
                                                                                                      (%)
=============================================  ==========  ============  ==============  ===========  ===========
VSS Metal1 (3368.27, 30.02) ``_116296_``       functional  122.0         0.2533          19.0         74.4
VSS Metal1 (3368.40, 30.24) ``_116296_``       functional  122.0         0.2532          19.0         74.4
VSS Metal1 (3370.76, 30.46) ``_116320_``       functional  122.0         0.2537          19.0         74.4
the same three                                 shift       106.6 to      0.221 to 0.222  15.0         64.7
                                                           107.0
VDD Metal1 (3372.68, 63.95) ``_131317_``       functional  99.8          0.2075          18.8         61.5
VSS Metal1 (3411.96, 52.88) ``storage[4][9]``  functional  91.6          0.1865          21.6         54.1
VSS Metal1 (3412.09, 52.73) ``max_cap43135``   functional  91.6          balanced        not used     54.1
VSS Metal5 ring (3508.16, 1791.88)             functional  90.8          balanced        none         none
=============================================  ==========  ============  ==============  ===========  ===========

The segment at (3412.09, 52.73) is the middle piece of the path through the
overlapping fingers of ``max_cap43135`` and
``gen_slice[2].u_slice.u_output.u_fifo_write.storage[4][9]$_DFFE_PP_``. Both of
its nodes balance, since the current enters and leaves that path at its ends,
so the check keeps the solver's figure of 91.6% there.

The Metal5 segment is the north side of the ring between the north-east VSS
tap and the first TopMetal1 VSS strap, 22 um west of it. Its current is
real. Its two nodes balance exactly, and the tap's two TopVia1 arrays pass
4.568 and 2.695 mA into it, the 7.263 mA of the segment (9.079 mA over the
5 um ring at 1.25 times the load). The tap's pin stands on the TopMetal1 side
of the ring, whose north side is Metal5 alone, so the current for the
north-east rows that does not go down the TopMetal1 ring (15.69 mA) runs along
this one segment to the strap. No voltage sample lies on Metal5, so there is
no rail figure. The same segment at the south-east tap carries 78.8%, and 81.1%
in shift. The VDD TopVia1 bound of 94.4% at (1796.76, 888.30) counts every
shared via row in each array within its reach. It is not the current of one
array, which the check takes as 29.3%.

The check
---------

``scripts/current_density.tcl`` reads the rail figures of the balance step and
judges a Metal1 segment at a node out of balance on its rail's figure over the
rail's width wherever that current is lower than the solver's. Otherwise it
keeps the solver's figure and says that the rail's is not lower. Segments at
balanced nodes, and every other layer and via array, keep the solver's figure.
Segments that no span covers (one of each net, beside an SRAM, where no cell
sits between the two stacks) keep it too, so none is left unjudged. From the
run::

    BALANCE PASS: the functional currents balance at every node of the grid's own shapes; the nodes out of balance lie inside supply pins
    DENSITY SECOND VSS Metal1 0.084 mA on the 0.440 um rail at y 30.24 between its via stacks at x 3346.56 and 3422.16, 0.190 mA/um, 19.0 % of 1 mA/um at the pin of cell _116296_; judged on its rail's figure, because the solver's 0.317 mA over 0.260 um at (3368.27, 30.02) (122.0 %) leaves a node 0.2533 mA out of balance; the solver's own rail edges in that span carry at most 0.328 mA (74.4 %)
    DENSITY NEAR VSS Metal1 0.238 mA over 0.260 um at (3412.09, 52.73), 0.916 mA/um, 91.6 % of 1 mA/um at the pin of cell max_cap43135
    DENSITY NEAR VSS Metal5 9.079 mA over 5.000 um at (3508.16, 1791.88), 1.816 mA/um, 90.8 % of 2 mA/um
    DENSITY PASS: the functional workload at 1.25 times its currents, worst at 91.6 % of its limit; 60577 Metal1 segments at nodes out of balance judged on their rail's figure
    BALANCE PASS: the shift currents balance at every node of the grid's own shapes; the nodes out of balance lie inside supply pins
    DENSITY PASS: the shift workload at 1.25 times its currents, worst at 81.1 % of its limit; 57136 Metal1 segments at nodes out of balance judged on their rail's figure

==============================  ===========================  ===========================
figure                          before                       after
==============================  ===========================  ===========================
functional, worst               122.0% VSS Metal1 (FAIL)     91.6% VSS Metal1 (PASS)
shift, worst                    107.0% VSS Metal1 (FAIL)     81.1% VSS Metal5 (PASS)
VDD Metal1, functional          99.8%                        66.7%
==============================  ===========================  ===========================

No metal carries more than its limit on the rail figure, so the grid needs no
change and no ECO step for it was written.

Planted cases
-------------

``make current-density-balance-case`` raises the largest VSS Metal5 current
(the ring segment above) by one tenth in a copy of the current file, and the
node test must fail at exactly its two nodes::

    BALANCE VSS UNBALANCED Metal5 (3498.18, 1791.88): largest 7.9890 mA, the rest 7.2630 mA, 0.7260 mA unaccounted, no pin or tap there
    BALANCE VSS UNBALANCED Metal5 (3518.14, 1791.88): largest 7.9890 mA, the rest 7.2630 mA, 0.7260 mA unaccounted, no pin or tap there
    BALANCE FAIL: VSS: 2 nodes of the grid's own shapes out of balance

``make current-density-case`` keeps its TopVia1 limit of nine tenths of the
worst array (0.3996 mA a cut, unchanged) and adds a copy of the VSS voltages
whose sample nearest the west stack of the worst segment judged on its rail's
figure is 20 mV higher. That rail's figure rises above the solver's, and the
check must fall back and fail::

    VSS voltage raised by 20 mV at FILLER_2_6926 (3346.5600, 30.2400), the sample nearest the via stack at x 3346.56 on the rail at y 30.24
    DENSITY OVER VSS Metal1 0.317 mA over 0.260 um at (3368.27, 30.02), 1.220 mA/um, 122.0 % of 1 mA/um at the pin of cell _116296_; a node is 0.2533 mA out of balance, but its rail's figure of 1.162 mA is not lower
    DENSITY FAIL: 3 segments or via arrays over their limit (VSS Metal1 3)
    DENSITY FAIL: 3 segments or via arrays over their limit (VSS TopVia1 1, VDD TopVia1 2)

Not checked
-----------

- The rail figure is a bound from the solver's own voltages, not a solution
  of the grid without the terminal connections, which the solver cannot give.
- Metal5, TopMetal1 and the via arrays have no voltage samples, so they are
  judged on the solver's figures, which balance at every node.
- The 12 VSS and 2 VDD nodes out of balance on SRAM pins are explained by the
  same terminal connection across each macro's pins. The current inside the
  macros is the kit's and was not checked.
- The shift loads are computed again from the shift drop script's inputs and
  match its total power, but not instance by instance against its run.
- The middle pieces of a path through overlapping fingers keep the solver's
  figure (91.6% at most), so a longer overlap could fail the check on a
  figure that is not a current of the metal.
