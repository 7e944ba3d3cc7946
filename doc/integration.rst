Nosing-CMB integration notes
============================

Nosing-CMB is placed once per optical port of the node controller, between the
coherence engine to the north and the PHY to the south. It is one flat block,
``nosing_cmb``, with 48 SRAM macros inside and no level below it. These notes
give what the chip needs to place, connect, time and power it. The ports and
their behaviour are in the interface document, and the design behind them in
the specification.

Figures come from run r22, the release run of release 1.10 named in the
release notes, unless a paragraph names another run. Release 1.5 is the
1.25 GHz speed grade. Its outline, pins, port budgets, supplies and the link,
lane and credit clocks are release 1.4's, so it drops into the same slot.
Release 1.6 adds the wide-payload derivative, which the last section but two
describes, for the same slot. Release 1.7's interface states when each port
acts after a reset release (Resets, Release timing) and which ``crx_ack``
strobes after a credit release are counted, both as the block has always
behaved. Release 1.8 gives the derivative a cell name of its own and builds
both layouts again; the pins, budgets and behaviour at the pins are release
1.7's, except that a batch closed after a dry link is no longer a buffer that
opened in the same cycle (interface, Batches). Release 1.9 keeps the pins,
budgets and outline and changes four behaviours at the ports: the first header
beat of a batch carries bit 2 (PHY receiver below), a ``TIMEOUT`` write applies
to open buffers, the link side takes a link reset on one edge in every region,
and the dry-link close after a stall needs 6 held buffers, not 16. Release
1.10 keeps all of that and changes only which batches a dry link closes after a
fence (interface, Batches), so that fences over few busy destinations keep the
link rate. The full rate with fences needs epochs of 8 payload beats or more
(64 or more with one busy destination, and messages of 3 beats or more on
average with over 16), and the interface (Batches) lists what the link
carries outside that scope.

Outline and pins
----------------

The die is 484.272 x 125.280 um (60,670 um2), with the core 0.864 um in from
the east and west edges and 2.16 um in from the north and south edges. Every
signal pin sits on the die edge, and the LEF abstract gives each pin's shape.

=================================== ======= ================================= ======== ==========
Pins                                Edge    Place along the edge (um)         Layers   Pitch (um)
=================================== ======= ================================= ======== ==========
ingress and completion              north   x 202.5 to 281.8                  M5, M7   0.223
lane 0                              south   x 40.7 to 114.1                   M5, M7   1.08
lane 1                              south   x 150.5 to 223.9                  M5, M7   1.08
lane 2                              south   x 260.3 to 333.8                  M5, M7   1.08
lane 3                              south   x 370.2 to 443.6                  M5, M7   1.08
``lnk_clk``, ``lnk_rst_n``          south   x 241.1 to 242.1                  M5, M7   1.08
credit return                       south   x 464.4 to 483.8                  M5, M7   1.08
``core_clk``, reset, scan           west    y 5.6 to 35.9                     M4, M6   0.864
=================================== ======= ================================= ======== ==========

Neighbouring pins alternate between the two layers of their edge. Each lane's pins run from ``ftx_data<n>[0]`` westmost, with ``ftx_clk<n>`` in
the middle of the 64 data pins and ``ftx_ctl<n>`` at the east end, so that a
lane faces its PHY receiver. The north pins run ``in_data[127:0]``,
``in_hdr``, the four handshake pins, ``cpl_data`` and ``in_data[255:128]``
from west to east. ``lnk_clk`` stands between lanes 1 and 2, and the credit
pins east of lane 3. The block routes signals on M1 to M7 and leaves M8 and M9
to the chip.

Clocks
------

============== ============ ========================== =====================================
Clock          Frequency    Source                     Relation
============== ============ ========================== =====================================
``core_clk``   1.25 GHz     node PLL, west pin         asynchronous to the other two inputs
``lnk_clk``    1.0 GHz      PHY transmit PLL, south    asynchronous to the other two inputs
``crx_clk``    500 MHz      PHY, with the credits      asynchronous to the other two inputs
``ftx_clk<n>`` 1.0 GHz      ``lnk_clk``, one per lane  lane n's data, edge in the bit's middle
============== ============ ========================== =====================================

Every crossing between the three input clocks is inside the block, behind
synchronizers, held-value handshakes and the lane FIFOs, so the chip needs no
timing between them. It should declare them asynchronous, as the block's SDC
does.

``core_clk`` is timed at 0.798 ns, 2 ps under 0.800 ns (specification, Speed
grade of 1.25 GHz), with 26.8 ps of setup uncertainty. A PLL at exactly
0.800 ns is covered, since its period is longer. The block's models are written at 0.798 ns.
``core_clk`` reaches its registers and macro clock pins 296 to 333 ps after the
pin at SS, and ``lnk_clk`` 127 to 168 ps after its pin. Each
forwarded clock is ``lnk_clk`` inverted at the leaf that clocks its lane's
launch flops, so its rising edge falls in the middle of the bit at the pins.
Two delay cells after each lane's clock inverter stand for the launch flops'
clock-to-output. The lane clocks leave within 12.0 ps of each other at SS, well
inside the 150 ps that the PHY allows, and the PHY deskews the rest. The per-lane table in the
documents gives each bit's offset from its clock at SS and FF.

Latency
-------

Without contention the first header beat of a batch reaches the lane pins at
most 7 core cycles and 5 link cycles after the core edge that registers its
close: 10.586 ns at 1.25 GHz (11.25 ns at 1.12 GHz). The worst case of the
specification's budget is 9.66 ns, when a synchronizer resolves a cycle late.
The testbench measured 9.58 ns from the edge that accepts the closing beat
over its sweep of the link phase (runs r16 to r21, both designs).

Port budgets
------------

=============================== =============================================== ======================================
Ports                           Budget at the pins                              What the neighbour must give
=============================== =============================================== ======================================
``in_*``, ``cpl_ready``         input delay 360 ps, hold 0                      launch from a ``core_clk`` register
``in_ready``, ``cpl_*``         output delay 400 ps, hold 0                     capture in a ``core_clk`` register
``ftx_data<n>``, ``ftx_ctl<n>`` valid 400 ps either side of ``ftx_clk<n>`` rise capture on ``ftx_clk<n>``, 10 fF a pin
``crx_credit``, ``crx_ack``     valid 800 ps either side of ``crx_clk`` rise    launch on ``crx_clk``
=============================== =============================================== ======================================

The north budgets count from the mean ``core_clk`` arrival at the block's
registers, so they assume that the coherence engine's port registers see
``core_clk`` at that time. The block's own port registers stand within 35 ps
of the mean. Inputs
are timed with a driver of ``BUFx4`` strength and outputs with 5 fF, except
the lane outputs with 10 fF.

Resets
------

``core_rst_n``, ``lnk_rst_n`` and ``crx_rst_n`` are asserted asynchronously and
released inside the block through a synchronizer on each domain's own clock.
Each must stay asserted for at least 16 ns with every clock running. They may
be asserted in any order and together, and a reset of one domain alone is
allowed at any time; the interface document gives what each one drops and
keeps, and when each port acts after the release.

The PHY's credit count must restart from its free space when ``crx_rst_n`` is
released. The block clears its sent count while ``crx_rst_n`` is asserted and
at no other time. Up to five beats launched just after the assertion still
reach the PHY, and the 16 ns minimum length lets them arrive before the
release, so the restarted count already allows for them.

Scan
----

The block has 16 chains with their own ports: ``scan_in[15:0]`` and
``scan_out[15:0]`` on the west edge. Chains 0 to 13 hold ``core_clk`` flops,
chain 14 ``lnk_clk`` flops and chain 15 ``crx_clk`` flops, so each chain shifts
on the clock of its domain, at 100 MHz. ``scan_mode`` at 1 lets the reset pins
through the reset synchronizers, and ``scan_en`` at 1 shifts and turns the clock
gates on through their test enable. The scan flops are ``SDFH`` cells with one
inverted output, so a chain inverts some bits; the chain order and inversions
are those of the netlist. Both test controls must be 0 in functional
operation. The ``shift`` mode's SDC times the chains and, from release 1.3,
``scan_en`` too. The tester drives the three clock pins from its one shift
clock, and ``scan_en`` may change from 0.40 ns to 3.0 ns after that clock's
rising edge at the clock pins, in both directions, so that it can fall for a
capture cycle and rise again between two shift edges. Earlier than 0.40 ns a
change can pass the enables that lie near the ``scan_en`` pin before their
clock has arrived. ``scan_mode`` stays static for the whole test. Every macro and register clock gate
passes the clock while ``scan_en`` is 1, so a shift also clocks the memory
macros with whatever their enables show.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, and is timed at SS (0.63 V,
100 C) and FF. Its grid has
rails on M1 and M2 and straps on M5, M6 and M7. The M7 straps, 0.544 um wide on
a 10.8 um pitch, are the supply pins, and the chip's grid joins them from M8.
Static drop inside the block in the workload was 1.57% on ``VDD`` and 1.28% on
``VSS``, of the 3% that each rail may lose, so about 1.4% is
left for the chip's grid above M7. Power in the workload was 139.3 mW at
1.25 GHz (141.5 mW at 1.12 GHz in release 1.4, with a shorter workload run), of
which the spare cells, whose flops and clock gates are clocked at every edge,
take about 0.26 mW. The 885 um2 of decap cells beside the clock tree, the lane launch
flops, the macro pin drivers and the arbiter give about 13 pF between the
rails, and leak about 0.04 uW by the kit's transistor models. The power rests
on the macros' estimated power (1.0 mW for a payload macro, 0.6 mW for
a descriptor macro and 0.3 mW for a lane FIFO macro) and on their Liberty,
which charges each clock edge whatever the enable. Every macro clock is gated
(specification, Clock gating), so a macro draws its clock power only in a cycle
that accesses it.

Views
-----

``make views`` builds the hand-off views from the routed database of the same
checkout, into ``build/views/``.

================ ================== ====================================================
View             Corner, mode       Notes
================ ================== ====================================================
GDS                                 the kit's cells merged; the SRAM macros have no
                                    layout in the kit and stay empty cells
LEF abstract                        pins and M1 to M7 obstructions, in ``views/``
Liberty          SS, FF; ``func``   in ``views/``; ``core_clk`` at 0.798 ns
Liberty          SS, FF; ``shift``  in ``views/``; ``scan_en`` timed from release 1.3
Netlist                             with and without supply pins
SPEF                                one extraction, read at both corners
SDC              ``func``,          as signed off, standing alone
                 ``shift``
================ ================== ====================================================

PHY receiver
------------

From release 1.9 the first header beat of every batch carries bit 2 of
``ftx_ctl<n>``, which before marked only a batch's last payload beat. A
receiver starts a batch at a header beat with bit 2 and discards a batch that
it was still receiving there, which happens only after a reset (interface,
Link beats). A receiver built to release 1.8's text, which took bit 2 as the
end of a batch alone, must change, since a reset that cut a batch right after
a header beat left nothing at the pins to mark where the next batch began.

Software
--------

From release 1.2 a configuration write to ``ERROR`` (0x006) sets its length
and address error counts to 0, whatever the write data, and no longer counts
as an address error (interface, Configuration). Software that samples the
counts in service can restart them with that write instead of a core reset,
which would also drop every buffer, batch and setting. Errors of beats
accepted after the write count from 0, and a read accepted after it returns
only those. Writes to ``ID``, ``ACK_COUNT``, ``MSG_COUNT``, ``BATCH_COUNT``
and unlisted addresses still count as address errors. Nothing else changed at
the ports, pins, outline or views' interface, so a chip built around release
1.1 takes release 1.2 as it stands. Release 1.3 changes nothing that software
sees.

From release 1.4 both error counts stop at 0xFFFF and hold there until a write
to ``ERROR`` clears them. A read of 0xFFFF means 65,535 errors or more, where
earlier releases wrapped to 0 and read as few errors. A read accepted while an
error is still on its way to a count at 0xFFFF returns 0xFFFF, never 0.
Software that computes the errors between two samples as a difference must
treat 0xFFFF as a saturated value, and clears the counts with a write to
``ERROR`` after reading them. Release 1.4 is a metal-only change of release
1.3, so its ports, pins, outline, clock trees and views' interface are release
1.3's.

Scan patterns must be generated again for release 1.4. The two new flag
registers are spare flops outside the scan chains, and a pattern of release 1.3
that captures an error event while bits 15 to 1 of a count were set in the
cycle before expects a different count. From release 1.5 the flags are
ordinary registers on the scan chains, and the chains' order follows the new
layout, so patterns are generated again for release 1.5 too. Nothing else that
software sees changes in release 1.5. Values that count core cycles
(``TIMEOUT``) are 10.6% shorter in time at 1.25 GHz: the reset value of 1,024
cycles is 817 ns instead of 914 ns.

From release 1.9 a ``TIMEOUT`` write applies to the buffers already open: a
buffer older than the new value closes a few cycles after the write, and a
write of 0 stops the age closes of every open buffer. Up to release 1.8 a
write reached a destination only at its next open.

Wide-payload derivative
-----------------------

``nosing_cmb_wide`` (release 1.6) is the same block with its payload in 16
``fakeram_256x128`` macros instead of 32 ``fakeram_256x64``, for the same slot.
Everything in the sections above holds for it, except what this table gives.

=================================== ========================== ==========================
Item                                Release 1.5                Derivative
=================================== ========================== ==========================
SRAM macros inside                  48                         32
Payload macros                      32 ``fakeram_256x64``      16 ``fakeram_256x128``
Estimated power a payload macro     1.0 mW                     2.0 mW
Power in the workload               139.3 mW                   128.0 mW
Static drop, VDD and VSS            1.57%, 1.28%               1.57%, 1.28%
``core_clk`` insertion at SS        295.7 to 333.2 ps          284.7 to 314.2 ps
Decap                               885 um2                    900 um2
=================================== ========================== ==========================

The outline, pins, port budgets, clocks, latency, resets, supplies and the
LEF abstract are release 1.5's. In releases 1.6 and 1.7 the derivative's LEF
is byte for byte the same file. Its Liberty models have the same pins and
arcs, with the derivative's own figures, and its per-lane table is
``doc/lane_table_wide.rst``. The derivative's scan chains follow its own
layout, so its scan patterns are its own. Software sees no difference: both
read the same ``ID`` (64 buffers, depth 32).

Cell names
~~~~~~~~~~

From release 1.8 each design has a cell of its own, so a chip library can hold
both. The derivative's top module ``nosing_cmb_wide`` has the ports of
``nosing_cmb`` in the same order and holds the batcher as ``u_core``, so every
instance path inside it starts with ``u_core.``. Release 1.5 keeps its name and
its paths.

==================  =======================================  ============================================
View                Release 1.5                              Derivative
==================  =======================================  ============================================
Folder in the tree  ``views/``                               ``views/wide/``
Cell, GDS top cell  ``nosing_cmb``                           ``nosing_cmb_wide``
LEF                 ``nosing_cmb.lef``                       ``nosing_cmb_wide.lef``
Liberty             ``nosing_cmb_func_ss.lib`` and so on     ``nosing_cmb_wide_func_ss.lib`` and so on
Netlists, SPEF      ``nosing_cmb.v``, ``.pg.v``, ``.spef``   ``nosing_cmb_wide.v``, ``.pg.v``, ``.spef``
SDC                 ``nosing_cmb_func.sdc``, ``_shift.sdc``  ``nosing_cmb_wide_func.sdc``, ``_shift.sdc``
Instance path       ``u_link.g_lane[0]...``                  ``u_core.u_link.g_lane[0]...``
==================  =======================================  ============================================

The derivative's abstract keeps release 1.5's outline, pins and obstructions
under its own macro name. ``make views`` fails when any view names another
cell.

A chip built around the derivative of release 1.6 or 1.7 must change the
following to take release 1.8:

- The instance of the block names the module ``nosing_cmb_wide``. Its ports
  and their order are unchanged.
- The LEF, Liberty and GDS files are read under their new names, and the GDS
  top cell is ``nosing_cmb_wide``.
- Every SDC, script or ECO that reaches inside the block adds ``u_core.`` to
  its instance paths, for example
  ``u_core.u_link.g_lane[0].u_lane.u_clock_invert.u_cell``. Constraints on
  the block's pins alone are unchanged.

In releases 1.6 and 1.7 the views of both designs name the cell
``nosing_cmb``, so a chip library holds one design at a time. The LEF
abstracts are the same file, and a design is told by its other views:

======================  ==============================  ==============================
View                    Release 1.5                     Derivative
======================  ==============================  ==============================
Folder in this tree     ``views/``                      ``views/wide/``
Netlist and GDS         32 ``fakeram_256x64`` under     16 ``fakeram_256x128`` under
                        ``g_bank[b].g_lane[n]``         ``g_bank[b].u_payload``
SHA-256, func SS model  ``ec1b0179...``                 ``e42f1add...``
======================  ==============================  ==============================

A netlist with a ``fakeram_256x128`` instance is the derivative's, and the
Liberty models must come from the same folder as the netlist and GDS.

Estimates
---------

- The SRAM macros have typical-only Liberty, so every path into or out of a
  macro is timed at SS and FF with typical macro figures. The lane outputs and
  the credit inputs do not pass through a macro, but their clocks' timing in
  the block models rests in part on the FIFO macros' read timing.
- The macros' power and their part of the static drop are the estimates above.
- The DRC deck ran on a sample of the die's windows.

Open items
----------

The release notes list every open item with its figure and reason.

