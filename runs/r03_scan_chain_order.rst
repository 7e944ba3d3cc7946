r03: scan chain order
=====================

The scan outputs are timed in the functional mode, since the last flop of each chain is also a
functional register that drives its ``scan_out`` pin against its clock with an output budget
of 400 ps. The first stitch split each domain's flops into vertical strips, one chain each, and
snaked through each strip. A chain in an eastern strip then ended up to 470 um from its pin on
the west edge.

Cause
-----

On the first placed netlist, with a placeholder for the link side that the RTL did not have
yet, the worst functional path ran from the last flop of chain 11 to ``scan_out[11]`` and
missed by 51.6 ps, all of it wire and buffers along the die. With the complete RTL the repair step buffered the same kind
of path into a pass, at the cost of buffers on long wires across the bank ends:

======================= ============= ============
Worst scan output       slack (ps)    delay (ps)
======================= ============= ============
strips, first netlist   -51.6
strips, complete RTL    +90.1         375.9
bands, complete RTL     +215.7        250.3
======================= ============= ============

Fix
---

Each domain's flops are now split into horizontal bands of equal count. A chain runs east along
the upper half of its band and back west along the lower half, so it starts and ends near the
scan ports on the west edge. Only the shift path from ``scan_in`` reaches across the die, and
that path is timed only in the shift mode at 10 ns. No chain ends on a synchronizer's first
stage, because the stitch moves such a flop away from the end of its chain.

Not checked here: hold on the shift paths, which waits for the clock trees.
