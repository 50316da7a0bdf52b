==================================
Flow and sign-off timing agreement
==================================

Run L6 was placed at -0.040 ns (run L4) and read -1.569 ns at sign-off, and
run C6's flow ended global-route repair at +0.002 ns against sign-off's
-2.637 ns. The flow's stages and sign-off now share one timing setup, and
this record gives the cause of each gap and the agreement reached.

1. Causes
=========

Three causes were found by timing the same databases both ways, one corner
and one session at a time, with sign-off's Liberty, SDC mode and derates.

.. list-table:: Causes of the gap
   :header-rows: 1
   :widths: 30 40 30

   * - Cause
     - Evidence
     - Fix
   * - Repair judged its moves before legalization
     - Lane of run L6 at global route: repair's own figure -0.211 ns, the
       same database after legalization and the incremental route -1.269 ns.
       Nine ``sg13g2_buf_1`` in series on the fill path, 1.7 ns of delay.
     - Each repair round estimates the wires again after legalization and
       prints both figures; series chains of three or more rebuffer cells
       are taken out after the last round (``flow/repair_rounds.tcl``)
   * - The platform's layer RC
     - Fit of extracted capacitance against routed length per layer
       (``scripts/correlation/calibrate_rc.py``): Metal5 2.08e-4 pF/um on the
       chip against 0.86e-4 in the platform's values, Metal4 1.56 to
       2.03e-4 against 1.66e-4. Via1 to Via4 at 2 ohm a cut against the
       kit's 20 ohm.
     - ``flow/parasitics.tcl`` sets the fitted values of each level at every
       stage with the kit's cut resistances, and sign-off's capacitance
       scale per corner (1.12 slow, 1.00 typical, 0.88 fast)
   * - One corner in the flow for hold
     - Sign-off reads slow, typical and fast; the flow repaired at slow and
       fast only, and run C6 missed hold at typical on two SRAM address pins
     - ``CORNERS = slow typ fast``

The global-route estimate runs every net from gcell centre to gcell centre,
which doubles the wire of short nets (sign-off over estimate 0.54 below
5 fF) and leaves the detours of long nets out. A trim of the fitted
capacitance per level centres the worst endpoints: 0.92 on the lane, whose
worst paths are deep gate chains, and 1.00 on the chip, whose worst paths
are long nets. Placement's Steiner estimate read 0.59 ns better than the
global-route estimate on the same lane database, and both its wire
resistance and capacitance are scaled by 1.25.

2. Agreement on the runs that set the fit
=========================================

``scripts/correlation/correlate.py`` times a stage's database with the
flow's global-route estimate and the final database with sign-off's
extraction, at the slow corner in mode func, and compares the worst 20
endpoints of sign-off. The figures below are from runs L6 and C6, whose
routes the fit was made from.

.. list-table:: Global route against sign-off, runs L6 and C6 (ns)
   :header-rows: 1

   * - Level, RC
     - WNS flow
     - WNS sign-off
     - Mean gap, worst 20
     - Largest, smallest
   * - lane, platform RC
     - -1.304
     - -1.569
     - +0.112
     - +1.172, -0.109
   * - lane, fitted RC, trim 0.92
     - -1.823
     - -1.569
     - -0.069
     - +0.406, -0.362
   * - chip, platform RC
     - -1.190
     - -2.637
     - +2.211
     - +3.038, +1.651
   * - chip, fitted RC
     - -3.111
     - -2.637
     - -0.132
     - +0.725, -1.038

The mean gap is inside 0.1 ns on both levels, while single endpoints still
differ by up to 0.4 ns on the lane and 1 ns on the chip, where the detailed
router took a path that global routing did not. Closure therefore relies on
the ECO stage for the last repairs, which reads sign-off's own extraction.
Hold at the fast corner on the chip read -0.11 ns at global route against
-0.10 ns at sign-off.

3. Agreement on run L8
======================

Run L8 is the first lane built with the fitted RC, so it checks the fit on
a route it was not made from. ``correlate.py lane`` on its global-route and
final databases, and the ECO stage's own figure after routing, are compared
with sign-off below.

.. list-table:: Run L8 against sign-off, slow corner, func (ns)
   :header-rows: 1

   * - Stage
     - Flow WNS
     - Sign-off WNS
     - Mean gap, worst 20
     - Largest, smallest
   * - global route (estimate)
     - -0.164
     - -0.403
     - +0.107 (16 of 20 found)
     - +0.383, -0.091
   * - after routing (ECO stage's extraction)
     - -0.400
     - -0.403
     - not computed
     - not computed

At global route the mean gap is 0.107 ns, just over the 0.1 ns aim, and the
check prints FAIL. The database sign-off read had passed the ECO stage, whose
sizing changed the worst paths after the estimate was taken, so part of the
gap is the ECO's and not the estimate's. After routing the stage and sign-off
agree within 3 ps. The slew column read 11 violations in the estimate and
none at sign-off, after the ECO stage's slew buffers.

4. Agreement on run C8
======================

Run C8 is the first chip built with the fitted RC whose final database is
its global-route database routed, with no ECO stage in between, so it is the
cleanest check of the estimate. ``correlate.py chip`` read it as below.

.. list-table:: Run C8 against sign-off, slow corner, func (ns)
   :header-rows: 1

   * - Stage
     - Flow WNS
     - Sign-off WNS
     - Mean gap, worst 20
     - Largest, smallest
   * - global route (estimate)
     - -0.442
     - -0.251
     - +0.063 (20 of 20 found)
     - +0.294, -0.604

The mean gap is inside 0.1 ns and the check passes. The slew column read 52
violations in the estimate and 48 at sign-off, nearly all on pad pins that
face the board.

5. Lane views against flat timing, run R1
=========================================

On run R1, ``make flat-timing`` failed in shift mode at the fast corner. The
worst setup path runs from the ``scan_en`` port into the scan enable of a
register-file clock gate in lane 1, and it read 16.179 ns flat against
16.278 ns on the lane's views. The figures below are from the R1 databases,
views regenerated at commit 6db909f, with the check of commit f0670f8.

5.1 Cause
---------

The flat and view reports of that path at the fast corner are excerpted
below. Both reach the lane's data pin at 23.661 ns. Flat, the data then
takes 0.710 ns to the clock gate, and the gate's clock arrives 0.335 ns after
the view's clock pin. With 0.135 ns of library setup, the lane needs
0.509 ns between its two pins, where the view gives 0.410 ns.

.. code-block:: text

   flat
     0.0641  0.0118  23.6616 v u_core.u_lane1/input84/A (sg13g2_buf_2)
     0.3333  0.0626  24.3712 v u_core.u_lane1/u_regfile.g_register[12].u_gate.u_cell/SCE (sg13g2_slgcp_1)
     0.0157  0.0025  40.9093 ^ u_core.u_lane1/u_regfile.g_register[12].u_gate.u_cell/CLK (sg13g2_slgcp_1)
                    -0.1346  40.5498   library setup time
                             16.1786   slack (MET)
   views
     0.0635  0.0113  23.6609 v u_core.u_lane1/scan_en (gomera_lane)
     0.0337  0.0078  40.5740 ^ u_core.u_lane1/clk (gomera_lane)
                    -0.4100  39.9390   library setup time
                             16.2781   slack (MET)

The view's setup value is that same clock gate check, taken without the
derates. The lane timed alone on the view's SPEF with its flow SDC gives
0.4579 ns for a falling ``scan_en``, and 0.4100 ns with the derates set to
1.0. ``write_timing_model`` returns the same view with the SDC's derates,
with derates of 1.0 and with a late derate of 2.0. The chip derates the
view's delay arcs, but no derate reaches its setup and hold values, so every
check of a lane input read short by 5% of the lane's data delay and clock
latency behind it.

The check added a second difference. The views are written from the lane's
extraction with the capacitance scaled as sign-off scales it (0.88 at the
fast corner, 1.12 at the slow one), while the flat session read the lane's
SPEF unscaled. Flat timing with the lane's SPEF at 0.88 reads 16.2186 ns on
the same path. The 0.099 ns at the fast corner therefore splits as shown
below.

.. list-table:: Gap on the scan_en path, fast corner, run R1
   :header-rows: 1

   * - Source
     - Part of the gap (ns)
   * - view checks written without the derates
     - 0.048
   * - lane wire capacitance 1.00 flat against 0.88 in the views
     - 0.040
   * - input slew and clock pin load of the view
     - 0.011

At the slow corner the two effects have opposite signs. The derates are
worth 0.117 ns on the views there, and the flat lane's lower capacitance gave
back 0.105 ns, so R1 read only 0.041 ns apart.

5.2 Fix
-------

``flow/views.tcl`` now writes each setup and hold value of a lane input again
from the same session's derated timing, after ``write_timing_model``. Every
data input is given zero input delay and the clock no uncertainty, so a setup
value is the period less the input's setup slack and a hold value is its hold
slack negated. With the derates at 1.0 the same steps reproduce all 640
values of the model within the last printed digit. The regenerated views
differ from R1's in those 640 values alone, and the LEF is unchanged. The
values rise by 0.034 to 0.100 ns at the fast corner, 0.049 to 0.150 ns at the
typical one and 0.078 to 0.242 ns at the slow one. The ``scan_en`` setup at
the fast corner is now 0.4579 ns.

``make flat-timing`` now reads both levels' SPEFs with sign-off's capacitance
scale in all three of its sessions. Its views session then reads what
sign-off reads. With R1's own views it gives 16.314 ns in shift mode at the
fast corner, where R1's sign-off reported 16.313 ns. Neither fix passes
alone, as the table below shows for shift-mode setup.

.. list-table:: Shift-mode setup, chip scope, flat against views (ns)
   :header-rows: 1

   * - Case
     - Slow
     - Fast
   * - run R1
     - 14.833 against 14.875 (-0.041)
     - 16.179 against 16.278 (-0.099)
   * - views regenerated, check unchanged
     - 14.833 against 14.758 (+0.076)
     - 16.179 against 16.230 (-0.052)
   * - R1 views, check scaled
     - 14.645 against 14.796 (-0.151)
     - 16.256 against 16.314 (-0.058)
   * - views regenerated, check scaled
     - 14.645 against 14.679 (-0.034)
     - 16.256 against 16.266 (-0.010)

5.3 Result
----------

With both changes the check passes in 105 s. The chip scope of each mode is
listed below, first for run R1 and then for the regenerated views. The
hierarchical figure is the lower of the lane alone and the chip on views.
Mode mbist reads as func at every row.

.. list-table:: Flat timing, chip scope (ns)
   :header-rows: 1

   * - Mode, corner, check
     - R1 flat
     - R1 hierarchical
     - Flat
     - Hierarchical
     - Difference
   * - func, slow, setup
     - 0.193
     - 0.193
     - 0.076
     - 0.114
     - -0.038
   * - func, slow, hold
     - 0.079
     - 0.079
     - 0.111
     - 0.111
     - 0.000
   * - func, fast, setup
     - 4.261
     - 4.261
     - 4.280
     - 4.280
     - 0.000
   * - func, fast, hold
     - 0.039
     - 0.039
     - 0.024
     - 0.024
     - 0.000
   * - shift, slow, setup
     - 14.833
     - 14.875
     - 14.645
     - 14.679
     - -0.034
   * - shift, slow, hold
     - 0.079
     - 0.079
     - 0.111
     - 0.111
     - 0.000
   * - shift, fast, setup
     - 16.179
     - 16.278
     - 16.256
     - 16.266
     - -0.010
   * - shift, fast, hold
     - 0.005
     - 0.005
     - 0.024
     - 0.024
     - 0.000

The lane scope stays within 0.009 ns in every row. The flat func setup at
the slow corner drops from 0.193 to 0.076 ns because the flat session now
carries 12% more wire capacitance. Its worst path runs from
``u_core.u_lsu.s_select1`` into ``load_return_data[28]`` of lane 1.

5.4 Open
--------

That func path shows what the views still leave out. It reads 0.076 ns flat
and 0.133 ns on the regenerated views, 0.057 ns apart (about 0.230 ns with
R1's setup value of that pin). The
view's checks are scalars written for a ``sg13g2_buf_4`` driving the input,
while the chip reaches the lane's ``input68`` buffer with a 0.251 ns slew.
The view's clock pin also loads ``clock_balance_657`` with the lane's whole
clock net as one capacitance, which puts the lane's clock 0.018 ns later than
flat at the slow corner. The check compares worst slacks only, so it passes,
because the views' worst path lies elsewhere (0.116 ns, an SRAM read into the
LSU).

The chip was not rebuilt on the new views, and sign-off, the hand-off and
the reports were not run again. The typical view was regenerated but is not
timed by the check, which has no typical corner. The lane itself needs no
rerun, since its databases and LEF are unchanged. Every chip stage from
synthesis on times the lanes by these views, so make rebuilds the chip from
``gomera-synth``. Short of that, sign-off, the hand-off and the reports can
be run again on the R1 chip with the new views, because only the check
values of the lane's inputs moved.

6. Agreement on run R2
======================

``make correlation`` was run on run R2's databases (both levels built at
commit af488e2 from a clean checkout). Both final databases passed the ECO
stage, so the worst paths at sign-off are not those of the estimate.

.. list-table:: Run R2 against sign-off, slow corner, func (ns)
   :header-rows: 1

   * - Level and stage
     - Flow WNS
     - Sign-off WNS
     - Mean gap, worst 20
     - Largest, smallest
   * - lane, global route (estimate)
     - -0.164
     - +0.101
     - +0.435 (16 of 20 found)
     - +0.865, -0.270
   * - chip, global route (estimate)
     - -1.000
     - +0.091
     - -0.216 (20 of 20 found)
     - -0.039, -1.146
   * - chip, after routing (ECO stage's extraction, before and after)
     - -0.696, +0.091
     - +0.091
     - not computed
     - not computed

Both levels fail the 0.1 ns aim. The lane's estimate is that of run L8 (the
lane's inputs have not changed since), and its gap grew from 0.107 ns
because the ECO stage mended the paths that the estimate reads worst. On the
chip the estimate is pessimistic: the routed database read -0.696 ns before
the ECO stage and the global-route estimate -1.000 ns, on I-cache paths
whose long single-strength stages the ECO stage buffered. After its reroute
the ECO stage's own extraction gave +0.091 ns, the figure of sign-off.

7. Lane views with slew tables, on run R4
=========================================

Run R4's ``make flat-timing`` failed in shift mode at the slow corner: 14.888
ns flat against 14.955 ns on the lane views, 0.067 ns apart against the
check's 0.05 ns, on ``scan_en`` into the lanes' clock gates. It is the case
left open in section 5.4: every setup and hold value of a view was one
number, timed with the SDC's ``sg13g2_buf_4`` driving the lane's input,
while the chip reaches the lane's input buffers with slower edges.

``flow/views.tcl`` (commit 5033ee9) now writes each check of a lane input
as a table over the slew at the lane's pin (``constrained_pin_transition``,
0.02, 0.1, 0.25, 0.5, 1.0 and 2.0 ns). Each column is timed with the lane's
data inputs at that slew (``set_input_transition``) on sign-off's derated
timing, as before. The session reads the SDC without its driving cells,
since OpenSTA takes a driving cell ahead of an input slew, and a driving
cell's own delay would count in every value. The clock pin's insertion
figures did not move. At the slow corner the ``scan_en`` setup (rising)
reads 1.662 ns at 0.02 ns and 2.107 ns at 2 ns of slew, where the scalar
was 1.684 ns; its hold 0.535 to 0.133 ns, where the scalar was 0.515 ns.

The views were written again from run R4's routed lane and ``flat_sta.py
flat-timing`` was run on run R4's chip and lane with them (the chip was not
rebuilt on them). It passes in 61 s:

.. list-table:: Flat timing on run R4 with the slew-table views (ns)
   :header-rows: 1

   * - Mode, corner, check, scope
     - Flat
     - Views
     - Difference
   * - func, slow, setup, chip
     - 0.119
     - 0.114
     - +0.006
   * - func, slow, setup, lane
     - 0.122
     - 0.114
     - +0.009
   * - func, fast, hold, chip
     - 0.026
     - 0.026
     - 0.000
   * - shift, slow, setup, chip
     - 14.888
     - 14.874
     - +0.014
   * - shift, fast, setup, chip
     - 16.299
     - 16.299
     - 0.000

Every other row is within 0.009 ns; mbist reads as func. The views are now
slightly pessimistic where they were optimistic. Because every chip stage
from synthesis on times the lanes by these views, the chip is built again
on them in the next run from a clean checkout.

8. Estimate against the routed database before the ECO stage, run R4
====================================================================

``make correlation`` compares the global-route estimate with sign-off's
extraction of the final database, which has passed the ECO stage. To part
the estimate's error from the ECO stage's changes, the same comparison was
made by hand (the sessions of ``correlate.py``) against the routed database
ahead of the ECO stage, ``5_route.odb``, with the ECO stage's extraction of
it at the slow corner (``5_4_eco_before_slow.spef``: the kit's RC rules and
sign-off's cut resistances and capacitance scale). Those are the same
netlists but for the router's antenna diodes. This is a probe on run R4's
databases, not a check of the project.

.. list-table:: Run R4, estimate against the routed database before the ECO stage (ns)
   :header-rows: 1

   * - Level
     - Estimate WNS
     - Routed WNS
     - Mean gap, worst 20
     - Largest, smallest
   * - lane
     - -0.164
     - -0.509
     - +0.206 (20 of 20 found)
     - +0.388, -0.015
   * - chip
     - -1.017
     - -0.619
     - -0.071 (20 of 20 found)
     - +0.143, -0.432

On the chip the estimate agrees within the 0.1 ns aim once the ECO stage is
left out, so the -0.216 ns of section 6 is the ECO stage's. The lane's
estimate is optimistic by 0.2 ns even on the same netlist. Eight of its
worst 20 endpoints are bit 20 of the register file, reached from
``state_write_data[52]`` through single-strength cells on long wires
(``input137``, an ``sg13g2_buf_1`` on 0.149 pF; ``_14900_``, an
``sg13g2_o21ai_1`` on 0.097 pF with a 1.47 ns slew). Routed, those three
nets carry 0.149, 0.078 and 0.097 pF against 0.132, 0.058 and 0.091 pF
estimated, and at such slews each 10 to 30% of capacitance costs 0.07 to
0.15 ns: the data path is 0.33 ns later routed than estimated. The lane's
capacitance trim of 0.92 (section 1) lowers these nets further. The ECO
stage buffers such stages after routing (run R4's lane: -0.509 ns routed,
+0.101 ns at sign-off), so the lane's closure does not rest on the
estimate, but the gap stays open: placement repair leaves single-strength
drivers on long nets, where the estimate's small capacitance errors become
large delay errors.

9. Slew margin on the lane
==========================

The lane's estimate in section 8 is optimistic on stages whose capacitance
error is multiplied by a slow slew. A slew margin on the lane's repair keeps
such stages out of the design. It was tried at commit b9e7e6a on the lane,
rebuilt from run R4's global placement, and then taken back out of the flow
(the commit after f365999), because the lane's detailed route did not converge
in the time given and the chip was not built with it. Release runs R5 to R7
are built without it.

9.1 Cause
---------

The kit's slow Liberty gives every cell the default limits of 2.507 ns of
slew and 0.3 pF. The chip's settings hold ``repair_design`` to half the slew
limit (``SLEW_MARGIN`` 50, set after run C6's long stages), but the lane had
no margin. On run R4's lane the global-route stage's ``repair_design`` found
one slew violation (RSZ-0034), and the remaining long stages were left to
setup repair, which judges them by their estimated slack. The path into bit
20 of the register file read +0.023 ns there and -0.284 ns routed.

Timed on run R4's global-route database and on its routed database with the
ECO stage's extraction, the slew of each driver at the slow corner differs
as below. The error is small below 0.5 ns and grows with the slew. Of the 93
stages over 1.0 ns in the estimate, 92 have single-strength drivers.

.. list-table:: Run R4's lane, routed slew less estimated slew, by estimated slew
   :header-rows: 1

   * - Estimated slew (ns)
     - Drivers
     - Mean difference (ns)
     - 90th percentile (ns)
   * - under 0.25
     - 14,314
     - -0.009
     - +0.006
   * - 0.25 to 0.5
     - 3,710
     - +0.001
     - +0.040
   * - 0.5 to 0.75
     - 525
     - +0.034
     - +0.100
   * - 0.75 to 1.0
     - 152
     - +0.078
     - +0.185
   * - 1.0 to 1.25
     - 59
     - +0.119
     - +0.254
   * - 1.25 to 1.5
     - 10
     - +0.133
     - +0.296
   * - over 1.5
     - 23
     - +0.243
     - +0.629

The capacitance behind it follows the net length. Against the routed
extraction, the estimate's wire capacitance is 1.69 times as large on nets
under 5 fF, 0.99 times on nets of 20 to 40 fF and 0.90 times on nets over
0.1 pF, so the lane's trim of 0.92 lowers the long nets most in need of it.
A different trim moves the gap but does not narrow it. Timed with a trim of
1.00, the same R4 databases give an estimate WNS of -0.399 ns and a mean gap
of -0.028 ns over the worst 20, but the gaps span 0.46 ns (+0.201 to -0.260
ns), against 0.40 ns with 0.92 (+0.388 to -0.015 ns). The trim is left at
0.92.

9.2 Change tried
----------------

The lane's ``repair_design`` held every net to 1.0 ns (``SLEW_MARGIN``
60 in ``flow/lane/config.mk``), above which the table shows a mean error of
0.12 ns or more. The margin applied at the placement stage's repair and at
the global-route stage's. The global-route stage's timing repair and its
legalization undo part of that repair, so ``flow/post_grt.tcl`` ran
``repair_design`` again ahead of the repair rounds on any level with a slew
margin, and legalized and routed the changed nets incrementally. It cannot
run after the rounds, because repair after their chain removal stops on
EST-0104. On run R4's clock-tree database with the margin alone, 22 stages
were still over 1.0 ns after the rounds, and with the second pass 3.

9.3 Result
----------

The lane was built at commit b9e7e6a from run R4's global placement
(``3_3_place_gp.odb``) through detailed routing, at 4 threads. Detailed
routing was limited to iteration 6 and ended with 179 markers, and the
router's antenna repair was skipped (``DETAILED_ROUTE_END_ITERATION=6``,
``SKIP_ANTENNA_REPAIR_POST_DRT=1``), because the full route at 4 threads
still held 29 markers after 70 minutes and was stopped. Both databases were
timed as in section 8, at the slow corner in mode func. The routed database
was extracted with ``flow/eco_extract.tcl`` and its capacitance scaled by
1.12, as the ECO stage does.

.. list-table:: Lane of commit b9e7e6a against run R4's lane, slow corner, func
   :header-rows: 1

   * - Figure
     - Run R4
     - Commit b9e7e6a
   * - Estimate WNS (ns)
     - -0.164
     - -0.149
   * - Routed WNS, before the ECO stage (ns)
     - -0.509
     - -0.160
   * - Mean gap, worst 20 (ns)
     - +0.206 (20 of 20 found)
     - +0.093 (20 of 20 found)
   * - Largest, smallest gap (ns)
     - +0.388, -0.015
     - +0.357, -0.004
   * - Stages over 1.0 ns, estimate
     - 93
     - 2
   * - Stages over 1.0 ns, routed
     - 139
     - 49
   * - Stages over 1.25 ns, routed
     - 55
     - 2
   * - ``u_regfile.g_register[15].value[20]``, estimate and routed (ns)
     - +0.023, -0.284
     - +1.185, +1.106

In the estimate the repair rounds ended at -0.149 ns in the flow's own mode,
against -0.148 ns on run R4, with hold at +0.06 ns. No stage of 0.75 ns or
more now reads its slew short by more than 0.074 ns on average.

Bit 20 of the register file has left the worst 20. ``_14900_`` now drives
two ``sg13g2_buf_4`` (``wire10984``, ``wire10983``) in place of 0.097 pF of
wire, and ``input137`` carries 0.096 pF routed at 0.61 ns. The worst
endpoint is still ``u_loads.pending[9]``, now reached from ``resync_flush``.
Its last gate, an ``sg13g2_o21ai_1``, drives a buffer at 0.77 ns of slew
routed. The largest gap, +0.357 ns, is on ``u_pipe_gate.u_cell/GATE``
(+0.226 ns estimated, -0.131 ns routed), which was not traced.

.. code-block:: text

   routed, commit b9e7e6a
     1  0.050  0.771  0.707  8.115 ^ _17497_/Y (sg13g2_o21ai_1)
     1  0.067  0.154  0.489  8.604 ^ wire10943/X (sg13g2_buf_4)
                                     -0.160   slack (VIOLATED)

The change applied to the chip too, whose settings carry ``SLEW_MARGIN``
50, so its global-route stage would run ``repair_design`` once more ahead of
the rounds. The chip was not built with it. Before the margin returns to the
flow, the lane's full detailed route must converge with it (29 markers were
left after 70 minutes at 4 threads, where run R4's lane routed clean in 29
minutes at 8), and the chip must be built with the second pass. On the lane, the full detailed
route, the ECO stage, sign-off, the views and ``make correlation`` were not
run, nor were the typical and fast corners compared.

9.4 Full route of the trial
---------------------------

The trial's lane was routed once more from the same global-route database
(``5_1_grt.odb`` of section 9.3) in the checkout of f365999 (the flow of
b9e7e6a), this time with no iteration limit and the router's antenna repair
on, at 6 threads, beside run R8. Detailed routing ended with no marker at
iteration 34, after 7,042 s; run R8's lane, from the flow without the
margin, routed clean at iteration 5 in 1,437 s at 8 threads. The routed
database was then taken through the ECO stage of the same flow. Both
comparisons below use the method of section 8 (``correlate.py``'s timing
sessions run by hand, slow corner, func).

.. list-table:: Trial lane, full route, against its estimate (ns)
   :header-rows: 1

   * - Figure
     - Route to iteration 6 (section 9.3)
     - Full route
   * - Estimate WNS
     - -0.149
     - -0.149
   * - Routed WNS, before the ECO stage
     - -0.160
     - -0.160
   * - Mean gap, worst 20
     - +0.093 (20 of 20 found)
     - +0.098 (20 of 20 found)
   * - Largest, smallest gap
     - +0.357, -0.004
     - +0.359, -0.003
   * - ECO stage's own figure, before and after (slow, setup)
     - not run
     - -0.157, -0.503 (88 endpoints failing)

Against the routed database the margin holds the mean gap inside 0.1 ns,
by 2 ps. The ECO stage then made the lane worse. Its ``repair_design``
mended one fanout violation (nine loads on ``place10477``, an
``sg13g2_buf_8`` in the reset tree) with an ``sg13g2_buf_2``,
``fanout11115``, which drives eight buffers on 0.368 pF at 1.164 ns of
slew. Sizing does not revisit it, and the recovery check from ``rst_n`` to
``u_fetch.queue[38]`` fell from +0.722 to -0.503 ns::

     2  0.244  0.180  0.411  5.760 ^ place10477/X (sg13g2_buf_8)
     8  0.368  1.164  0.969  6.730 ^ fanout11115/X (sg13g2_buf_2)
     8  0.097  0.192  0.679  7.409 ^ place10346/X (sg13g2_buf_4)
                                    -0.503   slack (VIOLATED)

The same repair runs in the release flow's ECO stage, where it found three
fanout violations on the lane and four on the chip of run R8; on run R8's
final lane, timed on sign-off's slow extraction, the worst recovery check
(``rst_n`` to ``state_read_data[19]``) reads +0.13 ns. That the stage can
leave a weak fanout buffer on a critical net is listed in the README. The trial's lane was not taken to
sign-off, its views were not written, and the chip was not built with the
margin. The margin stays out of the flow: with it the lane's detailed route took
7,042 s at 6 threads against 1,437 s at 8 without it, and its ECO stage
needs a fanout repair that leaves the reset tree's strength alone (section
12 tries one that does not count the diodes).

10. Agreement on run R5
=======================

``make correlation`` was run on run R5's databases (both levels built by one
``make signoff`` from a clean checkout of a556369). The chip's estimate is
also that of release run R7, whose chip differs from R5's only from the ECO
stage on.

.. list-table:: Run R5 against sign-off, slow corner, func (ns)
   :header-rows: 1

   * - Level and stage
     - Flow WNS
     - Sign-off WNS
     - Mean gap, worst 20
     - Largest, smallest
   * - lane, global route (estimate)
     - -0.164
     - +0.101
     - +0.435 (16 of 20 found)
     - +0.865, -0.270
   * - chip, global route (estimate)
     - -0.699
     - +0.200
     - -0.016 (20 of 20 found)
     - +0.098, -0.079

The lane is that of runs R2 and R4, so its figures are unchanged, and it
fails the check. The chip passes. Its worst sign-off endpoints, the LSU
``rd_tag`` registers, read within 0.1 ns of the estimate, while the paths
that the estimate reads worst (-0.699 ns) were mended by the ECO stage and
are not among them. ``make correlation`` stops
after the lane's failure, so the chip's line was run on its own
(``correlate.py chip``) on the same build.

11. Agreement on run R8, and the attempts on the lane
=====================================================

``make correlation`` was run on run R8's databases, both levels built by one
``make signoff`` from a clean checkout of b5f648f. The lane's inputs have
not changed since run R2; R8's chip is R5's up to the ECO stage and R7's
after it.

.. list-table:: Run R8 against sign-off, slow corner, func (ns)
   :header-rows: 1

   * - Level and stage
     - Flow WNS
     - Sign-off WNS
     - Mean gap, worst 20
     - Largest, smallest
   * - lane, global route (estimate)
     - -0.164
     - +0.101
     - +0.435 (16 of 20 found)
     - +0.865, -0.270
   * - chip, global route (estimate)
     - -0.699
     - +0.232
     - -0.103 (20 of 20 found)
     - +0.085, -1.059

Both levels fail the check on run R8. ``make correlation`` stops after the
lane's failure, so the chip's line was run on its own (``correlate.py
chip``) on the same build.

The chip misses by 0.003 ns. Nineteen of its worst 20 sign-off endpoints
read within 0.2 ns of the estimate. The twentieth,
``u_core.u_icache.invalidate_count[1]``, is the estimate's worst path
(-0.699 ns), which the ECO stage mended to +0.360 ns. Run R5's chip read
-0.016 ns over a different set of endpoints, since the SRAM clock trim of
767788d changed what the ECO stage made of the same routed chip.

The lane's worst 20 sign-off endpoints hold eight recovery checks of the
reset tree, each read about 0.99 ns by the estimate and 0.13 ns at
sign-off. Their loss is the ECO stage's, not the estimate's: the routed
lane reads +1.04 ns on them before the ECO stage. Its ``repair_design``
mended a fanout violation on ``place10477`` (an ``sg13g2_buf_8`` on the
reset net, nine loads) with an ``sg13g2_buf_2``, ``fanout11047``, on
0.306 pF at 0.97 ns of slew, which adds 0.91 ns to every path behind it::

     2  0.086  0.105  0.343  5.618 ^ place10477/X (sg13g2_buf_8)
     8  0.306  0.970  0.799  6.417 ^ fanout11047/X (sg13g2_buf_2)
     7  0.076  0.172  0.612  7.028 ^ place10370/X (sg13g2_buf_4)

Timed on sign-off's slow extraction with that one cell replaced by an
``sg13g2_buf_8`` (a probe in a timing session, the database unchanged), the
lane's worst 20 sign-off endpoints hold no recovery check and the mean gap
is +0.003 ns (13 of 20 found), with sign-off WNS still +0.101 ns. The
nine loads were eight cells and an antenna diode from the router; so were
the lane's other two fanout violations (eight cells and one or three
diodes). Sign-off does not count the diodes: run R8's chip holds 22 nets
of more than eight loads with them, and its fanout check reads at most
eight. The same repair put the ``sg13g2_buf_2`` on the reset tree of the
slew-margin trial (section 9.4).

The lane's gap stays in ``signoff/pending`` after the attempts below, each
recorded in the section named. The fourth was made after run R8 and is not
part of its flow; it closed the lane's gap but stopped the chip's ECO
stage, and was taken back out.

.. list-table:: Attempts on the lane's gap
   :header-rows: 1

   * - Attempt
     - Result
     - Section
   * - Layer RC fitted to sign-off's extraction per level, the kit's cut
       resistances, a capacitance trim of 0.92 on the lane (f48cb9d to
       84e1f0d)
     - mean gap -0.069 ns on run L6 (the fit's own route), +0.107 ns on
       run L8, +0.435 ns from run R2 on; +0.206 ns against the routed lane
       before the ECO stage (run R4)
     - 1 to 3, 6, 8
   * - Capacitance trim of 1.00 in place of 0.92, timed on run R4's
       databases
     - mean gap -0.028 ns against the routed lane before the ECO stage, but
       a spread of 0.46 ns (+0.201 to -0.260) against 0.40 ns; not taken
     - 9.1
   * - Slew margin of 1.0 ns on the lane's repair and a second
       ``repair_design`` at global route (b9e7e6a)
     - mean gap +0.098 ns against the routed lane before the ECO stage (full
       route); detailed route 7,042 s at 6 threads against 1,437 s at 8;
       the ECO stage then read -0.503 ns on a recovery path through a fanout
       buffer it inserted; taken back out
     - 9.2 to 9.4
   * - The ECO stage holds from ``repair_design`` every net that is over
       the fanout limit only by its antenna diodes (e552112)
     - lane: mean gap -0.005 ns, sign-off PASS at +0.043 ns (trial T9 and
       run R9); the chip's ECO stage crashed in the resizer in run R9, so
       the change was taken back out
     - 12
   * - The ECO stage takes out, once repair is over, the fanout buffers
       that ``repair_design`` put on those nets (294c212)
     - lane: mean gap -0.004 ns, sign-off PASS at +0.046 ns (trial T12);
       the chip's ECO stage passes (trial T10)
     - 13

12. Fanout held from repair where only antenna diodes exceed it
===============================================================

The ECO stage was made to hold from its ``repair_design`` every net whose
fanout is over the limit only by the router's antenna diodes
(``flow/eco.tcl`` at e552112); the other nets were repaired as before. It was tried on run R8's routed lane
(``5_route.odb``, copied into a clean checkout of b5f648f with the change to
``flow/eco.tcl`` alone), through the ECO stage, the final stage, the lane's
GDS with its fill, the sign-off command (at 6 jobs, with an ``--out`` of
its own) and ``correlate.py lane`` against that sign-off's extraction. This
is trial T9; the chip was not built on its lane.

The stage held the three nets of section 11 (``net9983``, eight loads and
three diodes; ``net10476`` and ``net8983``, eight loads and one diode) and
repaired the rest as before.

.. list-table:: Lane of run R8 and of trial T9 (same routed database), slow corner, func
   :header-rows: 1

   * - Figure
     - Run R8
     - Trial T9
   * - ECO stage's own setup WNS, after (ns)
     - +0.103
     - +0.045
   * - Sign-off setup WNS (ns)
     - +0.101
     - +0.043
   * - Sign-off hold WNS, fast (ns)
     - +0.050
     - +0.049
   * - Sign-off fanout, worst
     - 8 (``_14158_/Y``)
     - 8 (``place9984/X`` and ``place10477/X``, whose diodes it does not
       count)
   * - Sign-off verdict
     - ``SIGNOFF PASS gomera_lane``
     - ``SIGNOFF PASS gomera_lane: 28 passed``
   * - ``correlate.py lane``, mean gap over the worst 20 (ns)
     - +0.435 (16 of 20 found), fails
     - -0.005 (14 of 20 found), passes
   * - Largest, smallest gap (ns)
     - +0.865, -0.270
     - +0.103, -0.317

With the reset tree left as routed, no recovery check is among the lane's
worst 20 endpoints and the estimate agrees with sign-off on average. The
setup WNS is 0.058 ns lower than in run R8: the ECO stage's long-stage
buffers and sizing came out differently on the unsplit nets, and its worst
endpoint is now ``u_csr.instret_low_full`` (+0.043 ns at sign-off, +0.117
ns estimated).

The four fanout violations of run R8's routed chip are also over the
limit only by their diodes (``place15994``, eight cells
and nine diodes; ``_22219_``, three and nine; ``_36764_`` and
``place17108``, eight and four each), so the changed stage holds
those too, where in run R8 it buffered them. ``make correlation`` on the chip
(-0.103 ns in run R8) is not addressed by it.

The change went into the flow after release 1.3 (e552112) and was taken
back out at the next commit, after run R9. Run R9 was one ``make signoff
SIGNOFF_JOBS=8`` in a clean checkout of e552112 with an empty build folder.
Its lane came out as trial T9's (ECO stage +0.045 ns, ``SIGNOFF PASS
gomera_lane: 27 passed``, setup +0.043 ns, hold +0.049 ns), and
``correlate.py lane`` on it read -0.005 ns (14 of 20 found) and passed.
The chip, built again from synthesis on that lane's views, crashed in its
ECO stage (signal 11, ``make signoff`` exit 2): the stage held four nets
of its routed chip (``_06448_``, six cells and 16 diodes; ``net13876``,
eight and six; ``net16998``, three and nine; ``net14346``, six and three),
and the first ``repair_timing`` then stopped in the resizer's buffer
removal, in ``GlobalRouter::getPinGridPositions`` called from
``Resizer::makeBufferedNetGroute``, on its first endpoint
(``u_core.u_lsu.rd_tag[15]``, -0.072 ns). The same routed chip taken
through the ECO stage of b5f648f, which does not hold the nets, passed
that point. Which net the resizer read is not known. The chip's sign-off,
its own checks and the rest of run R9 were not run.

13. Diode-only fanout buffers taken out after repair
====================================================

Holding the diode-only nets from ``repair_design`` (section 12) served the
lane but crashed the chip's ECO stage. The crash was taken apart on run
R9's routed chip (``5_route.odb``, with run R9's lane views), each variant
of ``flow/eco.tcl`` run through the ECO stage alone in a checkout of
337b314 with that file changed, at 6 threads (trial T10). Every variant listed the same four nets
(``_06448_``, ``net13876``, ``net16998``, ``net14346``).

.. list-table:: ECO stage variants on run R9's routed chip (trial T10)
   :header-rows: 1

   * - Variant
     - Result
   * - Nets held (dont_touch) through ``repair_design`` only (e552112, run
       R9)
     - signal 11 at the first move of the first ``repair_timing``
       (``u_lsu.rd_tag[15]``, a path of wire buffers after a D-cache tag
       SRAM, none of the four nets), in
       ``GlobalRouter::getPinGridPositions`` from the buffer removal's slew
       estimate
   * - Nets held through the setup repair as well
     - the same crash at the same point
   * - As above, with ``-skip_buffer_removal``
     - signal 11 at the same point, now in ``GlobalRouter::addDirtyNet``
       from ``dbInst::swapMaster`` of the first resize
   * - Nets held through ``repair_design`` only, the placement estimate and
       the extraction read again after it
     - the same crash
   * - Nets held through the setup repair, without the SRAM clock trim
     - the same crash
   * - Nets not held; the buffers that ``repair_design`` put on them taken
       out by ``remove_buffers`` right after it
     - the same crash (``getPinGridPositions``)
   * - Nets not held; the buffers taken out in the database
       (``::gomera_unbuffer``) once setup, slew and hold repair are over
     - no crash; stage after: setup +0.208 ns slow, hold +0.110 ns slow,
       +0.016 ns fast, +0.042 ns typical; no router marker
       (``5_4_eco.odb`` written)

The crash does not follow the four nets, the trim, or whether
``repair_design`` changed the design: it comes whenever the chip's first
``repair_timing`` runs on a netlist in which those nets are unsplit, and its
cause inside the resizer and the global router was not found. The last
variant keeps the release's order, in which the chip's repair has always
run, and takes the eight fanout buffers out (``fanout19203`` to
``fanout19210``, a tree of two levels on two of the nets, so three rounds)
before legalization and the reroute. In the trial its last step, the copy
of the route stage's SDC, failed because the script's comments were edited
while it ran; the figures above were written before that step. With the
stage's own extraction in place of sign-off's (the chip's final stage and
sign-off were not run in the trial), ``correlate.py chip`` read a mean gap
of -0.003 ns (20 of 20 found; largest +0.097 ns, smallest -0.136 ns;
estimate WNS +0.097 ns, extracted +0.208 ns) and passed.

The same stage was run on run R9's routed lane (the routed lane of run R8)
in a checkout of 337b314 with the last variant's ``flow/eco.tcl`` (that of
294c212 but for its comments), at 6 threads, then the final stage, the lane's
GDS with its fill, the sign-off command (6 jobs, ``--out`` of its own) and
``correlate.py lane`` (trial T12). It took out ``fanout11045`` to
``fanout11047``, the buffers of the three nets of section 11.

.. list-table:: Lane of run R8, trial T9 and trial T12 (same routed database), slow corner, func
   :header-rows: 1

   * - Figure
     - Run R8
     - Trial T9 (held)
     - Trial T12 (taken out)
   * - ECO stage's own setup WNS, after (ns)
     - +0.103
     - +0.045
     - +0.049
   * - Sign-off setup WNS (ns)
     - +0.101
     - +0.043
     - +0.046
   * - Sign-off hold WNS, fast (ns)
     - +0.050
     - +0.049
     - +0.049
   * - Sign-off verdict
     - ``SIGNOFF PASS gomera_lane``
     - ``SIGNOFF PASS gomera_lane: 28 passed``
     - ``SIGNOFF PASS gomera_lane: 28 passed``
   * - ``correlate.py lane``, mean gap over the worst 20 (ns)
     - +0.435 (16 of 20 found), fails
     - -0.005 (14 of 20 found), passes
     - -0.004 (14 of 20 found), passes
   * - Largest, smallest gap (ns)
     - +0.865, -0.270
     - +0.103, -0.317
     - +0.103, -0.316

The change is in the flow from 294c212 (``flow/eco.tcl``). A global-route
long-stage buffer was also tried on run R9's chip tree (the ECO stage's
search for single gates on long wires, run at global route within 0.1 ns):
it found one stage and moved the flow's own worst slack by nothing
(-0.461 ns before and after), and the estimate that ``correlate.py``
reads from +0.097 to +0.107 ns, so it was not taken into the flow.

14. Agreement on run R10
========================

``make correlation`` was run on run R10's databases, both levels built by
one ``make signoff`` from a clean checkout of 294c212, whose ECO stage takes
the diode-only fanout buffers out after repair (section 13). With the lane
passing, ``make correlation`` went on to the chip.

.. list-table:: Run R10 against sign-off, slow corner, func (ns)
   :header-rows: 1

   * - Level and stage
     - Flow WNS
     - Sign-off WNS
     - Mean gap, worst 20
     - Largest, smallest
   * - lane, global route (estimate)
     - -0.164
     - +0.046
     - -0.004 (14 of 20 found)
     - +0.103, -0.316
   * - chip, global route (estimate)
     - -0.608
     - +0.003
     - +0.012 (20 of 20 found)
     - +0.203, -0.274

Both levels pass, and the ``checks:correlation`` row was taken out of
``signoff/pending``. The lane's figures are trial T12's, whose final
netlist run R10's lane repeats.

The chip's three worst sign-off endpoints are bus read captures
(``u_memctl.capture_data[0]`` +0.003 ns, ``capture_check[0]`` +0.027 ns,
``capture_data[1]`` +0.191 ns), and the estimate reads them worse still
(-0.259, -0.247 and -0.038 ns). The global-route stage's own repair, which
times the bus against an ideal copy of ``mem_clk`` carrying the forwarded
clock's latency as measured on the built tree, read the same paths worst
(-1.175 ns on ``capture_check[0]``) and could not mend them: each is the
input pad, one buffer and two gates into the register. The ECO stage
leaves paths to and from ``mem_clk`` out. They are met at sign-off, by
3 ps at the least (``chip_closure.rst``, run R10).
