Release 1.2: eight RTL mends and a new layout
=============================================

Release 1.2 mends eight faults of release 1.1's RTL (commit f63973f) and lays
the block out anew with the base flow and its ECO rounds, at the outline fixed
at RTL freeze. This record gives the mends and their tests, the layout runs 36
to 43 and the sign-off run 44 on the last of them.

Mends and their tests
---------------------

Each mend has a test in one of four new bench tops, written from the
specification and the interface description. Every test was run on the RTL of
commit f63973f, where it fails, and on the mended RTL, where it passes.

======================================  ==========================  ==========================================
fault                                   test                        on commit f63973f
======================================  ==========================  ==========================================
a waiting link_first took a set         make picture-start-checks   STATUS.C 6 during B (24 expected),
applied while it waited                 (four runs)                 FRAMING set, B concealed whole
failed chunks on both sides of a        make picture-liveness       link_ready low for good after 85, 103
slice border hung the block             (border_slice_4 to 6)       and 140 words
a picture's last lines waited for the   make picture-liveness       6 of 8 lines of picture 0 shown during
next picture's lines                    (last_lines)                the 40,000-cycle pause, bound T missed
a pixel reset moved free_count and      make reset-crossing         free_count and output_read changed
output_read between core_clk edges      (pixel_reset)               0.25 ns after a core_clk edge
a core reset cleared the pixel ports    make reset-crossing         pixel ports changed 0.5 ns after a
between pixel_clk edges                 (three core_reset runs)     pixel_clk edge, in all 60 passes
STRAY (and FRAMING) kept after an       make picture-start-checks   STATUS 0x00000505 during the picture
event in the cycle before link_first    (stray_clear,               
                                        framing_clear)
idle pixel cycles inside the last       make full-rate              9 to 21 idle cycles inside the last
lines                                                               lines of every run
decode cycles lost at slice starts      make full-rate              995 pixels per 1000 decode cycles at
                                        (full_rate_slice_1)         slice height 1
======================================  ==========================  ==========================================

The run overrun_clear, which checks that STATUS.OVERRUN clears with the next
picture, passes on f63973f too, because an overrun reaches STATUS there before
the slices report the picture done. The slice-start test sees only the starts
of lines 1 to 3, since from line 4 on every start falls inside an output wait.

Sign-off's mutant check on the mended RTL left five survivors. A pixel reset
with the core clock stopped now kills the one in the FIFO read side's open
condition, in the resets run of the main bench and in make reset-crossing. The
other four cannot be told apart at the ports, for the reasons in
tb/README.rst.

The mends add 12,376 cells at synthesis (122,571 to 134,947): the two waiting
parameter sets (272 flops), the 16-entry output FIFOs and their hold flags (876
flops) and the read-ahead of the next slice's first twelve rate-buffer entries
(about 414 flops a slice decoder). Each slice's placed area grew by about 10%.

Outline
-------

The outline script sized the corridors from the synthesized area at 62%
utilization. On the mended RTL that gave a die of 3528.80 x 1916.46 um
(6.763 mm2, run 38), and already the base flow's layout of release 1.1's RTL
came to 3528.80 x 1806.84 um (run 36), both over the 6,365,000 um2 fixed at RTL
freeze, which is the specification's limit. The script now sizes at 62%, or at
the lowest higher utilization in steps of 0.1% whose die fits that area: 68.6%
for this RTL, with the frozen die of 3528.80 x 1803.06 um. The floorplan
check's utilization row (62% within 3 points) is then missed, which
signoff/pending lists.

The TAP reset's recovery path
-----------------------------

In shift mode trst_n reaches the tdo register through the TAP reset's bypass
and must be released within half a tck period of that register's falling edge,
4 ns after the test ports' 16 ns budget. The base flow's layout of release 1.1's
RTL missed it after the test modes' round, as CI's layout of that RTL had in
run 27::

    u_test.tdo$_DFF_NP0_/RESET_B (sg13g2_dfrbpq_2)   19.82   20.67   -0.85 (VIOLATED)

The placer had taken the TAP's registers to the west edge, 1.6 mm from their
pins (tdo register at x = 83 um, trst_n at x = 1682 um). A fence over the
TAP's registers at the north end of the centre channel (run 37) left the
synchronizer's bypass multiplexer, an unnamed gate, at the west edge, with 12
buffers from trst_n to it and 9 from it to tdo: -0.77 ns. With the
synchronizer and its bypass in the fence too (run 39) shift setup was met with
+0.245 ns after the test modes' round.

The SRAM read path and scan data hold
-------------------------------------

At 68.6% the functional round of run 39 ended at -0.149 ns on slice 2's line
buffer 0 read register: the SRAM's 6.82 ns access at the slow corner, two
inverters and 0.33 pF of wire to a register far from its pin. The flow now puts
every register whose D input an SRAM output drives in front of that pin after
global placement (312 registers). The same run left one scan data input of the
register block 0.039 ns short of hold in shift mode, which the test modes'
round does not repair. That round now puts a delay cell in front of each scan
data input within the hold margin (two in run 40). A flaw in the ECO rounds'
rerouting showed there: a round whose only change was buffer insertion found
no net to route, since the insertion had already removed the wires, and
skipped detailed routing. Every net at a changed cell is now routed again.

A scan output's load
--------------------

Sign-off's slack check on run 41's layout passed in every mode (setup
+0.290 ns, hold +0.052 ns), and its electrical check failed one pin::

    fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst scan_out_buffer_7/X 603.7 fF (at most 600)

The port buffer of scan_out[7] sits at the chain's last register and drives the
wire to the north edge. The scan outputs pass their test_mode gates, which the
functional rounds see as constant, so no round repairs them. An electrical
repair in shift mode inside the test modes' round (run 42) buffered nets that
the functional mode shares, and the functional rounds then ended at
-0.210 ns, so that change was taken back. The flow now ends with a step on the
routed layout that gives each buffer over its load limit in shift mode the next
larger size and reroutes only its nets (run 43: scan_out_buffer_7 to
sg13g2_buf_4 and one repair buffer to sg13g2_buf_2). Runs 41 and 43 are the
same up to that step, since the flow repeats exactly at its thread count.

Runs
----

===  ===========================================  =========  ========  =========  ===========  ======
run  layout                                       die (um)   WNS (ns)  hold (ns)  shift (ns)   DRC
===  ===========================================  =========  ========  =========  ===========  ======
36   base flow, release 1.1 RTL, 62%              1806.84    -0.147    +0.033     -0.847       0
37   the same with the TAP's registers fenced     1806.84    -0.100    +0.019     -0.773,      0
                                                                                  hold -0.836
38   release 1.2 RTL, 62%, TAP fence              1916.46    -0.114    +0.061     -0.854       0
39   release 1.2 RTL, frozen outline (68.6%),     1803.06    -0.149    +0.035     +0.245,      0
     bypass in the fence                                                          hold -0.039
40   312 SRAM read registers at their pins, scan  1803.06    -0.181    +0.022     +0.871       0
     data hold, two functional rounds
41   all 864 SRAM read registers at their pins    1803.06    +0.046    +0.031     +0.296,      0
                                                                                  hold -0.011
42   a shift-mode electrical repair in the test   1803.06    -0.210    +0.023     +0.454,      n/r
     modes' round (stopped in the second                                          hold +0.018
     functional round)
43   run 41 and the last step for load in shift   1803.06    +0.046    +0.031     +0.944,      0
     mode                                                                         hold +0.003
===  ===========================================  =========  ========  =========  ===========  ======

Die heights are given at the width of 3528.80 um that every run had. WNS and
hold are the flow's own figures on the functional mode after the last
functional round, and shift the setup (and hold) slack of the shift mode after
the test modes' round, in run 43 after its last step, all on the flow's
extraction, which is not sign-off's. Run 42 was stopped once its second
functional round had repaired no better than -0.210 ns, and its figures are
that repair's, before routing.

Run 44: sign-off on run 43's layout
-----------------------------------

The whole sign-off ran on run 43's layout in a second working tree of the
repository beside the locked limits, at commit 8e12285, with ``--record``::

    PASS  slack        84 of 84 items passed, 2367 s
    PASS  electrical   37 of 37 items passed, 2358 s
    PASS  mutants      2 of 2 items passed, 3094 s
    SIGNOFF PASS hawkfish_dsc: 30 passed; not applicable: frozen, levels, faults, record

=========================  ==================  ==================
figure                     release 1.1 (32)    release 1.2 (44)
=========================  ==================  ==================
setup, slow (func)         +0.027 ns           +0.290 ns
setup, shift and capture   +1.375 ns           +1.018 ns
hold, fast                 +0.048 ns           +0.052 ns
cells at synthesis         122,393             134,932
cell area                  2.41 mm2            2.69 mm2
power (workload)           167.95 mW           187.89 mW
static drop VDD / VSS      1.15% / 1.22%       1.26% / 1.33%
wire length                11.42 m             14.78 m
mutant survivors           2                   4
=========================  ==================  ==================

The worst setup path of the functional mode is the core reset's recovery at a
rate-buffer input register of slice 2 (+0.290 ns), and the worst data path a
size register of slice 1's entropy stage (+0.296 ns). The trst_n recovery path
to the tdo register, which the TAP's fence mended, has +1.018 ns in shift and
capture, and the scan output's load is within its limit. The four mutant
survivors are those that tb/README.rst explains; the one in the FIFO read
side's open condition is killed by the resets run's pixel reset with the core
clock stopped.

The project's own checks on the same layout passed but for the supply current
density (``make current-density``: VSS Metal1 at 121.9% of the technology
LEF's limit in shift and 112.2% in the functional workload, the VSS Metal5 ring
at 100.7%), which ``signoff/pending`` lists, and the floorplan check's
utilization row (70.1%), listed there too. ``make handoff`` ran beside the
sign-off in 69 minutes and ended with exit 0::

    ABSTRACT PASS: 255 ports, 510 checks within 2% of their clock periods
    ROUTE PASS: 301 block pins reached, 450 nets routed, no DRC marker from the router or the check of the top, no top wiring over the block below TopMetal2 (0.0 um on it)
    BAND PASS: no marker outside the block or within 28.0 um of its edge (5129 at the cut 30.0 um inside); 301 nets reach their drawn block pins, none touches another

