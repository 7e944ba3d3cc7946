r08: M2 rails, listed crossings and the lane FIFO grid
======================================================

r08 is the layout of r07c with the two deck fixes that r07's sign-off run called for: M2 rails
joined to the M1 rails along their length, and signal wires from M2. The RTL is still that of
commit ``fb26060``. The whole sign-off run on it (``signoff run --record``) passed 26 checks,
among them drc, lvs, slack, clocks, parasitics, equiv and gatesim, and failed two.

===================================== ============== ==============
Item                                  r07b           r08
===================================== ============== ==============
V1 corner-spacing markers (sampled)   93             0
V0 width markers (sampled)            1              0
setup, sign-off (worst of all)        not judged     +19.4 ps
hold, sign-off (worst of all)         not judged     +9.6 ps
static drop, VDD and VSS              not run        4.30%, 4.22%
unlisted crossings                    not run        81
===================================== ============== ==============

**Crossings.** The configuration listed no crossing yet::

   fail unlisted/func: 81 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
        u_west.reset (core_clk), crx_rst_n (asynchronous) to u_link.u_credit_reset.stage2 ...

The lane FIFO pointers, the FIFO's link state and flush request, and the handshakes of the
held credit and acknowledge counts are now listed as synchronizers, the held counts as
qualified by them, and each reset's synchronizer as a reset scheme. A reset's assertion also
reaches the units' reset flops through the synchronizer's asynchronous clear. That path is
listed as ``other`` with its reason, and sign-off prints it as not verified. ``signoff run
--only crossings`` then passed 7 of 7.

**Static drop.** Every cell stayed above 0.6916 V (1.2%), but the eight lane FIFO macros fell
to 0.670 to 0.685 V::

   fail drop/VDD: 4.2967 % (at most 3), 30.1 mV at u_link.g_lane[3].u_lane.u_ram_high.u_macro

Each of them draws about 8 mA (5.9 mW in the workload) through a 6 um width, under one pair of
the core's M5 straps. A macro grid of their own now puts M5 stripes at 1.08 um pitch over
them, 1 um clear of the pin edge on either side. ``signoff run --only power,ir`` on that
layout gave 1.80% on VDD and 1.47% on VSS.
