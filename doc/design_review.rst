Design review
=============

The plan was reviewed before design work by reviewers with no part in it,
given only the statement of work and the plan. They worked concrete cases
through it and reported the faults that they could show. A second reading of
the plan against the statement of work added cases R14 to R18, the change
to three slice decoders added R19 and R20, and the review of release 1.1's
plan (the slice overrun by functional ECO) added F1 to F5. Each fault is
listed with the fix that the specification now carries and the test or run
that covers it. A run that does not exist yet is named and the row stays open.

====  ============================================  ========  ========================================  ==================================  ======
no.   failing case                                  severity  fix                                       covered by                          status
====  ============================================  ========  ========================================  ==================================  ======
R1    A single-port rate buffer takes two writes a  high      Two-port 256x32 rate buffer; both ports   bench run workload: N = 1000        closed
      link word while chunks arrive one slice at a            write a link word in one cycle and the
      time, so full rate needs under 6.4 bits per             demux takes a port when it reads.
      pixel (N = 750 at 8).
R2    Parse and rate control in series take four    medium    One three-cycle loop from QP(g) to        bench run workload; functional      closed
      cycles a group (N = 750).                               QP(g+1) with precomputed QP candidates.   setup met in run 11
R3    The 90 MHz output lets a slice decode about   high      The power window covers only the stretch  run 11: power and ir on the window  closed
      72% of the time once the ring is full, so               where all slices reconstruct a pixel      3,484 to 31,548 ns
      average power understates the full-rate                 every cycle, named by FIGUREs.
      load.
R4    The throughput figure hid stalls at line      high      Decode cycles run from a picture's first  bench runs workload and registers   closed
      starts and the counters were only self-                 pixel to its last; the bench checks the
      consistent.                                             counters against its own pixel counts
                                                              and the latency.
R5    With output at line n-3 the last three lines  high      The ring steps three times after the      every bench run waits for all       closed
      of a picture appear only with the next                  last line, and the next picture starts    pixels; Murphi ring model; make
      picture, and never for the last one.                    only after those steps, with line 0 in a  picture-liveness
                                                              released buffer.
R6    Scanned reset synchronizers reset the design  high      Reset bypass with test_mode; resets held  scan shift simulation with zeros    closed
      during shift and fire at different times in             inactive by the tester; reset paths       in the synchronizers passes; four-
      capture.                                                timed in shift and capture.               state simulation passes; reset
                                                                                                        recovery and removal met in shift
                                                                                                        and capture (run 17)
R7    A lockup latch on the launching clock suits   high      Crossings only to the next or previous    make scan-stitch-case (refusal);    closed
      only some crossings; 0 to 3 loses a bit and             group (narrowed by R15); the stitcher     scan shift simulation of all 16
      3 to 0, 2 to 0 and 3 to 1 add one, while                refuses the rest.                         chains
      timing passes.
R8    One lost or extra link_last sends every       high      A length error is lost framing: every     bench run framing                   closed
      later chunk to the wrong slice, unconcealed.            slice conceals to the picture end and
                                                              steering restarts at the next
                                                              link_first.
R9    An error on line 0 or 1 conceals from         medium    Valid bit per ring role; midpoint with    bench run chunk_errors; four-state  closed
      buffers never written in this picture.                  no valid line above, repetition with      simulation
                                                              one.
R10   The outline held 1.9 mm2 of cells at 62%,     high      Outline from the placed cell area after   runs 1 and 10: 6.363 mm2,           closed
      but scan, tree and repair bring it to about             scan and repair at 62%, halos 5 and 10    corridors 62.6 to 63.6%
      2.5 mm2.                                                um, checked against 7 mm2 at first        run 45: 6.763 mm2, 63.7%
                                                              synthesis.
R11   Ports timed against one stagger clock fail    high      Each port is timed against the group      run 17: shift and capture setup     closed
      by about 7.5 ns where one side's registers              that holds its register; one interface    and hold met on every port, the
      span two groups.                                        stays in one group; the scan clock        pixel ports by the full-drive
                                                              trunks keep the pixel tree beside group   trunk to the pixel mux
                                                              3's core tree.
R12   The 3.0 ns insertion cap had no margin for    medium    Trunk on TopMetal1 and Metal5 with a      run 11: clock latency 2.84 ns;      closed
      sinks 3.4 mm of wire from the pin.                      wide rule, group muxes at their sinks'    make clock-tree: 1.97 to 2.28 ns
                                                              centroid.                                 at slow in every mode
R13   The east channel held FIFOs, registers and    medium    FIFO storage and write side at the east   run 10: east channel 19.9%          closed
      synchronizers at 79% before the tree and                ends of the corridors.
      repair.
R14   A flat stripe stalls the link: its chunks     high      Rate control pads substream 0 below       bench run flat_busy: every pixel,   closed
      wait in the link order while a busy stripe              rc_floor so every slice consumes its      and 1000 pixels per 1000 decode
      beside it runs dry.                                     chunks at the link's pace; the supported  cycles on each slice, flat one
                                                              rate is derived from the rate buffer.     included
R15   A crossing from group g to g+2 meets the      high      Crossings only to g+1 and g-1; high time  make scan-stitch-case; scan shift   closed
      receiving group's capture at the launching              18 to 22 ns specified; shift timed at 22  simulation at both high times
      clock's falling edge, so a 19 ns high time              ns and simulated at 18 and 22 ns.
      loses a bit.
R16   The next link_first cut off a picture still   high      A link_first word waits until every       bench run framing; Murphi commit    closed
      being concealed.                                        pixel of the previous picture is          model
                                                              committed or concealed; valid bits clear
                                                              at each slice's picture start.
R17   One picture could be decoded with two         high      Staged registers take effect only         bench runs registers and formats;   closed
      parameter sets when software writes between             through APPLY; the armed set is copied    make picture-start-checks
      two slices' starts.                                     once, when the port takes link_first.
R18   After a pixel reset alone the stripes         medium    After a pixel reset each stripe drops     bench run resets                    closed
      restart in mid-line without pix_first and               its pixels up to the next picture's
      misalign.                                               first pixel.
R19   At four slice decoders the first synthesis    high      SLICE_COUNT 3, nearest the planned        run 1; run 11 (121,363 cells)       closed
      gave 160,769 cells and an outline of 8.02               105,000 cells; the specification records
      mm2, over the 7 mm2 allowance and the                   the measured size.
      150,000 cells that one sign-off run holds.
R20   With three slices one stagger group has no    medium    Register port, test controller and pixel  stitcher: chains of 1,203 to 1,205  closed
      slice, so its chains are short and the shift            side in group 3; its chains continue      flops
      current uneven.                                         into group 2 through lockup latches.
F1    A middle slice's groups decoded past its      high      Every commit test also requires the mark  the overruns case in bench run      closed
      end from the demux's zero words take marks              to lie before its own slice's end, and a  chunk_errors: the next chunk good
      in the next slice's first chunk, and commit             failure is matched only by groups of its  and again with link_error
      once that chunk verifies.                               own slice; overrun groups carry their
                                                              slice's last word as their mark.
F2    An overrun and a chunk error or a length      high      The outcome is stated by position from    bench run chunk_errors (a chunk     closed
      error in one slice end by which event                   the slice's own record: its failed chunk  error swept over the last word of
      arrives first.                                          or framing lost before its end comes      an overrunning slice) and framing
                                                              first; past its end the overrun wins      (length errors before, at and past
                                                              over the "kept" rule.                     an overrunning slice's end)
F3    A stall was found only by a test that         high      A liveness rule: a picture ends within a  an assertion at the ports in every  closed
      happened to run long enough.                            bound from the rate buffer's backlog,     bench run and make overrun-checks;
                                                              concealment and the ring's last lines at  the formats run showed that the
                                                              the pixel rate, counting every pixel      waiting pixels of earlier pictures
                                                              still to be shown.                        count
F4    An ECO on a layout that make rebuilds from    high      The base is rebuilt from release 1.0.1's  make release-base from a clean      closed
      edited scripts is not the released layout.              commit with its DEF's MD5 checked; the    clone (DEF MD5 3f90ca09...);
                                                              ECO is a stage of its own, and any grid   make functional on it; no grid
                                                              change a step of it.                      change was needed (current density
                                                                                                        passes)
F5    New flops and their leaves can break the      medium    New flops become scan flops in chains of  make functional (chains 1,203 to    closed
      chains' balance, the tree's fanout and the              their own clock, on leaves of their own   1,243 flops), make scan-shift on
      frozen placement unseen.                                root at the tree's depth; [frozen] lists  the new chain map, make clock-tree
                                                              added, moved and resized cells by group.  on the new leaves, sign-off's
                                                                                                        [frozen] check (run 31 and the
                                                                                                        release run)
====  ============================================  ========  ========================================  ==================================  ======

One claim of the first review was not adopted: that staggered chain crossings
are safe with or without a lockup latch. Working the edges at 0, 10, 20 and
30 ns shows that a crossing to a later group without a latch captures the new
bit.
