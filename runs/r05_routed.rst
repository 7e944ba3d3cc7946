r05: first routed design
========================

The design ran from detailed placement through the clock trees, repair after
the trees, global and detailed routing, fill and the GDS stream. Figures are
the flow's own, with both corners loaded in one session, at commit 07c6c0f.
The sign-off timing run has not been made on this layout.

.. image:: r05_routed/final.png

======================== ======================================================
Item                     Result
======================== ======================================================
stage reached            GDS (``build/flow/final.gds``)
setup after the trees    SS WNS +13.8 ps, FF +34.3 ps, TNS 0
hold after the trees     SS worst +16.6 ps, FF +5.0 ps
hold after routing       SS -10.9 ps, FF -13.9 ps (TNS -514 ps), not repaired
global route overflow    1 track on 1 gcell edge after repair (28,689 at first)
router DRC               23 left after 13 rounds: 21 metal spacing, 1 end of
                         line spacing and 1 short, all on M4
======================== ======================================================

The router reported that the layout does not close: the 23 markers sit on M4,
where the macros' pins are. The hold misses after routing come from the
routed wire delays and were not repaired. Both are open, and the next run
takes them by an ECO stage on the routed database.
