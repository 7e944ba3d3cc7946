r06: routed design on extracted wires
=====================================

The second routed run changed five things after r05 and then met setup and hold in the
sign-off timing run at every corner and in both modes. The RTL was the working copy of the
time, with the changes to ingress, config, the write queues and the bank ends that were not
yet committed.

.. image:: r06_routed/final.png

Results
-------

======================================= ===================== =====================
Item                                    r05                   r06
======================================= ===================== =====================
stage reached                           GDS                   GDS
synthesized cells                       60,706                61,350
setup, sign-off (func, SS / TT / FF)    not run               +16.8 / +34.5 / +41.0 ps
hold, sign-off (func, SS / TT / FF)     not run               +29.6 / +19.3 / +11.7 ps
hold, sign-off (shift, FF)              not run               +11.7 ps
setup, flow at the final stage (SS)     +19.0 ps (no wires)   +4.2 ps
hold, flow at the final stage (FF)      -13.9 ps (no wires)   +11.7 ps
global route overflow                   0 at the end          0 at the end
router DRC markers                      23 (M4)               23 (M4)
design area, utilization                not recorded          37,515 um2, 64%
hold buffers (trees, routes, ECO)       not counted           4,635, 2,512, 2,170
SLVT share                              not measured          3.7%
======================================= ===================== =====================

======================================= ============ ===========
Clock figure (SS, extracted)            r06          limit
======================================= ============ ===========
``core_clk`` skew                       38.4 ps      60 ps
``core_clk`` insertion                  337.4 ps     380 ps
``core_clk`` trunk                      128.4 ps     150 ps
``core_clk`` tree below the trunk       209.0 ps     200 ps
``lnk_clk`` skew                         26.4 ps      60 ps
``lnk_clk`` insertion                    171.0 ps     380 ps
lane clock spread                       6.3 ps       150 ps
port registers from the mean            20.6 ps      35 ps
sign-off clock skew                     36.7 ps
sign-off port skew                      20.3 ps
sign-off clock slew (typical)           29.2 ps      60 ps
======================================= ============ ===========

Sign-off (``--only slack,electrical,clocks``) passed all three groups: 48 of 48 slack items,
13 of 13 electrical items and 22 of 22 clock items.

Causes and fixes
----------------

**No wires in the flow's final timing.** r05's final figures came from a fresh session after
``extract_parasitics``, and the timer had no wires at all::

   Timing and power see no wires until write_spef and read_spef bring them this extraction

The r05 ECO session had repaired hold on placement estimates for the same reason. Every stage
after routing now writes the extraction as SPEF and reads it back for each corner. The ECO
then found 40 endpoints and added 2,170 hold buffers.

**Port budgets read before the wires.** The SDC picks the register nearest the mean clock
arrival as the reference of the port budgets when it is read. Read before any parasitics, the
pick moved by about 20 ps between sessions. The stages now read the SDC after the parasitics,
as sign-off does.

**Ports without buffers.** The sign-off run on r05's layout failed ``port_buffers`` on 251
ports. The repair stage now buffers every switching port. The lane data and the lane clocks
leave through the same ``BUFx3`` cell.

**Shift hold at the credit inputs.** The same run missed hold in the shift mode by 35 ps on
17 credit inputs, whose capture flops sit at the pins::

   fail hold/shift/SS: -0.034895 ns (at least 0), crx_credit[0] to u_link.u_credit.credit_pins[0]$_DFF_P_/D

The flow times the functional mode alone, so it now adds the shift mode's zero minimum delay
on ``crx_credit`` and ``crx_ack`` for hold repair. Sign-off's shift hold is +11.7 ps.

**The clock port joined to the tree root.** The trunk had given the ``core_clk`` port a new
net and left the sinks on the net named ``core_clk``, so a written netlist joined the port to
the output of the last trunk buffer. ``make scan-shift`` caught it::

   FAIL net core_clk is not on the port of that name, and the netlist joins the two

The port now keeps its net, and the sinks move to ``core_clk_root``. Equivalence had passed
on that netlist, because a short across buffers changes no function.

Checks
------

- ``make scan-shift``: 16 chains, 256 of 256 bits intact on each.
- ``make equivalence``: equivalent, with the 48 macros compared at their pins. A copy of the
  netlist with one ``AND2x2`` turned into ``OR2x2`` gave ``NOT-EQUIVALENT (exit 1)``.
- ``make ci-flow``: fails on the 23 router markers, as intended while they are not pending.
  ``make ci-flow-bad`` passes: the gate fails on one unrouted trunk net and on a constraint
  that names a missing register.
- ``make clock-report``: fails on the tree below the trunk, 209.0 ps against 200 ps. Larger
  tree buffers (``BUFx16f``) did not move it.

Open
----

- The 23 router markers sit at the M4 pins along the edge where the two macro rows of a bank
  end meet (y = 81.12 um). The rows abut, so the wires into the pins nearest that edge run too
  close to the other macro. A gap between the rows in the floorplan should clear them.
- The ``core_clk`` tree below the trunk is 9 ps over its share, while the whole insertion
  delay is 43 ps under its limit.
- Not checked: the per-lane table, IR drop, antennas, DRC and LVS of the GDS, and a whole
  sign-off run.
