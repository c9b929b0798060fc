Integration notes
=================

``hawkfish_dsc`` is delivered as one hardened block with ``SLICE_COUNT`` = 3.
The chip top sees its GDS, LEF, Liberty views at the slow, typical and fast
corners, the routed netlist, the parasitics and the constraints of its four
modes. ``make handoff`` builds them from the committed sources into
``build/handoff/``. The figures of pins, supply taps, insertion delays and
chains are in the generated "Integration tables" document, taken from the
views of the release layout.

Release 1.1 added the slice overrun (specification, "Slice overrun"):
``STATUS.OVERRUN``, bit 4 of ``IRQ_STATUS`` and ``IRQ_ENABLE`` (OVERRUN, which
drives ``cfg_irq`` like the other four), and the 16-bit ``SLICEn_OVERRUNS``
counters at ``0x118 + 0x20 * s``. Software tells an overrun from a chunk error
by these bits, since a slice whose outcome is a chunk error or lost framing
counts no overrun.

Release 1.2 changes what the ports show in a few places, each given in the
interface description: a picture takes the parameter set armed when the port
took its ``link_first`` word, ``PICTURE_DONE`` comes once every slice decoder
has stepped its ring until the picture's last line holds the output role (so
back-to-back pictures leave the stripes idle for 1.3 to 1.5 line times at each
boundary), a core reset stops each stripe on a ``pixel_clk`` edge within 4
cycles, and ``link_ready`` also falls while a flagged word would fail a third
chunk of its column.

Release 1.3 keeps release 1.2's RTL in a new layout. The die is 3528.80 by
1916.46 um, 113.40 um taller than before, so the pins of the west and east
edges, the north edge's pins and the supply taps move. A top must take the new
LEF, views, routed netlist and parasitics, and place the block again.

Views
-----

=====================================  ============================================
file in ``build/handoff/``             content
=====================================  ============================================
``hawkfish_dsc.gds``                   the block's GDS with the SRAM macros' GDS
                                       merged in; each macro is checked to be placed
                                       as often as in the layout, with the kit's
                                       outline and layers
``hawkfish_dsc.v``                     routed netlist with the physical cells (fill,
                                       decap, tap, antenna diodes) and supplies, for
                                       the chip's LVS
``hawkfish_dsc_sim.v``                 routed netlist without them, for simulation
``spef/hawkfish_dsc_{slow,typ,fast}``  parasitics from OpenROAD's extractor with the
``.spef``                              kit's rules and cut resistances, capacitance
                                       +12% at slow and -12% at fast, as sign-off;
                                       every value is written under ``*C_UNIT 1 PF``
                                       and a comment above the unit names the corner
``sdc/hawkfish_dsc_<mode>_<corner>``   one SDC a mode (func, shift, capture, mbist)
``.sdc``                               and corner (slow, typ, fast), written from
                                       the final layout: port delays referred to
                                       the register nearest that corner's mean
                                       clock arrival, exceptions and case analysis
                                       kept, each with its reason as a comment
``hawkfish_dsc.lef``                   abstract: size, every pin with its layer and
                                       place, the supply taps on TopMetal1,
                                       obstructions by layer up to TopMetal1
``hawkfish_dsc_func_{slow,typ,fast}``  timing abstracts of the functional mode:
``.lib``                               setup and hold at inputs, clock to output,
                                       pin capacitances, clock insertion delay
``hawkfish_dsc_shift_{slow,fast}``     the same for the shift mode
``.lib``
=====================================  ============================================

The port budgets of the specification are measured from the clock arrival at
a register of the block, and sign-off takes the register nearest the mean
arrival at each corner, so the register and with it the port delays differ
between corners. That is why the SDC comes once a mode and corner. Two checks
read the files as a chip timer would. ``make handoff-sdc-check`` reads each SDC
alone on the layout and must give every path group's worst slack of its session
within 1 ps. ``make handoff-spef-check`` reads the routed netlist, one mode's SDC
and one corner's SPEF alone, in OpenROAD's timer with the platform's
standard-cell Liberty (revision 0.1.3) as sign-off, and must give sign-off's
worst setup and hold slack of every mode at the slow and fast corners within
1 ps. It refuses a file whose units IEEE 1481 does not allow before reading it.

The LEF and the five Liberty views are also committed under ``views/``, and
sign-off rebuilds them and holds them equal to the committed copies. Each
Liberty view is written in a session of its own with one corner loaded, from
the mode's constraints without the ports' driving cells.

``make abstract-check`` compares the built views of the functional and
shift modes with the routed block. For each mode a wrapper with a register on
every port, at the port budgets and with the block as its LEF and Liberty
view, is timed against the flat block on sign-off's parasitics, for setup at
the slow corner and for hold at the fast one. Every port that the flat block
times must be timed through the view on the same clock, with a slack within
2% of that clock's period (0.160 ns on ``core_clk``, 0.222 ns on
``pixel_clk`` and 0.800 ns on ``tck`` and the scan clocks), and every clock of
the mode must time at least one compared port. Ports under a path delay
exception are not compared, and in shift a reset is compared on the stagger
group where its slack is least, because its paths to the other groups are under
an exception. The results on the release layout:

==========  ==============  ==============================  ==============================
mode        ports compared  largest setup difference, view  largest hold difference, view
                            less flat, slow                 less flat, fast
==========  ==============  ==============================  ==============================
functional  255             +0.063 ns (``link_data[59]``    -0.036 ns (``cfg_wdata[29]``
                            on ``core_clk``)                on ``core_clk``)
shift       290             +0.071 ns (``scan_in[11]`` on   -0.069 ns (``scan_in[11]`` on
                            ``scan_clk_2``)                 ``scan_clk_2``)
==========  ==============  ==============================  ==============================

The 290 ports of the shift mode are every chain's ``scan_in`` and
``scan_out``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, both resets and the 252
functional ports that carry the test budget. ``make abstract-check-case`` and
``make abstract-check-shift-case`` scale one arc by 1.5 in a copy of the slow
view (the setup of ``link_valid``, and the clock to output of ``scan_out[5]``)
and must fail on that port.

Clocks
------

=============  ===========  =============================================
clock          period       notes
=============  ===========  =============================================
core_clk       8.000 ns     north edge, centre; insertion delay at most
                            3.0 ns to every register and macro clock pin
pixel_clk      11.111 ns    east edge; insertion delay at most 2.7 ns;
                            asynchronous to core_clk
tck            40.000 ns    north edge
scan_clk_0..3  40.000 ns    north edge; rising at 0, 10, 20 and 30 ns; high
                            time between 18 and 22 ns
=============  ===========  =============================================

The chip's clock tree should balance ``core_clk`` against the link layer and
the register master with the block's insertion delay, and ``pixel_clk``
against the timing controller. Port budgets count from the mean clock arrival
at the block's port registers, so the chip's timing should use the block's
Liberty views, which carry that arrival.

Ports and budgets
-----------------

The link and register ports are timed on ``core_clk`` with 3.6 ns and 4.0 ns
outside the block, and the pixel streams on ``pixel_clk`` with 4.4 ns. Every
input and output is registered at the block edge, and ``tdo`` changes on the
falling edge of ``tck``. The test ports carry 16 ns. In shift and capture every functional port
is held to 16 ns and timed against the clock of the stagger group that holds
its register: the link against ``scan_clk_0``, the register port and the pixel
streams against ``scan_clk_3``.

The link layer must flag lost or damaged data with ``link_error``. A chunk
lost whole with correct ``link_last`` flags cannot be detected by the block.

Resets
------

Each reset may be applied alone. The minimum lengths are 8 core clock cycles
for ``core_rst_n``, 8 pixel clock cycles for ``pixel_rst_n`` and 2 tck cycles
for ``trst_n``, with the clocks running. After a pixel reset every stripe
restarts at the next picture's first pixel, so the timing controller should
wait for ``pix_first`` on each stripe. The tester holds every reset inactive
through shift and capture.

Test
----

The block has 16 scan chains, ``scan_in[4g+i]`` to ``scan_out[4g+i]`` for
chain ``i`` of stagger group ``g``. Group 0 holds slice decoder 0 with the link
input and router, group 1 slice decoder 1, group 2 slice decoder 2, and group 3
the register port, the test controller and the pixel side. Chains cross to a
neighbouring group only through lockup latches (``sg13g2_dllrq_1``,
transparent while the launching clock is low). ``scan_out`` is low outside
test mode. The TAP registers are not scanned. Each chain's length and the
groups that it passes are in the integration tables.

Scan protocol:

- Hold ``test_mode`` high through shift and capture, and every reset
  inactive; with ``test_mode`` high the reset synchronizers are bypassed.
- The four scan clocks run at 40 ns, rising at 0, 10, 20 and 30 ns for groups
  0 to 3, each high for 18 to 22 ns. Shift is timed at a high time of 22 ns
  and simulated at 18 and 22 ns (``make scan-shift``). A shorter high time
  than 18 ns can lose a bit at a crossing from group ``g`` to ``g + 1``.
- Shift with ``scan_enable`` high, as many cycles as the longest chain has
  flops; capture with ``scan_enable`` low and one pulse on each scan clock in
  the same stagger order.
- ``scan_in`` and ``scan_out`` carry 16 ns outside the block and are timed
  against the clock of the group that holds their chain's first and last flop.

Memory BIST runs from the TAP with ``test_mode`` low and the clocks running:

1. Reset the TAP (``trst_n`` low for at least 2 tck cycles, or five tck cycles
   with ``tms`` high) and go to Run-Test/Idle.
2. Shift MBIST_CTRL (instruction 0x4) with SELECT and the slice mask set
   (0xF2), then again with RUN set as well (0xF3).
3. Wait at least 23,040 core clock cycles, then read MBIST_STAT (0x5) until DONE
   (bit 0) is set. Bit 1 is set if any slice failed, and bit ``4 + s`` if
   slice ``s`` failed.
4. Shift MBIST_SIG (0x6, 128 bits) out: slice ``s``'s signature is bits
   ``32s + 31`` to ``32s``. The fault-free signature of every slice is
   0x4C040072.
5. Shift MBIST_CTRL to 0x00 to give the memories back to the decoder.

The decoder must be idle during the test, and the memories' contents are lost.
Clearing SELECT stops a test, which then never reports DONE, and ``trst_n``
stops it too. A stuck read data bit planted in one line buffer of slice 1
gives MBIST_STAT 0x23 and slice 1 the signature 0x4AC3B8E5 while slices 0 and
2 keep 0x4C040072, on the RTL and on the final netlist (``make mbist-fault``,
``make mbist-fault-netlist``).

Power
-----

The block's supply pins are on TopMetal1 at five places per rail, the four
corners of the core (5 by 5 um) and its centre (6 by 15.12 um along the
strap), where the chip's TopMetal2 grid must connect. The static drop limit of
the block is 1.6% of the supply at its own workload's power, which is 2% at
1.25 times the heavier load. The chip's own grid drop comes on top of this.
The block's own share, with the chip's grid taken as ideal at the five taps:
1.01% on VDD and 1.03% on VSS at the functional workload's 187.94 mW, and
1.01% and 1.06% at the shift workload's 180.44 mW (sign-off run 49 on release
1.3's layout, and ``make shift-ir`` on it), against the block's limit of 1.6%. The supply taps' places
are in the integration tables.

``make current-density`` holds every grid segment and via array of both rails
to the technology LEF's current density limits at 1.25 times the load. On
release 1.3's layout (run 49's currents) the worst segment is a VSS Metal1
segment beside the south-east tap, at 96.2% of its limit in the functional
workload and 89.8% in shift. The grid solver gives each cell
supply pin a node of its own, tied to every shape of the pin, and writes no
current for those ties, so where two cells' pin fingers overlap across a rail
its Metal1 segments carry a row current that leaves its nodes out of balance.
Those segments are judged on the rail's current between its via stacks,
computed from the solver's voltages and the rail's resistance (run record
"Current density at the cells' pin fingers"). The chip's grid sees none of
them.

What the abstract leaves out
----------------------------

- Paths inside the block. The Liberty views hold the port arcs and checks, the
  pin capacitances and the clock tree paths; the crossings between
  ``core_clk``, ``pixel_clk`` and ``tck`` are closed inside the block and do
  not appear.
- The capture and mbist modes. Capture uses the shift mode's port budgets and
  clocks, and mbist the functional mode's, so the chip times them with the
  shift and functional views, except ``scan_enable`` in capture (below). The
  SDC of each mode is in the hand-off.
- Power and signal integrity: the views carry no leakage, internal power or
  noise data. The block's power is in the sign-off record.
- Wiring over the block: the LEF obstructs every layer up to TopMetal1 over
  the whole block, its pins included, so the chip routes over it on
  TopMetal2 alone. The router still reaches each pin from outside the block
  on the pin's own layer: ``make abstract-route-check`` places a register
  outside each of the 301 signal pins in a die 96 um wider and 91 um taller
  than the block, routes the top from Metal2 to TopMetal2 with the flow's
  tracks and layer settings, and finds every pin reached, no router or DRC
  marker at the block edge and no top wire over the block. Each top net also
  touches the block's drawn pin of its name in the GDS and no other.
- The scan chain order, which is in ``build/flow/.../functional/scan_chains.txt``
  and in the chain table of the integration tables, not in the views.
- Path delay exceptions at the ports, which a Liberty view cannot hold. The
  views carry other arcs in their place, or none, as below.

The resets, ``scan_in`` and ``scan_enable`` are bounded by path delay
exceptions in the block's constraints in some modes. Their bounds, and the arcs
that the committed views carry for them, which are the same at the slow and the
fast corner:

================  ==========  ====================================  ==================================
port              mode        bound in the block's constraints      arcs in the views
================  ==========  ====================================  ==================================
``core_rst_n``    functional  8 ns from the port to the             setup against ``core_clk``, no
                              synchronizer and the test bypass,     hold arc
                              with the clock latency ignored, no
                              hold check
``pixel_rst_n``   functional  8 ns, as ``core_rst_n``               setup against ``pixel_clk``, no
                                                                    hold arc
``trst_n``        functional  8 ns, as ``core_rst_n``               setup against ``tck``, no hold arc
``scan_in``       functional  24 ns from ``tck`` (16 ns outside     setup against ``core_clk``, no
                              and 8 ns inside) with the clock       hold arc
                              latency ignored, no hold check
``core_rst_n``,   shift       16 ns against each scan clock, and    setup and hold against each of
``pixel_rst_n``               40 ns between stagger groups with     ``scan_clk_0..3``
                              the clock latency ignored
``trst_n``        shift       16 ns against ``tck``                 setup and hold against both edges
                                                                    of ``tck``
``scan_in``       shift       16 ns against the clock of the        setup and hold against that clock
                              chain's group
``scan_enable``   capture     16 ns against each scan clock, and    none
                              40 ns between stagger groups with
                              the clock latency ignored
================  ==========  ====================================  ==================================

In the functional views each of these bounds has become a setup check against
one clock at the pin, with no hold arc. That check applies only where the chip
releases the port from a register on the same clock, and it times the path as
an ordinary path of that clock, not against the 8 ns bound. A reset driven from any other source, or ``scan_in`` driven from the
test controller on ``tck``, is timed against nothing through the functional
views. The chip must apply the bounds of the block's constraints to these
paths itself (8 ns for each reset and 24 ns from ``tck`` for ``scan_in``, with
the clock latency ignored and no hold check).

In the shift views the resets are related to all four scan clocks. The chip
must bound the paths between stagger groups through ``core_rst_n`` and
``pixel_rst_n`` by 40 ns with the clock latency ignored, as the block does, or
it times a reset launched on one group against the next group's edge 10 ns
later. ``trst_n`` and ``scan_in`` carry ordinary arcs at their 16 ns budgets in
shift, and ``make abstract-check`` compares them with the flat block.

No view carries an arc for ``scan_enable`` or ``test_mode``. Both are held by
case analysis in the functional and shift modes, and the capture mode, in
which ``scan_enable`` switches, has no view of its own. ``test_mode`` is static
under the tester, but the chip must time ``scan_enable`` in capture without the
views, to the block's budget against each scan clock (at most 16 ns after the
edge and not before it) and 40 ns between stagger groups with the clock latency
ignored, as the hand-off's capture SDC states.
