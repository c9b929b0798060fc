Hawkfish-DSC specification
==========================

Hawkfish-DSC is the display stream decoder of an automotive display bridge.
It takes compressed video from the serial link layer as 64-bit words, decodes
``SLICE_COUNT`` slice columns side by side, and drives a panel of
``SLICE_COUNT`` x 960 pixels by 1,440 lines at 60 Hz as vertical stripes, one
30-bit RGB stream per stripe on the pixel clock. The block is one flat hardened
level, ``hawkfish_dsc``, in IHP SG13G2 with the kit's standard cells and SRAM
macros. ``SLICE_COUNT`` may be 2 to 4, and the delivered configuration uses
3, which drives a panel of 2,880 by 1,440 pixels.

Size
----

The plan assumed about 105,000 cells and 1.9 mm2 of standard cells for four
slice decoders. The first full synthesis of four gave 160,769 cells and
2.45 mm2 (of which 1.21 mm2 flip-flops), and the placed outline at 62%
utilization came to 8.02 mm2, over the chip's allowance of 7 mm2 and over the
150,000 cells that one sign-off run can hold on the project's machine. With
three slice decoders the block comes nearest the planned 105,000 cells, so
``SLICE_COUNT`` is 3, with 12 line buffers and 3 rate buffers. A slice decoder
was about 38,000 cells at the first synthesis, of which the colour history is
about 6,800, and the shared units about 13,000. The present RTL synthesizes to
134,947 cells.

Ports, registers and the rules for requests that meet are given in the
interface description (doc/interface.rst). This document gives the decoding
rules, the architecture, the clocking, the floorplan and the budgets.

Supported configurations
------------------------

The block decodes the DSC 1.2 coding subset below. Within it every rule is
bit exact, and the reference model (``model/``) follows the same rules.

=========================  ==================================================
item                       supported
=========================  ==================================================
colour format              RGB 4:4:4, coded as YCoCg-R
bits per component         8 or 10
bits per pixel             6, 7 or 8 (whole bits)
slice width ``W``          48 to 960 pixels, a multiple of 6
slice height               1 to 1,440 lines, dividing the picture height,
                           with at least 192 pixels in a slice, because
                           the funnels fetch 288 bits ahead
picture height             1 to 1,440 lines
slices per line            ``SLICE_COUNT`` (one slice column per decoder)
predictors                 MMAP (median form), midpoint, indexed colour history
=========================  ==================================================

The following parts of the standard are not supported: 4:2:0 and 4:2:2,
block prediction, the midpoint-prediction mode inside a slice, flatness
signalling, fractional bit rates, the picture parameter set carried in band
(the parameters are written to registers instead), and the standard's
rate-control range tables (replaced by the threshold rule below). The block's
bit stream is therefore not interchangeable with a conforming DSC 1.2 encoder's
output, and no conformance stream has been run. The project's encoder in
``model/`` writes every test stream.

Picture structure
-----------------

A picture is ``H`` lines of ``SLICE_COUNT`` x ``W`` pixels. Slice column ``s``
holds pixels ``s*W`` to ``s*W + W - 1`` of every line and is decoded by slice
decoder ``s`` and shown on stripe ``s``. Vertically a column is cut into
slices of ``slice_height`` lines. Line ``y`` of the picture is line
``y mod slice_height`` of slice ``y / slice_height``. A group is three
horizontally adjacent pixels of one line, so a line has ``W/3`` groups, and the
groups of a slice are numbered from 0 in raster order across its lines.

Chunks and the link stream
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every slice column sends one chunk per picture line. A chunk has
``C = ceil(W * bpp / 64)`` link words (120 words at 960 pixels and 8 bits per
pixel). The link carries the chunks of a picture in this order: line 0 of
columns 0, 1, ... ``SLICE_COUNT-1``, then line 1 of every column, and so on.
The first word of a picture carries ``link_first``, and the last word of every
chunk carries ``link_last``.

The words of one column form that column's stream. Bits are taken from
``link_data[63]`` down to ``link_data[0]``. A slice occupies
``slice_height * C`` words of its column's stream, and its coded data starts at
the first bit of its first chunk. Bits that the decoder has not consumed when a
slice ends are dropped, and the next slice starts at the next chunk.

Colour transform
~~~~~~~~~~~~~~~~

Each pixel is coded as three components: Y (``bpc`` bits), Co and Cg
(``bpc + 1`` bits, stored with an offset of ``2**bpc`` so that they are
unsigned). The encoder applies YCoCg-R with signed ``co`` and ``cg``::

    co = R - B;  t = B + (co >> 1);  cg = G - t;  Y = t + (cg >> 1)
    Co = co + 2**bpc;  Cg = cg + 2**bpc

The decoder inverts it, with arithmetic shifts::

    co = Co - 2**bpc;  cg = Cg - 2**bpc
    t = Y - (cg >> 1);  G = cg + t;  B = t - (co >> 1);  R = co + B

and clamps R, G and B to ``[0, 2**bpc - 1]``. Each output component is the
clamped value shifted left by ``10 - bpc``.

A stored pixel is one 32-bit word: Y in bits [31:22] (zero-extended from
``bpc`` bits), Co in bits [21:11] and Cg in bits [10:0] (zero-extended from
``bpc + 1`` bits). The line buffers, the colour history and the concealment
all work on stored pixels. The component width ``w`` is ``bpc`` for Y and
``bpc + 1`` for Co and Cg, and the midpoint of a component is ``2**(w-1)``.

Quantization
~~~~~~~~~~~~

Each group has a quantization parameter ``QP`` in 0 to 15. The quantization
level of a component is ``q = min(QP, bpc)`` for Y and
``q = min(QP + 1, bpc + 1)`` for Co and Cg. The largest size of a coded
residual is ``s_max = w + 1 - q``.

Prediction
~~~~~~~~~~

For each component of the pixel at ``x`` on line ``y`` of a slice, with ``a``
the reconstructed pixel to the left, ``b`` the one above and ``c`` the one
above-left:

- On the first line of a slice, the prediction is the midpoint for ``x = 0``
  and ``a`` otherwise. Prediction never reads a line of another slice.
- On other lines, ``a`` and ``c`` are replaced by ``b`` at ``x = 0``, and the
  prediction is ``P = min(max(a + b - c, min(a, b)), max(a, b))``.

The reconstructed value is ``clamp(P + r * 2**q, 0, 2**w - 1)``, where ``r`` is
the decoded residual. Because ``a`` is the pixel reconstructed just before,
the decoder closes this step in one core cycle.

The encoder's residual is ``e = original - P``, quantized as ``r = e`` for
``q = 0`` and ``r = sign(e) * ((|e| + 2**(q-1)) >> q)`` otherwise, then
clamped to ``[-2**(s_max-1), 2**(s_max-1) - 1]``. The decoder never needs
this, but the reference model uses it.

Indexed colour history
~~~~~~~~~~~~~~~~~~~~~~

The history holds 32 stored pixels with a valid bit each, all invalid at the
start of every slice. Each reconstructed pixel ``v`` of a group is moved to the
front in pixel order: if ``v`` equals valid entry ``j``, entries 0 to ``j-1``
move down by one and ``v`` becomes entry 0; otherwise every entry moves down,
entry 31 is dropped, and ``v`` becomes a valid entry 0. Group ``g`` reads the
history as it stood after the pixels of groups ``0`` to ``g-2``, that is one
group behind. The lag lets the decoder read all three indices of a group in
its first cycle while the previous group's pixels are still being entered.

Entropy coding
~~~~~~~~~~~~~~

The three components of a group are coded in three substreams, Y in
substream 0, Co in 1 and Cg in 2. For each component the decoder keeps the
coded size ``cs`` of the previous group and its ``q``. The predicted size of
group ``g`` is

    ``ps = clamp(cs(g-1) + q(g-1) - q(g), 0, s_max(g))``

with ``ps = 0`` for the first group of a slice. The size ``s`` of three
residuals is the smallest two's-complement width that holds all three (0 when
all are zero). The coded size is ``cs = max(s, ps)``.

A normal group codes, in each substream, ``cs - ps`` one bits and a zero bit
(the prefix), followed by the three residuals in ``cs`` bits each, pixel 0
first, most significant bit first. Nothing follows the prefix when ``cs`` is 0.

A prefix of ``s_max - ps + 1`` one bits and a zero bit in substream 0 selects
history mode: substream 0 then carries a 5-bit history index for pixel 0,
substream 1 one for pixel 1 and substream 2 one for pixel 2, and the three
pixels are the indexed entries. The encoder uses history mode only with valid
entries. After a history group ``cs`` of each component is set to its ``ps``.

Substream multiplexing
~~~~~~~~~~~~~~~~~~~~~~

The slice's data is a sequence of 48-bit mux words. Each substream has a
funnel of ``L`` unread bits, empty at the start of a slice. Before each group
``g`` is parsed, for ``k`` = 0, 1, 2 in turn, the decoder moves the next mux
word of the slice into funnel ``k`` while ``L_k < 72``. The encoder emits mux
words in exactly this order, filling each with the next 48 bits of its
substream (zero padded when the substream is short), and fills the rest of the
slice's words with zeros. ``M(g)`` is the number of mux words that the slice
has taken up to and including the step before group ``g``.

Rate control
~~~~~~~~~~~~

The bit budget of a group is ``bpg = 3 * bpp``. The fullness ``F`` is a signed
count, 0 at the start of a slice, and ``QP`` starts at ``qp_init``. After
group ``g`` has been parsed, with ``bits`` the bits that its code took from all
three substreams:

1. ``F = F + bits - bpg``.
2. If ``F < rc_floor``, substream 0 skips ``rc_floor - F`` zero padding bits
   and ``F = rc_floor``. The padding keeps a flat slice consuming its chunks at
   the link's pace.
3. The next ``QP`` is ``qp_max`` if ``F > rc_panic``; else ``QP + 2`` if
   ``F > rc_hi2``; else ``QP + 1`` if ``F > rc_hi``; else ``QP - 1`` if
   ``F < rc_lo``; else unchanged; always limited to ``[0, qp_max]``.

All thresholds are signed 16-bit values. ``rc_floor`` must be at most
``-3 * bpp``, and the other thresholds may take any signed 16-bit value, in
any order. ``qp_init`` is used for the first
group of a slice as written, and only updated values are limited to
``qp_max``. The padding of group ``g`` leaves funnel 0 before the mux words
for group ``g + 1`` are fetched.

The encoder chooses the thresholds so that every slice's mux words fit its
chunks, and the reference model checks that for every test stream. The funnels
take 288 bits at a slice start and stay 216 to 357 bits ahead of the parse, so
the fullness must sit well below zero. The model's encoder sets
``rc_panic = -448 - 3 * bpp`` plus the spare bits of a slice's chunks (at most
128), and ``rc_hi2``, ``rc_hi``, ``rc_lo`` and ``rc_floor`` 32, 64, 112 and 160
below it, with ``qp_init`` 6 and ``qp_max`` equal to ``bpc``. The register
reset values are that set for 960 pixels at 8 bits per pixel.

Damaged data can give a history index past the valid entries, which reads the
midpoint pixel, or a prefix of full length, which the next bit closes whatever
its value. Such groups are always rolled back. From
``QP(g)`` to ``QP(g+1)`` the decoder takes three core cycles, the time of one
group at one pixel per cycle.

Error handling
--------------

Verification and commitment
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chunk is verified when its last word has arrived, it has exactly ``C``
words, and no word of it carried ``link_error``. The slice's verified count is
the number of words of its column's stream, counted from the picture start,
that belong to verified chunks. Decode runs ahead of this check.

The mark of group ``g`` is the index, in the column's stream counted from 0 at
the picture start, of the last word that holds a bit of mux word ``M(g)``::

    mark(g) = slice_start_word + floor((48 * M(g) - 1) / 64)

A pixel is committed, and may be shown, once every chunk of its slice from the
slice's first chunk to the chunk that holds its group's mark has been verified,
and it is rolled back when one of those chunks has failed. Every commit test
also requires the mark to lie before the end of the group's own slice, so a
group never waits for, or is committed by, a chunk of another slice
("Slice overrun"). ``slice_input``
keeps each chunk's result until the commit pointer has passed it, so a failure
in one slice never changes whether another slice commits. The next line may be predicted from pixels that are not yet
committed, because its own bits come later in the stream and are rolled back
with them.

Chunk errors
~~~~~~~~~~~~

When a chunk of column ``s`` fails verification (``link_error`` on any of its
words), the column's commitment stops at the last verified word: every group
whose mark lies at or after that chunk's first word is rolled back. Pixels from
the first rolled-back pixel to the end of its slice are concealed, decoding
resumes at the first chunk of the next slice with rate control, the history and
the funnels restarted, and the chunks in between are received and dropped. The
flag travels with its word and stops commitment within 5 core cycles of the
west port. A pixel cannot be committed earlier than that, because its chunk is
verified only at its last word.

After a chunk error the rest of the slice's words are dropped: words already
in the rate buffer are freed without a read, and words still to come are
discarded on arrival but counted for the chunk length and verification. A
slice is decoded only when every pixel of the previous slice is committed or
concealed, so decoding and concealment never write at the same time. A chunk
error rolls back groups of its own slice only: a failure is matched only by
groups of the slice that holds the failed chunk. A failed chunk that no
group's mark reaches conceals nothing, but it is counted.

Slice overrun
~~~~~~~~~~~~~

The slice's end is the word ``slice_start_word + slice_height * C`` of its
column's stream. A slice overruns at the parse of its first group whose mark is
at or past its end. This can happen in any slice of a picture, when damaged
data that the link did not flag gives sizes that use up the slice's bits early
(past its last word the demux supplies zero words). From that group to the end
of the slice the pixels are concealed, and the next slice decodes from its own
first word with rate control, the history and the funnels restarted, as after
a chunk error. The group and the groups after it are never committed, whether
or not the words that their marks name arrive and verify.

An overrun is counted in the slice decoder's ``OVERRUNS`` counter and sets
``STATUS.OVERRUN`` and ``IRQ_STATUS.OVERRUN`` (doc/interface.rst), so that the
chip can tell it from a chunk error. They are set within 64 core cycles of the
overrunning group's parse, not counting the cycles in which the decoder waits
for the output to release a write line (the cycles that ``WAITS`` counts). The
bound holds because at most eight groups (24 pixels) lie between the parse and
the line writer, which takes a pixel a cycle and changes line at most once in
24 pixels, and the count passes two registers on its way to the status.

The outcome in a slice is decided by position in the stream, from the slice's
own record, and not by which event reaches the decoder first:

=============================================  ===============================
events in one slice                            outcome
=============================================  ===============================
a chunk of the slice failed                    chunk error: rolled back from
                                               the first group whose mark is
                                               at or after the failed chunk;
                                               no overrun is counted
framing lost before the slice's end (the       lost framing: the groups before
verified limit lies before the end)            the limit are kept, the rest of
                                               the picture is concealed; no
                                               overrun is counted
framing lost at or after the slice's end       overrun in this slice; the
                                               framing rule applies from the
                                               next slice on
groups whose marks lie in the next slice,      the overrun's rollback wins over
before the verified limit after lost framing   the "kept" rule of "Length
                                               errors"
a failed chunk in the next slice               no effect on this slice; it is
                                               matched by the next slice's
                                               groups only
=============================================  ===============================

Length errors
~~~~~~~~~~~~~

All chunks have one length, so a wrong length cannot show which column a later
chunk belongs to, and it is taken as lost framing. A length error is a
``link_last`` on a word before the chunk's ``C``-th, or its absence on the
``C``-th word, or a ``link_first`` on a word that does not start the picture.
Then every column keeps the groups whose mark lies before the end of its last
complete chunk, conceals from the first group after them to the end of the
picture, and the router drops words up to the next ``link_first``. A group
kept in this way is still rolled back when a chunk of its slice up to its mark
has failed, and when its slice overran before it ("Slice overrun"). A
``link_first`` inside a picture ends that picture in this way and starts the
next one.

Concealment
~~~~~~~~~~~

A concealed pixel at ``x`` on picture line ``y`` repeats the final pixel at
``x`` on line ``y - 1`` when that line has been written in this picture, and is
the midpoint (512 per output component) otherwise. Repetition needs only the
line directly above, which is final whenever a line is concealed, where an
interpolation between two lines would need the output line as well. Concealment repeats across
slice boundaries, since it reads lines that are already final. Concealed
pixels leave with ``pix_concealed`` high.

Picture boundaries
~~~~~~~~~~~~~~~~~~

A ``link_first`` word is held in the input queue until every column has
committed or concealed every pixel of the previous picture and stepped its ring
until that picture's last line holds the output role, so every picture
delivers all its lines on every stripe. The parameter set is copied when the
picture's ``link_first`` word is taken at the port and stays with that word
while it waits in the queue, and each column loads that copy and clears its
line valid bits at its own picture start. A
picture with no new APPLY before it takes the set applied last.

Architecture
------------

Units
~~~~~

============================  ==============================================
unit                          function
============================  ==============================================
``link_input``                port registers for the link, ready generation
``chunk_router``              word counting, length check, steering, framing
``config_regs``               register port, parameter sets, counters, IRQ
``test_controller``           TAP, memory BIST control, BIST enable register
``slice_decoder`` (each)      one slice column, built from the units below
``slice_input``               rate buffer writes, read, write and verified
                              pointers, word counts, chunk verification,
                              read-ahead of the next slice's first entries
``slice_demux``               mux words from the rate buffer into three funnels
``slice_entropy``             three substream parsers, prefix and suffix
``slice_rate_control``        fullness, padding and the next ``QP``
``slice_reconstruct``         prediction, dequantization, colour history
``slice_lines``               the four-line ring, commitment, concealment
``slice_output``              16-pixel output FIFO to the pixel clock,
                              YCoCg-R to RGB
``mbist_sequencer`` (each)    march test and signature register of one slice
============================  ==============================================

Each slice decoder reconstructs one pixel per core cycle whenever it has data
and a free write line. The reconstruction loop closes in one cycle, and every
term that does not depend on the previous pixel (the line above, the
above-left pixel, the dequantized residual and the history reads) is
registered ahead of it. Parsing and rate control form one loop of three
cycles, size decode and bit sum in the first and the fullness update and a
select among precomputed ``QP`` values in the other two.

Line ring
~~~~~~~~~

Each slice decoder has four line buffers used as a ring with the roles write
line (``n``), prediction line (``n - 1``), line above (``n - 2``) and output
line (``n - 3``). Each role has a valid bit, cleared by reset. At a slice decoder's picture
start the write, prediction and above roles are cleared, while the output role
keeps its bit, because after the drain it still holds the previous picture's
last line. The ring steps only when the write line is complete, the output has
released the output line, and every pixel of the prediction line is committed
or concealed. A rollback therefore reaches only the write and prediction lines,
concealment reads only final lines, and the output line is always final. The
rate buffer alone would not bound the decode lead, since its 128 words are 25
chunks at 48 pixels and 6 bits per pixel. After the last line of a picture the
ring steps three times with nothing written, under the same condition, so that
the last three lines are shown, and the next picture starts only after these
steps, with its line 0 in a buffer that the output has released. Each buffer keeps the width and last-line
flag of the picture whose line it holds, and the output uses those rather than
the parameters already loaded for the next picture.

Concealed pixels always form the tail of a line, because concealment runs to
the slice end and decoding resumes at a line start. Each role keeps the first
concealed pixel of its line, and ``pix_concealed`` is high from there to the
line end, since a stored pixel fills its 32 bits. Line-buffer words are written
whole: when a rollback starts at the second pixel of a word, concealment reads
the word back and keeps its first pixel, and the decoder first writes out a
half-filled word so that the read-back finds it.

These rules come from the Murphi models of the commit protocol and the ring
(``make model``), whose counterexamples are listed with the models.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Throughput is one pixel per core cycle per slice decoder, from a picture's
first reconstructed pixel to its last, slice starts included, not counting
output waits. The status counters measure it: decode cycles run from each
picture's first reconstructed pixel of a slice decoder to its last, and the
bench's figure ``decode_pixels_per_kcycle`` is
``1000 * pixels / (decode cycles - output waits)``, summed over the slice
decoders and rounded down. During a slice the decoder reads the next slice's
first twelve rate-buffer entries in cycles that the link does not use, so the
next slice parses its first group in the cycle after the previous slice ends,
and the reconstruction queue covers that cycle.

For a picture of three lines or more without chunk errors or slice overruns,
whose ``link_first`` word is taken with every earlier picture shown, its source
never holding the link and the pixel stream never held, stripe ``s`` shows its
first pixel (``pix_first``) no earlier than ``3 * W`` core cycles and no later
than ``3 * W + (s + 1) * C + 96`` core cycles plus 8 pixel clock cycles after
the ``link_first`` word is taken. A picture of one or two lines has no lower
bound and meets the same upper bound. A failed chunk or an overrun in the first
lines can delay the first pixel beyond the upper bound.

Every picture ends. For a picture that the link frames correctly (chunk errors
and overruns allowed, no length error), with no reset during it and the pixel
clock running, stripe ``s`` shows its last pixel within

    ``T = 2048 + 64 * L`` core cycles plus ``N + 8 * L + K`` pixel clock cycles

after the picture's last word is taken at the link port. ``N`` is the number of
the stripe's pixels not yet taken at that moment up to the end of the picture,
those of earlier pictures still waiting included, ``L`` the number of those
pixels' lines not yet complete, and ``K`` the number of pixel clock
cycles after that moment in which the stripe holds a pixel with ``pix_ready``
low. The terms follow from the units. A column's backlog is at most the rate
buffer's 128 words, the input queue's 2 and the funnels' 357 bits, about
8,700 bits, which the fullness floor lets the decoder take at no fewer than
6 bits per pixel less one group's spread, so at most 1,536 pixels at one a
core cycle. Concealment writes one pixel a core cycle, and a line change of
the writer takes at most 64 core cycles. The ring's last lines leave at one
pixel a pixel clock cycle with at most 8 idle cycles at each line end. A
picture cut by a reset, or ended by a length error, is exempt.

The supported rate follows from the rate buffer. A column receives one chunk
every ``SLICE_COUNT`` chunk times and consumes ``W * bpp`` bits per line. With
the fullness held between ``rc_floor`` and ``rc_panic`` plus one group, the
rate buffer must hold one chunk plus that spread and the link's turn of the
other columns. At 960 pixels and 8 bits per pixel a chunk is 7,680 of the
8,192 bits, which leaves 512 bits (8 words) of margin, the reason that 8 bits
per pixel is the top of the supported range at that width. The rate buffer's
two ports take a link word (two entries) in one cycle, and the demux reads at
most 0.25 entries a cycle on average at 8 bits per pixel.

Clocks, resets and modes
------------------------

=============  ==========  ====================  ================================
clock          period      uncertainty (s / h)   reaches
=============  ==========  ====================  ================================
core_clk       8.000 ns    0.240 / 0.050 ns      link, router, slices, registers,
                                                 memory BIST, all 15 SRAMs
pixel_clk      11.111 ns   0.333 / 0.050 ns      FIFO read sides, pixel ports
scan_clk_0..3  40.000 ns   1.200 / 0.050 ns      stagger groups 0 to 3
tck            40.000 ns   1.200 / 0.050 ns      test access port
=============  ==========  ====================  ================================

The pixel clock is asynchronous to the core clock. The scan clocks rise at 0,
10, 20 and 30 ns and stay high between 18 and 22 ns. Each stagger group has a
clock mux that selects ``core_clk`` or ``scan_clk_g`` on ``test_mode``. Slice
``s`` is in group ``s`` and the link input and router in group 0. The register
port and the test controller are in the group that no slice takes (group 3 with
three slices, group 1 with four), and so are the pixel-domain registers, whose
own mux selects ``pixel_clk`` or that group's scan clock. Each interface's
registers stay in one group, so that no port is sampled across a group
boundary in shift or capture.

Resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. With ``test_mode`` high the
synchronizer is bypassed, so that scan never resets the design.

===============  ====================  =========================================
reset            minimum length        effect when applied alone
===============  ====================  =========================================
``core_rst_n``   8 core_clk cycles     registers to defaults, decoding stopped,
                 (64 ns)               ``link_ready`` and ``cfg_ack`` low, every
                                       output FIFO held empty until its pixel
                                       side has answered, so each stripe drops
                                       ``pix_valid`` on a pixel_clk edge within
                                       4 pixel_clk cycles, withdrawing a pixel
                                       not yet taken
``pixel_rst_n``  8 pixel_clk cycles    pixel ports idle, every output FIFO held
                 (89 ns)               empty from within 3 core_clk cycles
                                       until the pixel reset has ended, and
                                       each stripe drops its pixels up to the
                                       next picture's first pixel
``trst_n``       2 tck cycles (80 ns)  TAP and memory BIST control to their
                                       defaults, BIST stopped
===============  ====================  =========================================

A pixel reset drops every pixel in the output FIFOs. If the next picture's
first pixel is already in a FIFO, it is dropped too, and that stripe resumes
at the first pixel of the picture after it.

A minimum length covers the two-flop synchronizer of the reset's own domain.
Each output FIFO side learns of the other domain's reset through a two-flop
synchronizer on its own clock and keeps the FIFO empty until the other side
has answered, so either reset may be applied with the other clock stopped.
A stripe stopped by a core reset then counts its 4 pixel_clk cycles from the
pixel clock's restart, and a FIFO emptied by a pixel reset its 3 core_clk
cycles from the core clock's restart. In test mode the synchronizers are
bypassed and the other domain's reset clears a FIFO side at once. No port
accepts a transfer while the logic behind it is in reset, and the internal
reset ends two cycles of the port's own clock after the port reset is
released.

================  =================================  ==========================
mode              case analysis                      clocks
================  =================================  ==========================
``func``          test_mode 0, scan_enable 0, BIST   core_clk, pixel_clk, tck
                  enable 0
``shift``         test_mode 1, scan_enable 1         scan_clk_0..3, tck
``capture``       test_mode 1                        scan_clk_0..3, tck
``mbist``         test_mode 0, scan_enable 0, BIST   core_clk, pixel_clk, tck
                  enable 1
================  =================================  ==========================

Test
----

There are 16 scan chains, four in each stagger group. A chain crosses from one
group (or the pixel tree, which counts as group 3) to another only through a
lockup latch (``sg13g2_dllrq_1``, transparent while the launching clock is
low), and only from group ``g`` to ``g + 1`` or ``g - 1``. A crossing to
``g + 2`` meets the capture edge of the receiving group at the launching
clock's falling edge, so a high time shorter than 20 ns loses a bit; crossings
to ``g + 3``, ``g - 2`` and ``g - 3`` lose or add a bit outright. The
stitcher refuses all of them.

Memory BIST is a March C- test of every macro of a slice, run from the TAP by
one sequencer per slice, all started together. Each sequencer compacts the data
that it reads in a 32-bit multiple-input signature register (the single
signature scheme of "Digital Systems Testing and Design for Testability",
chapter 5, section 5.1) and also compares each read with its expected value.
The TAP reads back a pass or fail flag and the signature of each slice.

Each sequencer tests its rate buffer first (writes on port A, reads on port
B), then line buffers 0 to 3, with the March C- elements up(w0), up(r0, w1),
up(r1, w0), down(r0, w1), down(r1, w0), up(r0), where 0 is a word of zeros
and 1 a word of ones. The signature starts at 0xFFFFFFFF, and each read word
``d`` (for a line buffer the XOR of its two halves) is entered as
``sig = ({sig[30:0], 1'b0} ^ (sig[31] ? 0x04C11DB7 : 0)) ^ d``. Fault-free
memories give the same signature in every slice, which the reference model
computes.

Memories
--------

================================  =====  =====================================
macro                             count  use
================================  =====  =====================================
RM_IHPSG13_2P_256x32_c2_bm_bist   3      rate buffer, 8,192 bits a slice
RM_IHPSG13_1P_512x64_c2_bm_bist   12     line buffers, two stored pixels a word
================================  =====  =====================================

Every macro sits behind a wrapper that ties ``A_DLY`` (and ``B_DLY``) high,
drives the bit masks all ones, and registers the read data in flip-flops
placed at the pins. All clock pins of a macro, BIST clocks included, share the
core clock net of its group.

Floorplan
---------

The block is a rectangle of 3528.80 by 1916.46 um (6.763 mm2, 1.84:1) with
its long side east-west, within the chip's allowance of 7 mm2. The line buffers' pins are all on one long edge, so
every buffer faces its slice's corridor by R0 (pins down) or MX (pins up).

::

   north: register port, test ports, core_clk over the centre channel
   +---+-----------------------+-----+-----------------------+---+
   |   | LB0.0 R0   LB0.1 R0   |     | LB1.0 R0   LB1.1 R0   |   |  row 1
   | W | corridor A west       |  C  | corridor A east       | E |
   |   | slice 0, RB0          |     | slice 1, RB1          |   |
   |   | LB0.2 MX   LB0.3 MX   |     | LB1.2 MX   LB1.3 MX   |   |  row 2
   |   | LB2.0 R0   LB2.1 R0   |     | LB2.2 R0   LB2.3 R0   |   |  row 3
   |   | corridor B: slice 2 across both halves and the centre   |
   |   | RB2 (bottom edge, pins up)                              |
   +---+---------------------------------------------------------+
   west: link beside rows 2 and 3        east: pixel streams beside the corridors

Slices 0 and 1 share corridor A, each in its own half between its two rows of
line buffers. Slice 2's four line buffers stand in row 3, back to back with
row 2, and its logic fills corridor B under them across the whole width. The
register port and the test controller sit in a centre channel from the north
edge down to corridor B, next to all three slices, and the core clock enters
over it. The link input and router are on the west side beside rows 2 and 3,
and the FIFO read sides and pixel outputs on the east edge. Macros keep halos
of 5 um on their pinless sides and 10 um on the pin side and stay on the
manufacturing grid.

A second arrangement, each slice's four line buffers in one row with its
corridor beside it and three rows stacked, gave a die 1% smaller but 10% more
wire on the line-buffer nets, and was not taken.

The outline follows from the placed cell area. Each region's synthesis area
with scan flops, plus 4% for repair (3.6% was measured on the four-slice run),
is divided by 0.62 (run 45):

================  ===============  ==================
region            placed estimate  free area at 62%
================  ===============  ==================
slice 0           768,078 um2      1,238,836 um2
slice 1           761,880 um2      1,228,838 um2
slice 2           763,846 um2      1,232,010 um2
centre logic      165,797 um2      267,415 um2
link and router   28,207 um2       45,494 um2
pixel side        31,779 um2       51,256 um2
================  ===============  ==================

A corridor half is 1588.96 um wide (two line buffers of 794.48 um with their
halos), so corridor A is (1,238,836 + 108,329) / 1588.96 = 847.8 um high,
850.50 um on the row grid, the second term being a rate buffer with its halos.
Corridor B spans 3368.0 um and is (1,232,010 + 108,329) / 3368.0 = 398.0 um
high, 400.68 um on the row grid. The centre channel's logic needs 184 um and
its routing sets 190.08 um, the west channel is 80.16 um and the east channel
40.32 um, both set by routing. The core is 3488.48 by 1871.10 um inside
margins of 20.16 um (x) and 22.68 um (y). Should the die exceed the chip's
allowance, the outline script raises the utilization in steps of 0.1% until
it fits.

RTL freeze
----------

The RTL was frozen at commit 51d8af1. After the freeze an RTL change needs a reason from a report, a review
or a failing test, named in its commit message.

Power grid
----------

The grid uses Metal1 rails, Metal5 horizontal straps between the rails,
TopMetal1 vertical straps and a TopMetal1 and Metal5 ring, with Metal5 straps
crossing each SRAM's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``).
The chip's TopMetal2 grid feeds each rail at five taps, the four corners of the
core and its centre, so the block's supply pins are on TopMetal1 at those five
places and the sign-off configuration names exactly those points as sources.
Static drop is limited to 2% per rail at 1.25 times the heavier of two loads,
the three slices decoding a high-entropy picture at full rate or shift with
every chain toggling each cycle, which is 1.6% at the workload's own power.
Horizontal spreading on Metal5 is the weak direction, so the Metal5 straps are
wide (2.6 um) and dense (15.12 um pitch). Near the taps the Metal1 rails carry
part of that sideways current in parallel with Metal5, so there a Metal5 strap
fills every gap between rails, over 151.2 um around the centre tap and 75.6 um
along the north and south core edges. The ring's Metal5 sides are 7 um wide and
its TopMetal1 sides 5 um. The corner taps are 5 by 5 um and the centre taps
6 by 15.12 um along their straps. Every grid segment and via array must stay
within the technology LEF's current limits at 1.25 times the heavier load.

Clock trees
-----------

The core clock enters at the north-centre pin and runs on upper metal with a
wide non-default rule to the four group muxes, each placed at the centroid of
its group's logic, and a tree below each mux reaches the registers, the clock
gates and the macros' clock pins. The insertion delay is at most 3.0 ns to
every register and macro clock pin at every corner, budgeted as 1.0 ns from the
pin to the muxes and 2.0 ns below them. The kit's fanout limit of 8 applies to
clock nets too. The pixel tree starts at the east pin and stays on the east
side, at most 2.7 ns. In test mode each scan clock reaches its group mux, and
``scan_clk_3`` the pixel mux too, over a trunk of full-drive buffers that
timing repair leaves alone, so that the pixel tree under ``scan_clk_3`` keeps
close to group 3's core tree, against whose mean arrival the pixel ports are
timed in shift and capture. Hold on those ports is met by the trees, not by
delay cells, which would take the setup slack of the same paths in the
functional mode. The SRAMs' slow-corner clock-to-output of 6.42 ns
(512x64) and 5.25 ns (256x32) leaves about 0.7 ns of the 8 ns period for the
line buffers' read path, so their read data is registered at the pins, and the
fast-corner hold at their inputs (0.34 ns address, 0.41 ns data) is met with
delay cells near the pins.
