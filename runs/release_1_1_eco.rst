Release 1.1: the slice overrun and its ECO
==========================================

Release 1.1 adds the slice overrun to the RTL of release 1.0.1 and is to go in
as a functional ECO on release 1.0.1's routed layout. This record gives the
state of each part at the end of the work on it so far. Release 1.1 is not
laid out and not signed off.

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
ECO, so the miss stands in ``signoff/pending`` and is not chased. With those
rows, ``.ci/run`` from a clean clone of commit 9f7cc24 with an empty HOME
passed 11 of 11 steps in 71 minutes on the same layout: functional setup
+0.044 ns, shift and capture setup +1.572 ns, hold +0.025 ns (shift, a scan
input), 0 router violations, the final equivalence proved.

The functional ECO
------------------

``make release-base`` rebuilds release 1.0.1 from its commit's sources in a
folder of its own and checks its DEF's MD5. ``make functional-patch`` compares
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

Not done
--------

- Trial D's timing is far from met (run 28). The base flow's two ECO rounds
  ran on its layout: the test modes' round took shift setup from -2.962 to
  +0.204 ns, but the functional round found setup at -7.305 ns (TNS
  -5,989 ns) and left it at -1.705 ns (TNS -49.8 ns) with hold at +0.011 ns,
  on the flow's own extraction. Its routing then kept 68 violations, and the
  final report's extraction stopped on 37 nets touching other nets' metal
  (RCX-0577), so no GDS was written. 720 new cells landed more than 10 um from
  their places, up to 295 um, and the new clock branches of the register
  block's flops run up to 500 um: both cost the new paths their slack. A
  smaller patch, placement that spreads the new cells over the freed sites,
  and clock branches near the flops come next.
- The routed layout of trial D has not been checked for equivalence; the
  check above read its netlist after the patch, before placement and
  routing, which add no logic.
- ``make release-base`` and ``make functional`` have not run from a clean
  clone.
- The ECO's own sign-off configuration with its [frozen] table, the clock-tree
  check on the new leaves, ``scan-shift`` on the new chain map, sign-off, the
  views and the current density of its grid wait on a closed patch.
- No grid change was made: the current density check passes on release
  1.0.1's grid (record "Current density at the cells' pin fingers").
