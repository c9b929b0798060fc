Release 1.1: the slice overrun and its ECO
==========================================

Release 1.1 adds the slice overrun to the RTL of release 1.0.1 and goes in as
a functional ECO on release 1.0.1's routed layout. This record gives the RTL
and its tests, the base flow's layout of the new RTL that CI built meanwhile
(run 27), the first ECO trials by matching (run 28), the release patch by
override and its layout (runs 29 to 31), the whole sign-off on that layout
(run 32) and the release run (run 33).

RTL, model and bench
--------------------

A group whose mark lies at or past its slice's end now carries an overrun bit
from the entropy stage through the reconstruction to the line writer, with its
slice's last word as its mark, so that the slice's own failed chunk and framing
lost before its end come first by the commit tests that already exist. The
writer conceals from that group to the slice's end, as after a chunk error,
without taking a failure entry, and counts the overrun. The change is 90
flip-flops (per slice decoder an overrun bit in the entropy stage's group,
seven in the reconstruction's group queue, two in its pipeline, one held with
the writer's pixel and the count pulse, and in the register block three
16-bit counters, their event stage, the status bit and the interrupt and its
enable) and a comparator, a multiplexer and the writer's branch.
``eco/release_1_1_rtl.patch`` holds the change against release 1.0.1's RTL
(``make eco-rtl-check`` applies it to that RTL and compares the result with
``rtl/``).

=========================================  ================================
check                                      result
=========================================  ================================
``make model-test``                        32 tests pass
sign-off's bench (``--only bench``)        12 of 12 runs pass
sign-off's mutants                         28 of 30 and 20 of 20 caught, as
                                           before; one mutant in the new
                                           logic, killed
own mutants of the new logic               5 made, 5 killed
``make overrun-checks``                    14 of 14 runs pass, both planted
                                           cases fail
``make index-checks``                      16 of 16 runs pass, among them
                                           ``random_chunks +seed=11``, which
                                           stalled in release 1.0.1
largest share of the liveness bound        0.891 (random chunks, seed 37)
largest OVERRUN latency after the parse    27 core cycles of the 64 stated
=========================================  ================================

The liveness bound as first written counted only the picture's own pixels, and
the ``formats`` run without holds failed it: picture 1 (192 by 6) followed a
picture of 960-pixel lines whose last 1,412 to 1,580 pixels were still to be
shown. The specification now counts every pixel still to be shown.

Run 27: the base flow on the 1.1 RTL
------------------------------------

``make ci`` from a clean clone of commit 6119405 (the RTL change) lays out the
1.1 RTL with the base flow, as it did for every earlier RTL. Everything passed
but sign-off's slack check, on one path in the two test modes::

    fail recovery/shift/slow_1p08V_125C: -0.80333 ns (at least 0), trst_n to u_test.tdo$_DFF_NP0_/RESET_B
    fail recovery/capture/slow_1p08V_125C: -0.80333 ns (at least 0), trst_n to u_test.tdo$_DFF_NP0_/RESET_B

This is the path that the test modes' ECO round mended on release 1.0's
layout. The layout is not the release, which is to be release 1.0.1's with the
ECO, so the miss stood in ``signoff/pending`` and was not chased; the rows
left that list once CI laid out release 1.1 through the ECO, whose layout
meets the path (run 31). With those
rows, ``.ci/run`` from a clean clone of commit 9f7cc24 with an empty HOME
passed 11 of 11 steps in 71 minutes on the same layout: functional setup
+0.044 ns, shift and capture setup +1.572 ns, hold +0.025 ns (shift, a scan
input), 0 router violations, the final equivalence proved.

Trials A to D: a patch by matching (run 28)
-------------------------------------------

``make release-base`` rebuilds release 1.0.1 from its commit's sources in a
folder of its own and checks its DEF's MD5. The first generator
(``scripts/eco/functional_patch.py``, no longer on the make path) compared
the new RTL's synthesized netlist with the layout's netlist. Every net gets a
signature from 8,192 random patterns of the registers' and ports' values (a
quarter of them with every register's bits drawn alike, so that equal
counters and pointers occur), and a register whose input changes, or that is
new, needs the new logic. A tainted net, one that a new register reaches,
whose value with the new registers at 0 equals old nets' is their new
version: those nets keep their place and loads, and only their driver changes,
by new inputs on the same kind of gate or by a new gate in its place. The
rest is built from new gates. ``make functional`` applies the patch to a copy
of release 1.0.1's database, removes the gates that feed nothing, gives new
flops leaves of their own clock root at the tree's depth and places in the
chains of their clock, places the new cells with every old one locked
(removing decap cells where a new cell lands far from its place) and routes
the changed nets, before the two ECO rounds of the base flow.

The trials ran on release 1.0.1's layout in a working build, each at eight
threads.

=====  ==================================  ========  ==========  ==============  ============================
trial  patch                               new       displaced   router          equivalence of the patched
                                           gates     > 10 um     violations      netlist with the new RTL's
=====  ==================================  ========  ==========  ==============  ============================
A      signatures against the synthesized  8,442     1,079       808, 789 after  not run
       netlist of release 1.0.1                                  two calls
B      A, with new gates in the places of  7,530     700         0 after one     1,049 points differ
       the gates they replace                                    call
C      signatures against the layout's     7,971     724         53 after five   19 points differ
       netlist                                                   calls
D      C, every match proved               7,317     720         86 after one    equivalent
                                                                 call, 0 after
                                                                 the nets in
                                                                 them were
                                                                 routed again
=====  ==================================  ========  ==========  ==============  ============================

Trial B matched nets of the synthesized netlist, but the layout had moved
pins of like inputs, cloned gates and buffered nets since, so the patch missed
them. Trial C matched the layout's own netlist. Its 19 differing points are the
entropy stage's marks of slice 0 and what they feed: the equivalence checker
found them at a carry through bits 6 to 22 of ``fetched_bits``, a value that
random patterns never give, so a signature match had joined two different
nets. In trial D the signatures only name candidates, and every match that the
patch uses is proved, either by the same structure (the same gates on the same
boundary, up to drive strength, buffers, inverter pairs and the order of like
pins) or by the SMT solver on both cones. The first plan asked for 29,659
proofs, of which 2,790 held by structure and 24,636 by the solver. Four plans
take untried candidates to find the matches worth proving, and the last one
takes proved matches alone. Six plans asked for 36,703 proofs in all, of which
32,044 held, in 18 minutes with eight solver runs side by side, and the
patched old netlist of the last plan gave
every register input the new netlist's value in simulation.

Trial D created 7,468 gates and 90 flops, of which 7,317 gates stayed in use,
and removed 7,286 gates of the old logic and 476 decap cells for room. The new
flops hang on 24 new clock leaf buffers and lengthen the chains to 1,203 to
1,243 flops, within the 5%. Detailed routing left 86 violations on 88 nets in
one hotspot near (2000, 400), and the stage routed those nets again, globally
first, which left none. The equivalence checker proved the patched netlist
equal to the new RTL's synthesized netlist in 34 seconds, and that netlist
equal to the RTL::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: test_mode=0, scan_enable=0

The patch stays large. The RTL adds about 100 gates, but the writer's new
branch reaches the pixel handshake and through it the enables of every
pipeline register of the reconstruction and the colour history, and the new
synthesis built that logic differently, so about 1,500 new gates have no old
version and about 2,500 more carry values too rare to match without proof.
After the base flow's ECO rounds trial D's setup slack was -1.705 ns (TNS
-49.8 ns) with 68 router violations, and its final extraction stopped on 37
nets touching other nets' metal, so no GDS was written (run 28). New cells
landed up to 295 um from their places.

The release patch: logic of its own beside the old (runs 29 to 31)
------------------------------------------------------------------

The change needs no new version of the old logic. In the writer, the overrun
branch sits after the chunk branches of the held pixel's test, so with the
old logic's own nets it is::

    overrun_trigger = write_branch & ~held_frame & ~held_chunk & held_overrun
    held_trigger    = held_trigger (release 1.0.1) | overrun_trigger
    decode_write    = decode_write (release 1.0.1) & ~held_overrun

and the failure pop keeps release 1.0.1's value (the overrun's trigger takes
no entry, and no other trigger comes in the same cycle). The pixel handshake
and every pipeline enable follow from ``decode_write`` through the old gates.
The mark of an overrunning group is the slice's last word, put in front of the
data input of the entropy stage's held mark; the queue, the pipeline bits,
the writer's held bit, the counters, the status bit and the interrupt are new
registers; the register reads and ``cfg_irq`` gain an OR term where release
1.0.1 reads 0.

``eco/release_1_1_patch.sv`` holds that logic as a module whose ports are nets
of release 1.0.1's layout, which ``eco/release_1_1_patch.bind`` names: 30
logic nets (found by simulating the layout's nets and a synthesis of release
1.0.1's RTL that kept those signals, on the same register values), register
outputs and data inputs by register name, and three pins where slice 0, 1
and 2's failure pop reads the trigger. ``make functional-patch`` synthesizes
the module on its own and writes the ECO stage's patch file. Its simulation of
the patched netlist against release 1.1's synthesized netlist compared 44,466
register, macro and port inputs on 8,192 patterns, with none differing, and
the equivalence checker proved the two equal in 30 seconds::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: test_mode=0, scan_enable=0

Where ``queue_head`` is 7, which it never is, the patch reads the queue bits
that release 1.1's synthesis reads there (3, 5 and 6), so that the two
netlists compare register by register. ``make functional-patch-case`` binds
slice 0's held trigger to its trigger net and must be refused: the simulation
found 81 inputs differing.

The patch is 1,372 gates (11 of them inverters for nets bound in their
complement) and 90 flops, against 7,468 gates in trial D; 81 pins of the
layout are reconnected, 7 of them old drivers moved to the patch's inputs.
The generator's simulation is weaker than the proof: a binding without the
row that keeps slice 0's failure pop on the old trigger showed no difference
in simulation (the overrun branch is too rare in random register values),
while the equivalence checker ended that case undecided after 478 seconds.
The proof of the whole patched netlist is what stands for the binding.

``make functional`` applies the patch to a copy of release 1.0.1's database
and runs, each round at eight threads from the database of the one before:

================  ==================================================================
step              result (the flow's own extraction)
================  ==================================================================
patch round       5 gates swept as unused (the patch's open outputs and one old
                  inverter whose load the patch took over); 22 clock leaf buffers
                  for the 90 flops; chains of 1,203 to 1,243 flops; 272 buffers
                  and 175 resized cells for the fanout limit on nets that the
                  patch loads; 236 decap cells removed for room; 551 new cells
                  more than 10 um from their places after four placement
                  rounds, up to 198 um; 0 router violations
test modes round  shift setup +0.737 ns, no change
functional round  setup -0.403 ns (TNS -6.2 ns; the writer's ``write_high``,
1                 ``slice_end_word``, queue and register-read paths, which the
                  patch loads or lengthens) to -0.111 ns after routing; slew 7,
                  load 3
functional round  -0.111 ns to -0.028 ns; slew 3
2
slew and load     the three slews (SRAM BIST addresses of slice 1, over the limit
step              after the second round) mended; slew 0, load 0
================  ==================================================================

Sign-off's timing, electrical and [frozen] checks on each layout
(``signoff run --only slack,electrical,frozen``):

===  ====================  ============  ==========  ==========================================
run  layout                setup (ns)    hold (ns)   electrical
===  ====================  ============  ==========  ==========================================
29   after round 1         -0.070 (one   +0.048      7 scan enable pins over the slew limit, a
                           SRAM read                 new queue bit and two buffers over the load
                           path)                     limit
30   after round 2         +0.027        +0.048      3 SRAM BIST address pins over the slew
                                                     limit
31   after the last step   +0.027        +0.048      pass; [frozen] pass
===  ====================  ============  ==========  ==========================================

On run 29's layout the functional rounds were one, and the ECO's final report
would have missed the load limits: the second round and the last step are
in ``make functional`` since.

[frozen]
--------

Sign-off's configuration judges ports, pins, pin order, outline, placement and
the clock tree against release 1.0.1's routed DEF. ``make frozen-except``
writes the except list (``signoff/hawkfish_dsc.frozen.toml``) from both DEFs,
by group: the new registers (pattern ``*overrun*``, 90 flops and 3 tie cells of
their reset pins), the leaf buffers (``eco_clock_leaf_*``, 22), 638 cells
resized by the rounds' timing repair and moved by legalization, 108 cells of
the same size that the rounds moved (26 by one site, the farthest by 39.9 um;
some were resized in one round and back in the next, and why the others moved
with their status locked was not traced), and one inverter removed as
unused. ``make frozen-except-check`` fails where the committed
list is not what the layout gives; its case leaves one cell out. Sign-off
fails a listed name that matches no change, so the list is exact.

Against release 1.0.1 (fill and decap cells aside, 143,902 cells become
147,312), the ECO adds 1,368 patch gates (11 of them inverters), 90 flops and
3 tie cells of their reset pins, 22 leaf buffers, 1,911 buffers of the repair
steps and 17 antenna diodes; it removes one gate and 236 decap cells
(``removed_decaps.txt`` of the stage); the repair steps resize 1,961 of the
old cells, 638 of which legalization moved, and move 108 more. ``make
functional`` from release 1.0.1's database took 18 minutes and gave the same
DEF (MD5 e2960fff) twice in the working build and again in the release run's
clean clone.

Run 32: the whole sign-off on the ECO's layout
----------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on that layout, with the views rebuilt
from it (``make abstract-update-views``), ended SIGNOFF PASS: 31 checks passed,
levels and faults N/A, record N/A as it wrote ``runs/signoff.csv`` anew::

    SIGNOFF PASS hawkfish_dsc: 31 passed; not applicable: levels, faults, record

===========================  ==============================================
check                        result
===========================  ==============================================
slack                        setup +0.027 ns (func and mbist, slow), shift
                             and capture +1.375 ns; hold +0.048 ns (fast)
electrical                   37 of 37 items
frozen                       ports, pins, pin order, outline, placement and
                             clock tree pass with the list; 3,394 cells
                             added, 1 removed, 1,961 resized, 746 moved,
                             11,720 nets rerouted
equiv                        the final netlist against release 1.1's
                             synthesis: pass
rtl                          pass; 141 of 62,991 compare points rest on
                             20,000 random cycles (138 of 62,721 on release
                             1.0.1), the rest proved
gatesim                      the twelve bench runs on the synthesized
                             netlist, from four start states each
bench                        12 runs; largest share of the liveness bound
                             0.879
coverage, mutants            99.1% lines, 96.9% branches; 28 of 30 and 20 of
                             20 caught, as before
clocks                       core clock arrival 1.873 ns (slow, mean),
                             skew 0.340 ns, clock slew at most 123 ps
ir, power                    1.15% VDD, 1.22% VSS at 167.95 mW (166.59 mW on
                             release 1.0.1)
drc, lvs, routing, antenna   0 markers, clean, 0 router violations, pass
===========================  ==============================================

The project's own checks on the same layout (``make signoff-own`` after run
32, in the working build) passed 23 of 25 steps:

=====================================  ===============================================
check                                  result
=====================================  ===============================================
``scan-shift`` and its case            16 chains of 1,203 to 1,243 flops shifted bit by
                                       bit at 18 and 22 ns on the new chain map
``clock-tree`` and its case            core clock 19,251 pins, insertion 1.726 to
                                       2.163 ns, skew 0.437 ns (slow, func; at most
                                       3.0 ns); largest slew 0.253 ns at a new leaf
                                       buffer's input; pixel clock 0.778 to 0.795 ns
``equivalence-final``                  the final netlist EQUIVALENT to release 1.1's
                                       synthesis
``equivalence-fault``                  FAILED: its planted gate (a nor2b gate on a
                                       ``request_word`` net) is gone from the ECO's
                                       netlist, so the case could not be built. The
                                       case now swaps a nand2b gate there, and the
                                       damaged netlist ends NOT-EQUIVALENT at it
``shift-ir`` and its case              155.17 mW; 1.187% VDD, 1.193% VSS, against
                                       1.220% functional
``decap-report`` and its case          19,013 cells, 582.20 pF
``mbist-fault``, netlist, case         pass
``overrun-checks``                     14 of 14 (largest liveness share 0.891, largest
                                       overrun latency 27 cycles)
``eco-rtl-check`` and its case         pass
``functional-patch-case``              pass
``frozen-except-check`` and its case   pass
``overrun-netlist``                    FAILED: the target was renamed while the steps
                                       ran; ``make bench-netlist`` then ran sign-off's
                                       twelve bench runs and the random chunks of
                                       seed 11 on the final netlist: 13 of 13 pass
``check-floorplan`` and its case       pass (the check now reads the routed DEF)
=====================================  ===============================================

Current density before and after
--------------------------------

The grid is release 1.0.1's: the ECO changed no supply shape, so the grid
change that the plan allowed was not needed. ``make current-density`` on run
32's currents (functional 167.95 mW, shift 155.17 mW, each at 1.25 times):

==========================================  ================  ================
segment (functional workload)               release 1.0.1     release 1.1
==========================================  ================  ================
worst Metal1, VSS rail at ``max_cap43135``  91.6%             94.0% (0.244 mA
near the south-east tap, (3412.09, 52.73)                     over 0.26 um)
VSS Metal5 ring beside the north-east tap   90.8%             91.4% (9.14 mA)
TopMetal1 taps                              40%               40.2%
TopVia1 arrays under the taps               26%               32.0%
SRAM supply pins, Metal4                    42%               42.3%
shift workload, worst                       81.1%             84.1%
==========================================  ================  ================

Both workloads pass; 60,002 Metal1 segments at nodes out of balance inside
supply pins are judged on their rail's current between via stacks, as on
release 1.0.1 (record "Current density at the cells' pin fingers"). The
Metal1 segment at ``max_cap43135`` lies at a balanced node, so its figure is
the solver's own: 0.244 mA there against 0.238 mA on release 1.0.1, at a
total load 1.4 mW higher. The two figures above 90% are the same two segments
as on release 1.0.1.

Run 33: the release run of release 1.1
--------------------------------------

From a clean clone of commit b34bc0c in ``/var/cache``, with build/ a link to
an empty folder there, ``make signoff SIGNOFF_FLAGS=--release`` synthesized
release 1.1's RTL, rebuilt release 1.0.1 from commit 8338910's own sources
(its DEF's MD5 3f90ca090c784c55ccf9a1e523a5136b checked), generated the patch
and proved it, ran the ECO stage (final DEF MD5
e2960fff6722b328311c136d3c6ccf3c, the same as the working build's), rebuilt
the views, and ran the whole sign-off under the release bars. The verdict came
80 minutes after the clone::

    PASS  frozen       7 of 7 items passed, 564 s
            note: placement: frozen.except allows 747 changes
            note: clock_tree: frozen.except allows 112 changes
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS hawkfish_dsc: 31 passed; not applicable: lock, levels, faults

Its figures equal run 32's (setup +0.027 ns, hold +0.048 ns, 3,394 cells
added, 1 removed, 1,961 resized, 746 moved, 11,720 nets rerouted). The lock
check was N/A there, as no locked limits lay beside the clone; on the same
limits files in the working copy (``signoff run --only lock``, and ``signoff
lock``) it passed, as in run 32. The project's own checks that ``make signoff`` runs after
it then passed 25 of 25 steps on the same layout, the whole command taking
107 minutes: scan shift on the new chain map, the clock tree on the new leaves,
the final netlist's equivalence and its planted fault, the floorplan, shift
drop, decap report and memory BIST checks with their cases, the overrun
checks (14 of 14), the RTL patch check, the patch case, the [frozen] list
check with its case, and sign-off's twelve bench runs with the random chunks
of seed 11 on the final netlist (13 of 13). ``make handoff`` in
the same clone then built the GDS, netlists, SPEF, SDC and the LEF and
Liberty abstracts, and passed the SDC check (12 sessions), the parasitics
check, the abstract check (255 ports, 510 checks, and 290 shift ports, 580
checks, within 2% of their periods) and the trial top's route check (301 pins
reached, 450 nets). Its planted cases for the SDC, parasitics, both abstract
checks and the LEF failed as they must. ``abstract-route-case`` did not: its
route check failed on the moved ``cfg_ack`` (5 faults, on that net alone), but
its band DRC passed (``BAND PASS: no marker outside the block or within 28.0
um of its edge``), and the target stopped ``make handoff`` there with exit 2,
after every view and check. The band part's planted fault needs a new place
on release 1.1's LEF; listed.

The trial top's planted pin
---------------------------

``abstract-route-case`` moves ``cfg_ack`` 20 um south in the LEF, under the
block's obstruction, routes the trial top to it and cuts the band round the
block edge for the kit's DRC. On release 1.0.1 the band showed two M3.b and two
M4.b markers at ``cfg_ack``'s wiring. They came from the block's own wires
beside the moved pin: a Metal3 wire at (1791.5, 1790.26) to (1794.0, 1790.66)
um and a Metal4 wire at x 1791.935 to 1792.135 um, in the block's coordinates,
within spacing of the top's Metal3 and Metal4 end at the moved pin. The ECO
rerouted them (release 1.1's GDS holds no Metal3 there and its Metal4 wire
ends at x 1791.82 um), so the top's wire now ends on empty block area. That
is an open at the block's real pin, which no DRC rule sees.

The band's judge now also checks connection at the block's pins: each top net
that ends at a block pin must touch the block's drawn pin of that name
(datatype 2, named by its label on datatype 25) and no drawn pin of another
name. On release 1.1's views the trial top passes (301 nets reach their drawn
pins), and the case fails on ``cfg_ack`` alone::

    BAND FAIL: net cfg_ack does not reach the drawn pin cfg_ack of the block
    BAND FAIL: 1 faults at the block edge

The case now asks for that line and allows DRC markers only at ``cfg_ack``'s
wiring. With release 1.0.1's GDS the same judge gives both the markers and the
open. A routed DEF with ``cfg_ack``'s block connection renamed to
``cfg_addr[0]`` fails on both faults of the new part (``touches the drawn pin
cfg_ack`` and ``does not reach the drawn pin cfg_addr[0]``); that input was
made by hand and is not a make target.


Run 34: release 1.1 at commit 7a3ad74
-------------------------------------

Commit 7a3ad74 holds the band judge above, the bench for the two overrun
register rows (``make overrun-register-rows``, now among the own checks and
in CI), the CI disk check and the extra-rules configuration pointed at
release 1.1's layout. The layout and views are unchanged. From a clean clone
beside the locked limits, with build/ a link to an empty folder under
/var/cache, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt release 1.0.1
(DEF MD5 3f90ca090c784c55ccf9a1e523a5136b), the patch and the ECO stage
(final DEF MD5 e2960fff6722b328311c136d3c6ccf3c) and ran the whole sign-off.
The verdict came 78 minutes after the clone::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 469 s
            note: placement: frozen.except allows 747 changes
            note: clock_tree: frozen.except allows 112 changes
    PASS  slack        84 of 84 items passed, 1787 s
    PASS  drc          3 of 3 items passed, 2179 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS hawkfish_dsc: 32 passed; not applicable: levels, faults

The figures equal runs 32 and 33 (setup +0.027 ns, hold +0.048 ns, 167.95
mW). The own checks then passed 26 of 26, the whole command taking 98
minutes, among them the overrun checks, the new register rows (sweep and
planted inversion) and the bench runs on the final netlist. ``make handoff``
in the same clone took 20 minutes and ended with exit 0: every view was
rebuilt byte for byte equal to views/, the SDC check (12 sessions), the
parasitics check, both abstract checks (510 and 580 port checks) and the trial
top's route and band checks passed, and each of the six planted cases failed
as it must, the band's on ``cfg_ack`` alone. In the same clone ``make
index-checks`` passed 16 of 16 runs with its case failing, and ``make
current-density`` passed both workloads (worst 94.0% functional, 84.1%
shift, each at 1.25 times its currents) with its planted cases failing.

Run 35: the kit's extra DRC rules on release 1.1
------------------------------------------------

``signoff run signoff/hawkfish_dsc_extra_drc.toml --only drc -j 4`` on
release 1.1's layout in the working build (the same GDS as run 34's) took 80
minutes and 8.3 GB::

    PASS  drc          3 of 3 items passed, 4820 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

Its nine marker databases (front end, back end, wells and six of extra rules)
hold 862 rules and no marker, as run 25 found on release 1.0.1. A first start
of this run was stopped after 56 minutes to leave memory to release run 34's
sign-off, and the run was started again once that had ended.

CI
--

``.ci/run`` from a clean clone of commit 439584e with an empty HOME, which
builds release 1.1 through the ECO and judges [frozen] in its layout check,
passed 11 of 11 steps in 78 minutes. The clean clone of commit 26871ee before
it failed one step, the floorplan check, which then read the database's wires
in a way this OpenROAD does not offer; the check now reads the routed DEF, and
a planted TopMetal2 wire makes its case fail.


A later CI run on commit 27ed7b7 stopped after 27 minutes with "No space left
on device" while copying release 1.0.1's GDS: the machine's disk was full of
old build folders of this project. They were removed, and ``.ci/run`` now
refuses to start with less than 30 GB free where build/ lies (a run with the
floor raised above the free space failed at once, as it must). The build
takes 15 GB. A clean clone of commit 7a3ad74 then passed 11 of 12 steps in 69
minutes: ``functional-patch-case`` refused the damaged binding as it must, but
its recipe ended with exit 141, since ``grep | head -4`` under pipefail let
grep take a broken pipe once head had its lines. Commit 4ec49c6 prints the
excerpt with ``grep -m 4``.
A clean clone of commit 397ca2a, with an empty HOME, then passed all 12 steps
of ``.ci/run`` in 68 minutes (55 GB free at its start, 15 GB in build/ at its
end).
