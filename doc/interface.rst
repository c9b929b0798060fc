Hawkfish-DSC interface
======================

Ports
-----

Widths are for ``SLICE_COUNT`` = 3, the delivered configuration. Stripe
``s`` of ``pix_data`` is bits
``[30*s+29 : 30*s]``, red in the top ten bits, then green, then blue.

==================  ====  =====  ==========  ===================================
port                dir   width  clock       meaning
==================  ====  =====  ==========  ===================================
core_clk            in    1                  core clock, 125 MHz
core_rst_n          in    1      async       core reset, active low
pixel_clk           in    1                  pixel clock, 90 MHz
pixel_rst_n         in    1      async       pixel reset, active low
link_valid          in    1      core_clk    link word offered
link_ready          out   1      core_clk    link word taken when both high
link_data           in    64     core_clk    link word, first bit in bit 63
link_first          in    1      core_clk    first word of a picture
link_last           in    1      core_clk    last word of a chunk
link_error          in    1      core_clk    word received with an error
cfg_req             in    1      core_clk    register request
cfg_write           in    1      core_clk    1 write, 0 read
cfg_addr            in    12     core_clk    byte address, bits [1:0] ignored
cfg_wdata           in    32     core_clk    write data
cfg_ack             out   1      core_clk    one-cycle acknowledge
cfg_rdata           out   32     core_clk    read data, valid with cfg_ack
cfg_irq             out   1      core_clk    interrupt, level
pix_valid           out   3      pixel_clk   pixel offered, per stripe
pix_ready           in    3      pixel_clk   pixel taken when both high
pix_data            out   90     pixel_clk   RGB, 10 bits a component
pix_first           out   3      pixel_clk   first pixel of a picture
pix_line_end        out   3      pixel_clk   last pixel of a line
pix_concealed       out   3      pixel_clk   pixel was concealed
test_mode           in    1      static      test mode
scan_enable         in    1      scan        shift enable
scan_in             in    16     scan_clk_*  chain inputs, four per group
scan_out            out   16     scan_clk_*  chain outputs, low outside test
scan_clk_0..3       in    1 ea.              stagger group clocks, 25 MHz
tck                 in    1                  TAP clock, 25 MHz
tms, tdi            in    1 ea.  tck         TAP mode select and data in
trst_n              in    1      async       TAP reset, active low
tdo                 out   1      tck         TAP data out, changes on falling
                                             edge of tck
==================  ====  =====  ==========  ===================================

Link
----

A word is taken in a core_clk cycle in which ``link_valid`` and
``link_ready`` are both high. ``link_data``, ``link_first``, ``link_last`` and
``link_error`` are sampled with it. The source may drop ``link_valid`` at any
time, and a refused word is offered again. The link layer must flag lost data
with ``link_error``, because a chunk lost whole with correct ``link_last``
flags passes every length check. ``link_ready`` is a register output. It is low during a core reset and for
the two cycles after it, and whenever the block's two-word input queue cannot
take another word. A ``link_first`` word is taken and then waits at the head of
the queue while ``CTRL.ENABLE`` is 0 or until the previous picture is done
(``PICTURE_DONE``), so the words behind it are refused from the second cycle
on. The queue also fills when the rate buffer of the column whose chunk is
arriving is full, or when a word with ``link_error`` would fail a third chunk
of that column while two earlier failures still wait to be resolved
(specification, "Chunk errors").

Outside a picture (after reset, after the last chunk of a picture, or after a
length error) words without ``link_first`` are taken and dropped, and
``STATUS.STRAY`` is set. A ``link_first`` word always starts a picture. If its
first chunk has the wrong length, that picture ends in a length error at once.

``link_error`` on any word of a chunk, the last included, makes the chunk fail
verification (specification, "Chunk errors"). A missing ``link_last`` on the
``C``-th word, an extra one before it, or a ``link_first`` inside a picture is
a length error (specification, "Length errors").

Pixel streams
-------------

Each stripe is an independent valid/ready stream on ``pixel_clk``. A pixel is
taken in a cycle in which ``pix_valid[s]`` and ``pix_ready[s]`` are both high.
``pix_data``, ``pix_first``, ``pix_line_end`` and ``pix_concealed`` of the
stripe hold while ``pix_valid[s]`` is high and ``pix_ready[s]`` low, and
``pix_valid[s]`` stays high until the pixel is taken, except in a reset. Every
picture delivers ``H`` lines of ``W`` pixels on every stripe, with
``pix_first`` on the first pixel of line 0 and ``pix_line_end`` on the last
pixel of each line. The streams are not aligned with each other. After a
pixel reset each stripe drops its pixels up to the next picture's first pixel,
so its next pixel carries ``pix_first``. After ``core_rst_n`` falls, each
stripe may still deliver pixels for up to 4 ``pixel_clk`` cycles (counted from
the clock's restart if it is stopped), then drops ``pix_valid`` on a
``pixel_clk`` edge, withdrawing a pixel not yet taken, and resumes at a later
picture's first pixel. ``pixel_clk`` may stop, low, for any time. The stripes
then wait and resume with nothing lost or repeated.

Register port
-------------

The requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` and holds them until it sees ``cfg_ack``. The block takes the
request in the cycle after it first samples ``cfg_req`` high and raises
``cfg_ack`` for one cycle three cycles after ``cfg_req`` rose, with
``cfg_rdata`` valid in that cycle (zero for writes). The requester may present
its next request in the cycle after ``cfg_ack``. The block does not take a
request while it is in reset or in the two cycles after it, and it does not
take the same request twice. A request presented by keeping ``cfg_req`` high
counts as rising in the cycle after ``cfg_ack``. A read of an undefined address
returns zero and a write to it is ignored.

Registers
~~~~~~~~~

Addresses are byte addresses. RW registers reset to the values shown. The
parameter registers (0x020 to 0x034) are staged: a write changes nothing until
``CTRL.APPLY``. A read returns the value last written, applied or not. Bits
that the table does not name read 0, and writes to them are ignored.

=======  ===============  ====  ===========  =====================================
address  name             type  reset        fields
=======  ===============  ====  ===========  =====================================
0x000    ID               RO    0x48464443   block identifier
0x004    CONFIG           RO                 [3:0] SLICE_COUNT, [15:8] rate buffer
                                             words (128), [31:16] line buffer words
                                             (512)
0x010    CTRL             RW    0            [0] ENABLE; [1] APPLY (write 1,
                                             reads 0); [2] CLEAR (write 1, reads 0)
0x014    STATUS           RO                 [0] BUSY (a picture is being taken or
                                             written); [1] ARMED (an applied set
                                             has not yet been taken by a
                                             link_first word);
                                             [2] STRAY; [3] FRAMING (a length error
                                             in the current picture); [4] OVERRUN
                                             (a slice of the current picture
                                             overran); [15:8] chunk words C of
                                             the current picture (120, the reset
                                             set's, until the first picture
                                             starts)
0x018    IRQ_STATUS       W1C   0            [0] PICTURE_DONE; [1] CHUNK_ERROR;
                                             [2] FRAMING; [3] STRAY; [4] OVERRUN
0x01C    IRQ_ENABLE       RW    0            same bits; cfg_irq is high while
                                             any bit is set in both IRQ_STATUS
                                             and IRQ_ENABLE
0x020    PICTURE          RW    0x05A003C0   [10:0] slice width W; [26:16]
                                             picture height H
0x024    SLICE            RW    0x00080008   [10:0] slice height; [19:16] bpp
                                             (6, 7 or 8); [24] 10 bits per
                                             component when 1, 8 when 0
0x028    RATE_QP          RW    0x00000806   [3:0] qp_init; [11:8] qp_max
0x02C    RATE_LOW         RW    0xFD88FDB8   [15:0] rc_lo; [31:16] rc_floor
                                             (signed)
0x030    RATE_HIGH        RW    0xFE08FDE8   [15:0] rc_hi; [31:16] rc_hi2
                                             (signed)
0x034    RATE_PANIC       RW    0x0000FE28   [15:0] rc_panic (signed)
0x100    SLICE0_PIXELS    RO    0            pixels written, decoded or concealed
0x104    SLICE0_CYCLES    RO    0            decode cycles
0x108    SLICE0_WAITS     RO    0            cycles waiting for the output to
                                             release a write line
0x10C    SLICE0_LINES     RO    0            lines written, decoded or concealed
0x110    SLICE0_ERRORS    RO    0            chunks with link_error on a word
0x114    SLICE0_CONCEAL   RO    0            lines with a concealed pixel
0x118    SLICE0_OVERRUNS  RO    0            [15:0] slices that overran
=======  ===============  ====  ===========  =====================================

Slice ``s`` has the same seven counters at ``0x100 + 0x20 * s``. Counters
wrap and are cleared by reset and by ``CTRL.CLEAR``. The first six are 32 bits,
and ``OVERRUNS`` is 16 bits, read with zeros above. Each pixel counts once
per picture (``W x H`` per picture and slice decoder), and a line counts when
its last pixel is written. Decode cycles count from each picture's first
reconstructed pixel of the slice decoder to its last, both included, and
output waits count the cycles within that span in which the decoder waits for
the output to release a write line.

A picture uses the parameter set that was armed when its ``link_first`` word
was taken at the port, however long the word then waits in the input queue.
A picture starts when its ``link_first`` word leaves the input queue, once the
previous picture is done and ``CTRL.ENABLE`` is 1. Then STRAY, FRAMING and
OVERRUN clear, BUSY rises and C shows the picture's chunk length. BUSY reads 0
while a ``link_first`` waits in the queue for ENABLE. BUSY falls, and
PICTURE_DONE is raised, when every slice decoder has written the picture's
last line and stepped its ring until that line holds the output role, so that
at most that line, the output FIFO's 16 pixels and the pixel at the port
remain to be shown on each stripe.

The reset values describe a 960 by 1,440 picture at 8 bits per
pixel and 8 bits per component with slices of 8 lines, and rate thresholds
that suit that format (specification, "Rate control"). The error counter
counts chunks with ``link_error`` on a word, including one that ends in a
length error, and a length error alone is not counted. The overrun counter
counts slices that overran (specification, "Slice overrun"). A slice whose
outcome is a chunk error or lost framing is not counted there, and an overrun
is not counted as an error. OVERRUN in STATUS and IRQ_STATUS, and the
counter, are set within 64 core cycles of the overrunning group's parse, not
counting the cycles that ``WAITS`` counts, and before ``PICTURE_DONE`` of that
picture is raised.

Requests that meet
~~~~~~~~~~~~~~~~~~

=================================================  =============================
case                                               outcome
=================================================  =============================
staged write while a picture is decoded            no effect until APPLY and
                                                   the next link_first
APPLY in the cycle in which a link_first is taken  that picture takes the set
                                                   armed before the APPLY; the
                                                   new set waits, ARMED stays 1
APPLY while a link_first waits in the input queue  the waiting picture keeps its
                                                   set; the new set waits for the
                                                   next link_first, ARMED stays 1
two link_first words taken in consecutive cycles,  the first picture takes the
with an APPLY taken in the first one's cycle       set armed before the APPLY and
                                                   the second the new set
second APPLY before a picture takes the first      the later set replaces it
write to a parameter between two APPLYs             only the applied values count
CTRL.ENABLE cleared during a picture               the picture completes; the
                                                   next link_first is held
CTRL.ENABLE cleared in the cycle in which a        the link_first is held until
link_first is taken                                ENABLE is set
stray word or length error in the cycle before a   STRAY and FRAMING read 0 once
link_first                                         the new picture has started;
                                                   IRQ_STATUS keeps its bit
counter read in the cycle of an increment          the value before the increment
CLEAR in the cycle of an increment                 the counter reads 0 after
IRQ_STATUS write of 1 in the cycle an event sets   the bit stays set
the bit
link_error on the last word of a chunk             the chunk fails verification
link_error and a length error on one word          length error (framing) wins;
                                                   CHUNK_ERROR also set
overrun and a failed chunk in the same slice,      chunk error: no overrun is
in either order of arrival                         counted, OVERRUN not set
overrun and a length error whose verified limit    lost framing: no overrun is
lies before the slice's end                        counted
overrun and a length error whose verified limit    overrun counted; the framing
lies at or after the slice's end                   rule conceals from the next
                                                   slice's first group at or past
                                                   the limit
overrun with a failed chunk in the next slice,     the overrunning slice is
the chunk that its marks reach                     concealed from its overrunning
                                                   group; the failure rolls back
                                                   the next slice only
overrun in the last slice with the next            the picture ends with the
picture's link_first right behind it               slice concealed; the next
                                                   picture starts as usual
OVERRUN written to IRQ_STATUS in the cycle an      the bit stays set
overrun sets it
CLEAR in the cycle of an overrun's increment       the counter reads 0 after
register access in the first cycle after           as for every register: taken
core_rst_n ends, to OVERRUNS or STATUS             once the internal reset ends;
                                                   the counter and OVERRUN read 0
access in the first cycle after core_rst_n ends    not taken until the internal
                                                   reset ends; then acknowledged
                                                   as usual
link word in the first cycle after core_rst_n      refused (link_ready low)
link_first offered before the previous picture is  taken into the queue, which
done                                               then holds the link
pixel ready in the first cycle after pixel_rst_n   no pixel is offered until the
                                                   next picture's first pixel
TAP access in the first cycle after trst_n ends    the TAP stays in
                                                   Test-Logic-Reset for two tck
                                                   cycles (its synchronizer),
                                                   then follows tms
=================================================  =============================

Test access port
----------------

The TAP follows IEEE 1149.1 for its state machine, with a 4-bit instruction
register that captures 0b0001. ``tdo`` changes on the falling edge of ``tck``
and is low when not shifting.

===========  ======  =====  ====================================================
instruction  code    bits   data register
===========  ======  =====  ====================================================
IDCODE       0x1     32     0x0D5C1001 (reset instruction)
MBIST_CTRL   0x4     8      [0] RUN (rising edge starts the test); [1] SELECT
                            (the BIST enable register: macros on their BIST
                            ports); [7:4] slice mask (1 tests the slice)
MBIST_STAT   0x5     8      [0] DONE; [1] any FAIL; [7:4] FAIL per slice
MBIST_SIG    0x6     128    signature of slice s in bits [32*s+31:32*s], bit 0
                            shifted out first; bits of absent slices read 0
BYPASS       0xF     1      bypass
===========  ======  =====  ====================================================

Capture-DR of MBIST_CTRL loads its current value. MBIST_STAT and MBIST_SIG are
valid once DONE is set. Every code not in the table selects BYPASS. Test-Logic-Reset clears MBIST_CTRL. RUN
starts a test on its rising edge while SELECT is set; DONE means that every
slice selected at the start has finished (it reads 1 at once with a mask of
0), and clearing SELECT stops a running test with DONE left at 0. A test takes
23,040 core cycles.

The memory BIST enable (MBIST_CTRL.SELECT) reaches the core domain through a
synchronizer. The test must only run while no picture is being decoded, and
the decoder's memory contents are lost.
