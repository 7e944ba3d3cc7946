r01: floorplan on a port and macro netlist
==========================================

Before the RTL was complete, we ran the floorplan, power grid and placement stages on a
netlist of our own. It had the block's ports, the 48 macros with their real masters and names
of the planned form, and about 1,000 flops to give the placer something to do. The
run checked the scripts' queries and the outline, and it decided two things in the power grid.

Supply pins
-----------

With the core equal to the die, the grid tool made supply pins of every rail and strap that met
the die edge: 142 pins on M1 and 46 on M6 for each net, beside the 46 M7 straps. The plan has
the M7 straps as the only supply pins, so the core now stands back from the die by 0.864 um
(16 sites) in x and 2.16 um (8 rows) in y. These steps keep the rows on the site grid and the
macros' M4 pins on the M4 tracks. After the change only the M7 straps are pins.

Straps over the macros
----------------------

A macro grid with its own M5 straps at the core grid's pitch but its own offset left 880 places
where an M4 stripe of a macro met an M5 strap with no via, because the two sets of straps
crowded each other. The macro grid now only adds the M4 to M5 and M5 to M6 vias, and the core
grid's M5 straps run over the macros. 220 places remain without a via, all where a strap only
grazes the end of a macro's M4 stripe (40 nm of overlap), and both nets report every shape
connected.

============================== =========== ===========
Item                           Before      After
============================== =========== ===========
supply pins, M1 and M6         188 a net   0
M4 to M5 places with no via    880         220
============================== =========== ===========

Not checked here: static IR drop, and the via spacing of the M6 to M7 connection, which only
the design rule check at sign-off sees.
