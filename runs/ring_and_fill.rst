=====================================
Core ring and lane fill (after C6)
=====================================

Run C6 left two layout items open. The kit's density deck found the Metal2
window at 1200 to 2000 um in x and y at 24.74%, under the 25% window minimum
(M2Fil.h). That window is three quarters lane. The core ring also runs on
TopMetal1 along the east and west sides, where the specification asks for
TopMetal2. The fill is now fixed and the lane is filled at its own level.
pdngen cannot join a ring wholly on TopMetal2 (section 2), so the joins it
cannot draw are now drawn by a hook after it (section 4).

1. Lane fill
============

1.1 Cause
---------

``fill.py`` places metal fill in passes, each into what the one before left.
KLayout's ``fill_region`` returns the polygons in which it placed no shape
apart from the rest of what it leaves, and only the rest was passed on.
Every channel too narrow for the first 3.5 um squares was therefore dropped
before the bars and the 1 um squares could reach it. Inside routed logic that
is most of the free metal. The chip's fill reads the lane's shapes flat, so it
did reach into the lane, but it raised Metal2 inside the middle lane of run C6
only from 18.21% to 21.37%. The same script run on the lane alone reached
19.26%, so filling at the lane level by itself would not have helped.

1.2 Fix
-------

The unfilled polygons now go on to the next pass with the rest. ``fill.py``
also takes ``--block``, which fills a cell without a seal ring inside its
prBoundary held 1.5 um off the edge, with 2 um clear of each pin on the
pin's own layer, and ``--metals``, which names the layers. ``make
lane-final`` fills Metal1 to Metal5 of the lane's GDS after ``do-gds``, and
the chip's GDS rule now waits for the lane's. TopMetal1 and TopMetal2 over the lane stay the chip's.
``density_check.py --block`` holds the lane's filled layers to the window
limits over the lane (``make lane-density-check``). A strip pass along the
routing direction was also tried after the squares, and added 0.01% of
Metal2, so it was left out.

The first version of ``--block`` (commit 90f9dac) kept fill 2 um clear of
every pin on every metal. The lane's supply pins are TopMetal1 straps over
its whole height, so that took about a third of the lane from Metal1 to
Metal5 fill. It showed when the chip's fill, run after the lane's, still added
3.14% Metal2 inside a lane. The keep-out now covers the pin's own layer only
(commit 1b364a3).

The test case was the merged GDS of run C6 (``6_1_merged.gds``, before its
fill) with the lane of run L6 filled by commit 1b364a3 copied into its lane
cell, then filled at the chip by the same commit. The chip's lane cell and
the lane's own GDS hold the same shapes. The figures before and after are
listed below.

.. list-table:: Fill before and after
   :header-rows: 1

   * - Figure
     - Run C6
     - Commit 1b364a3
   * - Metal2 window at 1200 to 2000 um (M2Fil.h, 25% minimum)
     - 24.74%
     - 27.60%
   * - Density deck markers on the chip
     - 1
     - 0
   * - Lane alone, Metal1 / Metal2 / Metal3 / Metal4 / Metal5 (run C6:
       the earlier script on the lane)
     - 32.74 / 19.26 / 22.17 / 26.50 / 25.82%
     - 43.05 / 24.44 / 28.84 / 32.11 / 41.44%
   * - Chip, Metal1 / Metal2 / Metal3 / Metal4 / Metal5
     - 45.81 / 48.01 / 52.99 / 55.99 / 57.72%
     - 50.16 / 48.91 / 53.64 / 56.21 / 57.99%
   * - Chip, Activ / GatPoly / TopMetal1 / TopMetal2
     - 36.66 / 18.54 / 50.31 / 49.30%
     - 36.66 / 18.54 / 50.31 / 49.30%

The lane's figures before fill are 32.74, 18.21, 20.57, 23.42 and 6.77% on
Metal1 to Metal5. The window figure of run C6 is the deck's own. The new
window figure was measured on Metal2 drawn and fill (10/0 and 10/22) over the
window, which gives the deck's 24.742% on run C6. The lane fills in 38 s and
the chip in 9.8 min, one thread each. Metal5 now lies 2% under its 60%
maximum. The density deck ended as follows::

   density: Metal2      48.91%  [Min = 35.00%,  Max = 60.00%]
   density: Metal5      57.99%  [Min = 35.00%,  Max = 60.00%]
   density: PASS  0 markers in 0 rules, 658 s

1.3 Checks on the filled lane
-----------------------------

Sign-off's drc and lvs were run on the filled lane GDS. A check of the lane's
fill shapes by KLayout's width and space functions found no fill narrower
than 1 um or wider than 5 um, none closer than 0.42 um to other fill or to
drawn and pin metal, none within 1.5 um of the outline and none off the 5 nm
grid. Two fills of the same GDS gave the same file. The results are listed
below.

.. list-table:: Checks on the lane of run L6 filled by commit 1b364a3
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff`` drc (gomera_lane)
     - PASS, 3 of 3 items, 689 s
   * - ``signoff`` lvs (gomera_lane)
     - PASS, 9 of 9 items, 230 s
   * - ``make lane-density-check``
     - FAIL on Metal2, 24.44% against the 25% window minimum
   * - ``density_check.py --block`` on the block of ``fill_case.py``
     - FAIL unfilled (Metal1 to Metal5 at 0 to 4.35%), PASS filled (52.01%
       to 61.12%)

``make lane-density-check`` stays a miss::

   density: Metal2      24.44%  [block: window 25% to 75%]  MISS
   density: FAIL  0 markers in 0 rules, 1 layers outside the window limits, 53 s

Few gaps between the lane's Metal2 wires are 1.84 um wide (a 1 um shape and
its two spaces), and a second fill of the filled lane adds only 0.16%, so
the lane alone does not reach 25% by fill. The chip's windows pass because the
chip area in each of them is denser. On this floorplan a window holds at most
three quarters lane. Two lanes side by side would allow nine tenths, which
at these densities could fall under 25%.

2. Core ring
============

The chip's floorplan stage was run at commit f5f6622 on the views of run L6
(``make gomera-floorplan FLOW_THREADS=3``, floorplan in 12 s). Variants of
``flow/gomera/pdn.tcl`` were then built by pdngen on its
``2_3_floorplan_tapcell.odb`` and read with ``check_power_grid`` on VDD and
VSS. The vias of each net inside each lane outline were also counted. The
results are listed below.

.. list-table:: Ring variants on the floorplan of commit f5f6622
   :header-rows: 1

   * - Ring and TopMetal2 straps
     - Vias in each lane (VDD / VSS)
     - Pad connections
     - ``check_power_grid``
   * - Committed: TopMetal2 north and south, TopMetal1 east and west,
       straps extended to the ring
     - 130 / 117
     - drawn
     - VDD and VSS connected
   * - TopMetal2 on all sides, straps extended to the ring
     - none, every TopMetal2 strap dropped
     - none
     - not reached, pdngen stops (PDN-0233)
   * - TopMetal2 on all sides, straps not extended
     - 130 / 117
     - none
     - both nets fail (PSM-0069)
   * - As above, VSS straps extended, ``-connect_to_pad_layers TopMetal1``
     - 130 / 0
     - none
     - both nets fail (PSM-0069)
   * - TopMetal2 ring of VSS alone, VSS straps extended
     - 130 / 0
     - none asked
     - both nets fail (PSM-0069)

The second row reproduces the miss of the earlier attempt::

   [WARNING PDN-0232] The grid "lane - u_core.u_lane0" (Instance) does not contain any shapes or vias.
   [ERROR PDN-0233] Failed to generate full power grid.

The lanes are not the cause. pdngen drops every TopMetal2 strap that is
extended to a TopMetal2 ring, even with one net and one ring, and the lane
grid then finds nothing to join. Without the extension the lanes are joined
exactly as on the committed grid. However, no pad is then joined on either
net, because the inner net's pad straps would have to cross the outer ring on
its own layer, and pdngen draws pad straps only on the ring's layers. A ring
wholly on TopMetal2 therefore needs short TopMetal1 crossings, with TopVia2
at both ends, under the outer line wherever an inner-net strap or pad strap
passes it. pdngen does not draw them, so they would have to be drawn after
pdngen in a post-PDN hook, which ``flow/gomera/config.mk`` does not name yet.
Only the comment in ``flow/gomera/pdn.tcl`` was corrected.

3. Not run
==========

* The chip was not taken on to global routing, and sign-off's grid and ir
  were not run, because the ring is unchanged.
* ``make tm2-spacing`` was not run again. TopMetal2 of the chip is unchanged
  and the lane's fill holds no TopMetal.
* Sign-off's drc and lvs were not run on the refilled chip GDS. A drc run
  on the case of commit 90f9dac was stopped to make room for the case of
  commit 1b364a3. The lane's lvs passes with its fill shapes on datatype 22.
* No chip was built through the flow with the new lane rule. The lane's
  ``do-gds`` and fill were only checked with ``make -n``.

4. Core ring wholly on TopMetal2
================================

4.1 Design
----------

Both ring lines now lie on TopMetal2 on all four sides, 10 um wide and 5 um
apart, with VDD outside and VSS inside. pdngen draws the ring, the straps
and the lane and SRAM joins as before, but the TopMetal2 straps are no longer
extended, so pdngen ends them at their last via and keeps them. The hook
``flow/gomera/pdn_ring.tcl`` (``POST_PDN_TCL``) then adds what pdngen cannot
draw, as special wires of each net on the 5 nm grid. Its shapes are listed
below.

.. list-table:: Shapes drawn by the hook
   :header-rows: 1

   * - Item
     - Shapes
     - Count
   * - VSS strap ends
     - TopMetal2 from each strap end into the inner line
     - 24 straps, both ends
   * - VDD strap ends
     - TopMetal2 stub to 2 um short of the inner line, TopMetal1 jumper
       under the inner line, TopVia2 of 2 by 5 cuts at both ends
     - 46 jumpers
   * - VDD pad straps
     - TopMetal2, 20 um wide, from the rail of the pad to the outer line,
       TopVia2 of 9 by 10 cuts on the rail
     - 68 pads
   * - VSS pad straps
     - TopMetal1, 20 um wide, from the rail of the pad to the inner line,
       TopVia2 of 5 by 10 cuts under the line
     - 68 pads

Every pad except the corners and fillers is joined, on all four sides. The
three Vdd pads carry their own TopMetal2 and TopVia2 over the rail, so their
VDD strap is placed inside that TopMetal2 and joined by overlap, with no new
cuts. A VSS pad strap is placed where it keeps 1.64 um (TM1.b) from every
TopMetal1 strap and jumper that it runs beside.

The core offset of the ring grows from 5 um to 15 um because of the east
side. There the last VSS TopMetal1 strap ends 0.98 um beyond the core edge,
and a jumper must keep 1.64 um from it. Five cuts take 8.74 um, with 0.5 um of
enclosure on each side, and the stub must stop 2.0 um (TM2.b) short of the
inner line. The offset must therefore be at least 0.98 + 1.64 + 9.74 + 2.0 =
14.36 um. The outer line now ends 40 um beyond the core, 21.5 um inside the
pads.

4.2 Results
-----------

The chip's floorplan stage was run at commit f7324a4 on the views of run L6
(``make gomera-floorplan FLOW_THREADS=3``). The hook reported::

   pdn_ring.tcl: 46 VDD jumpers under the VSS ring line, 68 pads joined on both nets
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

For the kit's DRC the floorplan database was written to DEF without its
standard cells and streamed with the pad, SRAM and lane GDS by the flow's
``def2stream.py``. The kit's main deck was run on that GDS with the
``topmetal1``, ``topvia2``, ``topmetal2`` and ``offgrid`` tables. The drop was
taken on the placed database of the same commit with ``analyze_power_grid``
at the typical corner and STA's default activity, with the bond pads as the
sources. For the earlier grid, the supply wires of that database were removed
and pdngen was run again with the ``pdn.tcl`` of commit 935742c. The figures
before and after are listed below.

.. list-table:: Grid of commit 935742c against commit f7324a4
   :header-rows: 1

   * - Figure
     - Commit 935742c
     - Commit f7324a4
   * - Ring sides
     - TopMetal2 north and south, TopMetal1 east and west
     - TopMetal2 on all sides
   * - Pad straps
     - west and east only, 31 VDD and 66 VSS
     - all 68 pads, one of each net
   * - ``check_power_grid`` VDD / VSS
     - PASS / PASS
     - PASS / PASS
   * - Vias in each lane, VDD / VSS
     - 130 / 117
     - 130 / 117
   * - Vias in each SRAM (256x48, 256x64, 256x32), VDD
     - 376, 478, 251
     - 376, 478, 251
   * - Worst drop on the placed database, VDD / VSS
     - 12.96 / 10.22%
     - 6.55 / 5.20%
   * - Kit DRC, TM1, TV2 and TM2 rules
     - 0
     - 0
   * - Kit DRC, ``offgrid``
     - 6708 (``metal1_pin_Offgrid``)
     - 6708 (``metal1_pin_Offgrid``)
   * - ``make tm2-spacing``
     - PASS
     - PASS

The VSS vias of every SRAM are also unchanged. The off-grid markers are the
same on both GDS and lie on Metal1 pin shapes, of which the grid draws none.
The drop is not comparable with sign-off's ir (0.98% in run C6). Of the
516 mW that STA gives at this setting, 447 mW are the pads' own power, which
sign-off leaves out. Setting the pads to zero power with
``set_pdnsim_inst_power`` lowered the reported total to 63 mW but left both
drops unchanged, which was not explained. The worst nodes are the vdd pins
of the south pads, the farthest from the supply pads on the north and west
sides. The comparison holds only on the same database and setting.

4.3 Failures on the way
-----------------------

The first version of the hook took the VDD rail of a pad from the first
TopMetal1 port of its vdd pin. On the Vdd pad that port lies at the bond pad
edge, so the strap ran 140 um across the pad. ``make tm2-spacing`` found
three violations on that GDS, one in each Vdd pad::

   tm2-spacing: TM2.bR at (212.250, 1457.415) um: space 2.830 um over 138.500 um
   tm2-spacing: FAIL  TM2.bR violations: 3 (space under 5.0 um beside a line over 5.0 um for over 50.0 um) in 1 s

The kit's TM2.bR rule passed on the same GDS. The rail is now the port
nearest the core. The flow sources the hook inside a proc, so the first flow
run stopped on a variable that the hook's procs read as global. The names
that they share are now declared global.

As a check of the DRC set-up, the hook was run once with a TopMetal2 space of
1.0 um and a TopVia2 enclosure of 0.3 um. The deck then reported TM2.b, TV2.c
and TV2.d.

4.4 Not run
-----------

* Global routing was not reached. Clock tree synthesis on the placed
  database of commit f7324a4 stopped after 11.9 min in the repair loop of
  ``flow/post_cts.tcl`` with ``[CRITICAL ODB-0445] No undo_updateField
  support for type dbTechNonDefaultRule``. The same placement with the grid
  of commit 935742c stops there too, after 10.1 min, so the stop does not
  come from the ring.
* Sign-off's grid was not run. ``--early`` takes no ``--only``, and
  ``signoff/gomera.toml`` names the final database.
* Sign-off's ir and drc, the density deck and LVS were not run on a routed
  chip with the new grid. The new shapes add TopMetal1 and TopMetal2 outside
  the core.
* The kit's deck was run on the grid, pads and macros only, without the
  standard cells and routing.

The picture below shows the floorplan of commit f7324a4 (``make picture``).

.. image:: gomera_ring.png
   :width: 300

5. Lane Metal2 fill on run L8
=============================

5.1 Cause
---------

``make lane-density-check`` on the lane of run L8 read Metal2 at 24.44%
against the 25% window minimum. The lane is smaller than a density window,
so its one window is the lane itself. Metal2 fill reached only 5.84% of the
lane, because the lane's vertical Metal2 wires leave channels of 1.5 to 3 um.
The earlier passes had one bar width, 1 um, and one length, 4.6 um: a channel
that could take a 1.4 um bar took a 1 um one, and a bar end under 5 um long
took only 1 um squares. After the fill, the free Metal2 that could still take
a 1 um shape with its spaces was 0.49% of the lane, so the passes had used
what their shapes could reach. The frame and the pin keep-out cost little,
as the trials below show.

5.2 Fix
-------

Metal2's bars now come in four widths (2.0, 1.6, 1.3 and 1.0 um) and three
lengths (4.6, 3.0 and 2.0 um), widest and longest first, between the first
3.5 um squares and the last 1 um squares. Every shape still sits in its own
footprint with 0.45 um of space, so the keep-outs and the spaces are as
before. The other layers are unchanged. The trials on the lane of run L8,
Metal2 filled alone by ``fill.py``, were as follows.

.. list-table:: Metal2 of the lane of run L8, by trial
   :header-rows: 1

   * - Trial
     - Metal2
   * - Committed passes (run L8)
     - 24.44%
   * - Pin keep-out 0.42 um instead of 2 um
     - 24.46%
   * - Frame 0.42 um instead of 1.5 um
     - 24.56%
   * - Bars 2.4, 1.8, 1.4 and 1.0 um wide, 4.6 um long
     - 25.43%
   * - Bars in eight widths from 2.6 to 1.0 um, 4.6 um long
     - 25.87%
   * - Six widths, 4.6 um long, then 1.4 and 1.0 um wide, 2 um long
     - 26.30%
   * - Four widths and three lengths (committed)
     - 26.99%

The frame was kept at 1.5 um. On run C8 the chip draws Metal3 and Metal4
wires 0.1 um inside the outlines of two lanes, along their north and west
edges, so a frame of 0.42 um would not keep fill 0.42 um from them.

5.3 Results
-----------

The lane's GDS before fill (``6_1_merged.gds`` of run L8) was filled again
(78 s, of which Metal2 39 s, against 49 s before), and a second fill gave
the same file. For the chip, the merged
GDS of run C8 before fill took the refilled lane in its lane cell and was
filled by the same commit (796 s, of which Metal2 345 s), as in section 1.

.. list-table:: Density before and after
   :header-rows: 1

   * - Figure
     - Run L8 / C8
     - Refilled
   * - ``make lane-density-check``, Activ / Metal1 / Metal2 / Metal3 /
       Metal4 / Metal5
     - 38.03 / 42.33 / 24.44 (MISS) / 28.74 / 32.59 / 39.31%, FAIL
     - 38.03 / 42.33 / 26.99 / 28.74 / 32.59 / 39.31%, PASS
   * - Chip density deck, Metal1 / Metal2 / Metal3 / Metal4 / Metal5
     - 50.04 / 48.79 / 53.49 / 56.04 / 57.38%, PASS (sign-off of run C8)
     - 50.04 / 50.84 / 53.49 / 56.04 / 57.38%, PASS (``make density-check``,
       0 markers, 646 s)
   * - Chip, Activ / GatPoly / TopMetal1 / TopMetal2
     - 37.42 / 19.01 / 49.94 / 50.38%
     - 37.42 / 19.01 / 49.94 / 50.38%
   * - ``make fill-cases``, Metal2 of the filled die
     - PASS, 56.52%
     - PASS, 57.39%

The kit's decks were run on the fill of the refilled lane only: the main
deck's ``metalnfiller`` table (MxFil.c, MxFil.a2) on Metal1 to Metal5 drawn,
pin and fill, flattened; the maximal deck, whose filler rules are MxFil.a1,
MxFil.b and MxFil.d, on the fill layers alone; and the ``offgrid`` table on
the fill layers. None gave a marker. The same three runs on Metal2 of the
refilled chip gave none. As a check of the set-up, a Metal2 fill 0.9 um wide,
two 0.40 um apart, one 0.40 um from a wire, one 5.2 um wide and one off the
grid were drawn beside the lane. The decks reported M2Fil.a1, M2Fil.b,
M2Fil.c, M2Fil.a2 and two off-grid markers. No fill lies within 1.5 um of the
lane's outline or within 2 um of a pin on its own layer.

5.4 Not run
-----------

* The kit's full deck and sign-off's drc were not run on the refilled lane or
  chip, nor lvs. Fill stays on datatype 22.
* No lane or chip was built through the flow with the new passes.
* The lane's fill on every layer, before and after, also lies outside the
  lane's abstract, whose obstructions end 3.15 um below its north edge and
  0.335 um inside its east and west edges (224 Metal2 fill shapes, 400 um2).
  The chip's router may draw there. This was not changed.
