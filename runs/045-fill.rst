045: fill of release 3.1's layout
=================================

Run 045 planned and drew the fill of release 3.2 on a copy of the release run 044's build, whose ``eco.def`` is
3.1's (``32f9eb9afb5e...``). Every DRC figure below is sign-off's own: ``signoff run signoff/dalry_eca_drc.toml
--only drc`` with its own ``--out``, which runs the kit's main, extra and density rules.

Before fill
-----------

On 3.1's GDS the main and extra rules found nothing (800 s), and only density rules failed. That GDS has no
shape on prBoundary, so the deck measured over the bounding box, notch included:

::

   fail rule/AFil.g: ... ratio_percent : 25.659
   fail rule/M1.j ... 19.831, M2.j 12.184, M3.j 14.129, M4.j 13.312, M5.j 8.543, TM1.c 4.315, TM2.c 0.000
   fail rule/M1Fil.h: 9 windows, M2Fil.h 10, M3Fil.h 9, M4Fil.h 10, M5Fil.h 12, AFil.g2 4

Over the L (a short KLayout script outside the project) the same GDS has Activ 34.18%, GatPoly 23.92%, Metal1
26.42%, Metal2 16.24%, Metal3 18.84%, Metal4 17.75%, Metal5 11.39% and TopMetal1 5.75%. So the fill stage draws
the L on prBoundary, and the deck then measures over the L. A test layout with an L on prBoundary and Metal2 at
50% inside it showed how the deck treats the notch: the window from (0, 400) um, 28% of it L, read 49.5% over
its L and was still flagged, so the part of a window outside the outline counts as empty.

The router's own metal fill was tried on a copy of the database first: an extraction before and after it gave
the same SPEF, so neither the router's extractor nor sign-off's, which extracts from the database, sees fill.
The same shapes added to VSS as special wires raised the summed net capacitance by 5.9%, so the views'
extraction counts the fill that way.

Three fills
-----------

.. list-table:: Global density over the L; windows that fail at the notch
   :header-rows: 1

   * - Fill
     - Activ
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
     - Deck
   * - 1: 1 um from the wires on Metal2 to Metal5, bars at 1.2 um, squares at 0.6 um
     - 35.0%
     - 33.4%
     - 29.9%
     - 33.1%
     - 33.9%
     - 35.6%
     - 35.6%
     - not run: short of 35% on Metal1 to Metal4
   * - 2: 0.6 um, bars at 0.6 um, squares at 0.45 um on a grid per gap
     - 35.40%
     - 41.45%
     - 38.25%
     - 40.98%
     - 43.12%
     - 49.12%
     - 35.64%
     - every global rule but TM2.c; four windows at the notch on Activ and Metal2 to Metal4, three on Metal1, two on Metal5; M2Fil.b to M5Fil.b at 37, 12, 1 and 1 places
   * - 3: as 2, 0.42 um and bars at 0.45 um near the notch, 1.1 um and 3 um at the outline, close shapes dropped
     - 35.28%
     - 41.54%
     - 39.24%
     - 42.02%
     - 44.28%
     - 50.60%
     - 35.37%
     - TM2.c; four windows on Activ, Metal2 and Metal3, three on Metal1, two on Metal4 and Metal5

The second fill's spacing faults (review case G2) came from the small squares' grids: each gap gets its own, so
squares of two neighbouring gaps could come 0.15 um apart. The stage now drops every shape closer than 0.45 um
to another: 134, 52, 8 and 2 squares on Metal2 to Metal5. The third fill's windows at the notch are those of
``signoff/pending``; every window inside the L passes on every layer, and the main and extra rules find nothing.
Its fill takes 4.5 minutes, and the rules' run 766 s. LVS passed on the second fill's GDS (246 s).

Timing with the fill
--------------------

The views' extraction of the third fill adds 13.4% to the summed net capacitance at the typical corner. On
those parasitics and on the two mixes of them with bare ones (``make fill-timing``):

::

   parasitics part mode   corner   setup    hold fails fails  verdict
   fill       135  func   slow    0.279   0.274     0     0  PASS
   fill       135  func   fast    0.889   0.088     0     0  PASS
   fill       115  func   slow    0.954   0.274     0     0  PASS
   clock_fill 135  func   fast    0.889   0.071     0     0  PASS
   data_fill  135  func   slow    0.279   0.258     0     0  PASS
   data_fill  135  shift  fast   18.946   0.105     0     0  PASS
   clock_fill slow   18 rows, setup 0.952, hold 0.478  PASS
   data_fill slow    18 rows, setup 0.928, hold 0.508  PASS

``make check-routed`` on the fill's parasitics: ``clk_core`` insertion 1.587 ns and skew 0.524 ns (3.1: 1.478
and 0.515), read clock offsets +0.137 to +0.256 ns, the AFE lanes at least 0.950 ns setup and 0.480 ns hold
beyond the 0.2 ns at the slow corner and 0.887 and 0.705 ns at the fast one, within 7.1 ps across the drivers
and 3 ps of one another. Every target holds. The release run 046 repeats all of this from a clean checkout.

Not run here: a timing mix inside one clock tree, and the load of the Activ and GatPoly fill and of the chip's
TopMetal2.
