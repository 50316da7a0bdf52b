===============================================
ECO stage on the routed levels (E1 to E4)
===============================================

1. Stage
========

The ECO stage (``flow/eco.tcl``, ``make lane-eco`` and ``make gomera-eco``)
takes a level's routed database, extracts it as sign-off does, repairs slew,
capacitance, fanout, setup and hold, legalizes the new and resized cells,
routes again every net that changed and writes the result as the final
stage's ``6_1_fill.odb``. The final stage then only reports and streams it
(``do-6_final.sdc do-6_report`` and the GDS). The routed ``5_route.odb`` is
no longer overwritten.

The stage reads timing in mode func at the slow, fast and typical corners,
on its own extraction of the routed database with the kit's cut
resistances. The capacitance of each corner is scaled as in sign-off's SPEF
(1.12 at slow, 0.88 at fast). Setup is repaired by sizing, pin swaps and
buffer removal only, and hold by delay buffers.

Every net whose pins changed, or whose cells were added, moved or resized,
loses its wire before global routing. Detailed routing is repeated on the
nets of any marker left, three rounds at most, and the stage stops with an
error if markers remain. Antenna violations are then repaired with diodes
and another route.

2. Reading sign-off's slack
===========================

Sign-off read setup at -1.569 ns at the slow corner on the lane of run L6,
while the stage had printed ``worst slack max 0.83``. The table below gives
the stage's reading on the same routed database as each difference was
removed.

.. list-table:: Lane of run L6, setup WNS at the slow corner
   :header-rows: 1

   * - Reading
     - WNS (ns)
   * - extraction in the session, reaching no timing corner
     - +0.83
   * - SPEF read into each corner, nominal capacitance, flow mode
     - -1.211
   * - slow corner's capacitance scaled by 1.12, flow mode
     - -1.526
   * - scaled capacitance, SDC read in mode func
     - -1.569
   * - sign-off, run L6
     - -1.569

The first step was already in the stage. The capacitance scale accounts for
0.32 ns. The flow's own mode leaves ``clk`` without its driving cell and
``scan_en`` free, which accounts for the last 0.04 ns. The derates and the
slow corner's Liberty were the same in both. In mode func the stage counts
253 failing endpoints, as sign-off does.

On the chip of run C6, the stage first read the fast corner at -1.02 ns
setup and -0.63 ns hold, where sign-off read +3.89 ns and -0.10 ns. A session
with only the fast corner loaded read +3.886 ns and -0.103 ns, so the cause is
OpenSTA mixing the corners in the latency of the generated ``mem_clk`` when
several are loaded. Paths to and from ``mem_clk`` are therefore left out of
the stage's session. The stage then reads sign-off's figures at every corner
of the chip, except that at the slow corner it counts 180 failing endpoints
and -87.68 ns TNS against 187 and -90.85 ns. The seven endpoints that it
leaves out are bus input paths from ``mem_data`` (worst -0.898 ns, -3.17 ns
together), which the stage does not repair.

3. Causes of the failed reroutes
================================

Run L6's ECO pass stopped in detailed routing with DRT-1010 (a non-orthogonal
wire on ``state_read_data[43]``, ``data_wdata[31]`` and two more port nets).
That version extracted in the same session, and ``extract_parasitics``
rewrites the wires of the database it runs on. The lane's DEF written after
extraction differs from the one written before it in its wiring (463,773
lines of diff). The extraction now runs in a session of its own.

Run C5's ECO pass inserted 86 hold buffers and resized 56 cells but took no
wire out (``eco.tcl: 0 nets on changed cells routed again``), and it ended
at 64 markers, shorts and spacing against VDD and VSS. The stage now
compares every net's pins before and after the repair, so that nets changed
by pin swaps and removed buffers lose their old wires too.

The first passes on the L6 and C6 databases showed three more faults, each
now fixed in the stage:

* On the lane, rebuffering strung over 30 buffers on the PC increment. It
  read -0.14 ns on estimated wires and -5.13 ns once the buffers were
  legalized and routed.
* On the chip, global routing started ahead of the repair lent the resizer
  its routes, and repair stopped with GRT-0703.
* On the chip, with a tenth of every layer held back in global routing,
  detailed routing still held 563 markers after 11 iterations (shorts on
  Metal4, Metal5 and TopMetal1). The chip's reroute now keeps the
  reservations of its own global route.

4. Results
==========

Run E1 is the lane's routed database of run L6, taken through the stage of
commit 0800aeb at one thread. Run E2 is the chip's routed database of run
C6, on the lane views of run L6, taken through the stage of commit 06a44b5
at three threads. The before and after figures in the tables are the
stage's own, on its extraction of the database that it reads and writes.
Sign-off (``--only`` routing, antenna, parasitics, slack, electrical and,
for the lane, LVS and DRC) then ran on each final database.

The lane's figures are given in the table below.

.. list-table:: Run E1, lane
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS, TNS, failing endpoints, slow
     - -1.569 ns, -56.80 ns, 253
     - -0.915 ns, -31.81 ns, 118
   * - Setup WNS, fast and typical
     - +1.354 ns, +0.926 ns
     - +1.134 ns, +0.623 ns
   * - Hold WNS, slow, fast and typical
     - +0.153 ns, +0.039 ns, +0.090 ns
     - +0.158 ns, +0.041 ns, +0.093 ns
   * - Slew, capacitance and fanout violations
     - 0, 0, 4
     - 0, 0, 0
   * - Router markers
     - 0
     - 0, after one round
   * - Antenna violations after the reroute
     - 
     - 0
   * - Runtime
     - 
     - 23.4 min, 22.8 of it before the route was clean

The repair resized 117 cells, swapped pins on 87, removed 4 buffers and
inserted 4 for fanout. The largest legalization move was 200 um. The
stage took out 369 wires of 373 changed nets::

    eco.tcl: 101 cells added, moved or resized, 4 removed, 373 nets changed, 369 wires taken out (1.0 min)
    eco.tcl: detailed route round 1, 0 markers on 0 signal nets (22.8 min)
    eco.tcl: after  slow setup WNS  -0.915 ns  TNS   -31.810 ns  failing   118

Sign-off read the lane after the ECO as the stage did: setup -0.915 ns at
the slow corner on 116 register endpoints and two output ports, 118 in
all. Hold stayed at +0.035 ns. Routing, antenna, LVS, DRC (without the
density rules), parasitics and electrical passed. The two output ports did
not miss before::

    fail output_setup/func/slow_1p08V_125C: -0.33885 ns, u_fetch.fetch_addr[7]$_DFF_PN0_/Q to fetch_addr[7]
    fail setup/func/slow_1p08V_125C: -0.91544 ns, u_execute.memory_csr_index[0]$_DFF_PN0_/Q
         to u_csr.instret_low_full$_DFFE_PN0P_/D; 116 of 3490 endpoints miss, by 31.37 ns in all

Both come from ``repair_design``. The timer counts antenna diodes as loads,
so it saw four nets over the fanout of 8 where sign-off, which leaves diodes
aside, saw none. The buffer put in on one of them (``fanout9289``, an
``sg13g2_buf_1``) drives 244 fF and costs ``fetch_addr[7]`` 1.2 ns
(+0.872 ns before, -0.339 ns after).

The chip's figures are given in the table below.

.. list-table:: Run E2, chip
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS, TNS, failing endpoints, slow
     - -2.637 ns, -87.68 ns, 180
     - -1.081 ns, -7.83 ns, 17
   * - Setup WNS, fast and typical
     - +3.886 ns, +1.562 ns
     - +4.298 ns, +2.367 ns
   * - Hold WNS, slow
     - +0.088 ns
     - +0.098 ns
   * - Hold WNS, TNS, failing endpoints, fast
     - -0.103 ns, -0.720 ns, 14
     - -0.038 ns, -0.050 ns, 2
   * - Hold WNS, TNS, failing endpoints, typical
     - -0.018 ns, -0.034 ns, 2
     - +0.026 ns, 0, 0
   * - Slew, capacitance and fanout violations, all corners
     - 217, 186, 3
     - 109, 139, 3
   * - Router markers
     - 0
     - 0 after each of three routes
   * - Antenna violations after the reroute
     - 
     - 14 nets (54 diodes), then 1 net (1 diode), then 0
   * - Runtime
     - 
     - 26.9 min

The repair resized 125 cells, inserted 23 buffers for slew and capacitance
and 16 for hold, swapped pins on 36 cells and removed 4 buffers. The
largest legalization move was 42 um::

    eco.tcl: 146 cells added, moved or resized, 3 removed, 432 nets changed, 394 wires taken out (1.3 min)
    eco.tcl: after  slow setup WNS  -1.081 ns  TNS    -7.834 ns  failing    17
    eco.tcl: after  fast hold  WNS  -0.038 ns  TNS    -0.050 ns  failing     2

Sign-off read the chip after the ECO at -1.0811 ns setup (24 of 8,619
endpoints, the stage's 17 and the seven bus inputs) in func and mbist, and
-0.038 ns hold at the fast corner in all three modes. Routing, antenna and
parasitics passed. At the slow corner 62 pins are over the slew limit,
against 170 in run C6, and the pad pins keep their board load. The typical
corner no longer misses hold, so its pending row has nothing left to cover.

5. Not run or open
==================

The items below were not run, or remain open after these runs.

* The lane's extra fanout buffers stay in the stage. Skipping
  ``repair_design`` where only fanout is over was tried, and OpenROAD then
  crashed in the first pin swap of ``repair_timing`` (signal 11 in
  ``grt::GlobalRouter::addDirtyNet``), so that change was withdrawn. A
  ``set_max_fanout`` on the design does not loosen the Liberty's default of
  8.
* Both levels still miss setup at the slow corner, and the chip misses hold
  by 0.038 ns at the fast corner on two endpoints. Hold is repaired to no
  margin on estimated wires.
* The stage reads mode func only. Sign-off's other modes gave the same worst
  hold and setup paths on both levels, before and after the ECO.
* Paths to and from ``mem_clk`` are not read or repaired by the stage.
* The chip's GDS, seal ring and fill, DRC and LVS were not run on run E2.
  The lane's timing views were not written again from run E1, and the chip
  of run E2 was built on those of run L6.
* The runs called the ORFS ``run`` target directly, as the make rules do,
  at one and three threads. Only ``make lane-final`` ran through the make
  rules.

6. Long stages, held clock nets and the full reroute (E3, E4)
=============================================================

6.1 Cause
---------

After runs L8 and C8 both levels still missed setup at the slow corner, and
each worst path ended in one single-strength gate driving a long wire,
which the stage's sizing could not mend (no larger ``o21ai`` or ``a22oi``
exists in the kit's library). The sign-off reports of the two runs show
them::

    L8   1  115.7061  1.7390  1.4186  8.5412 ^ _17497_/Y (sg13g2_o21ai_1)     -0.403 ns
    C8   1  215.2193  1.3818  1.1877 10.2504 ^ _26329_/Y (sg13g2_nor2b_2)     -0.251 ns

The chip's reroute on run C8 had also gone from 19 to 27 and 47 markers in
three rounds, each of which took out only the wires of the marked nets and
kept their guides. Run C8's tree-stage repair had strung 26 rebuffer cells,
14 of them ``sg13g2_buf_1``, on clock nets that the chip's own trunk,
balance and split code had made in the same session, and one of them gave
``u_core.u_lsu.pw_set[3]`` its clock-pin slew of 169.6 ps.

6.2 Fix
-------

The stage now searches the slow-corner paths within 0.1 ns of failing for
stages that drive over 30 fF and take over 0.25 ns, and puts an
``sg13g2_buf_8`` at each such driver, on the extracted wires before sizing
and once more after it. Hold repair keeps the setup margin of 0.1 ns. When
the changed nets leave markers, the second round routes every signal net
again on the stage's own guides. Every repair in the flow and in the stage
runs with the clock network held (``::gomera_hold_clock_nets`` in
``flow/repair_rounds.tcl``).

6.3 Results
-----------

Run E3 is the lane's routed database of run L8, run E4 the chip's routed
database of run C8 on run L8's views, each taken through the stage at six
threads in a checkout of the commit named. The figures are the stage's own
at the slow corner.

.. list-table:: Runs E3 and E4
   :header-rows: 1

   * - Run
     - Stage commit
     - Long-stage buffers
     - Setup WNS before (ns)
     - Setup WNS after (ns)
     - Hold WNS after, fast (ns)
     - Router markers
   * - E3, lane, failing paths only, after sizing
     - 442b706
     - 3
     - -0.508
     - -0.001 (1 endpoint)
     - +0.052
     - 0 after one round
   * - E3, lane, before and after sizing, within 0.1 ns
     - 828293a
     - 60
     - -0.508
     - +0.027
     - +0.049
     - 0 after one round
   * - E4, chip, failing paths only, after sizing
     - 442b706
     - 1
     - -0.251
     - +0.153
     - +0.029
     - 0 after one round

The lane's last miss after the first form was a state-port path on which
sizing had changed cells and judged their rerouted nets on estimates. Once
routed, an ``sg13g2_o21ai_1`` on 90 fF took 1.17 ns::

    3    0.085    0.088    0.202    5.908 ^ place8960/X (sg13g2_buf_8)
    5    0.103    0.521    0.499    6.407 v _24063_/Y (sg13g2_inv_1)
    4    0.038    0.206    0.412    6.819 v place8714/X (sg13g2_buf_1)
    1    0.090    1.362    1.170    7.989 ^ _24594_/Y (sg13g2_o21ai_1)
                                    -0.001   slack (VIOLATED)

A second round of the stage on its own routed and extracted result was
tried for that case. Its setup repair stopped on EST-0104 (inconsistent
parasitics state), with and without fresh estimates ahead of the SPEF, as a
second pass in a new session had on run L8, so the stage makes one round.
Run E4 ended with 47 slew and capacitance violations, the 22 inout pads and
the ``error_flag`` net of the north pads, which run C8 had held from
buffering; that net now gets an ``sg13g2_buf_16`` at its driver when the
chip is placed. The chip's full reroute on its stage guides was not needed
in E4 and has not been exercised. Sign-off was not run on E3 or E4.
