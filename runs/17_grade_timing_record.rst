.. ===========================================================================
.. 17_grade_timing_record.rst  Release 1.1 layouts timed at 800 ps
.. ===========================================================================

=====================================================================
Runs 55 and 56: The Release 1.1 Layouts at the 1.25 GHz Grade
=====================================================================

The 1.25 GHz grade is built from the RTL and flow scripts of release 1.1,
with a core period of 800 ps in place of 889 ps. Before its first layout,
the routed 1.1 databases of the bank (run 55) and the top (run 56) were
timed at both periods with the functional constraints, SS alone loaded, and
their failing setup ends were sorted into classes by where they start and
end. Both runs read the final database of each level with its extracted
parasitics (``6_final.spef``) and the mode's file after them, as the
hand-off constraints are read. The test inputs are held at 0, the bank's
``scan_enable`` included, which the flow frees for hold repair. The top
reads the bank's SS Liberty view of release 1.1.

The timing is ``flow/common/timing_classes.tcl``, run on each level through
the layout tool as ``$(LAYOUT_RUN)`` runs a stage, with the environment that
``make -n GRADE=1250 LEVEL-run STAGE=6_final
SCRIPT=flow/common/timing_classes.tcl`` prints and these settings added::

   FLOW_CORNERS=ss FLOW_SDC=/dev/null FLOW_MODE_SDC=constraints/LEVEL_func.sdc
   FLOW_CORE_PERIOD=800 (or 889) FLOW_REPORTS=<folder> FLOW_SLACK_LIMIT=0 (or 89)

The classes come from ``scripts/timing_classes.py`` on the reports folder.
Each session took about 3 s at either level.

1 Slack by path group
=====================

The setup figures by path group are listed below. TNS and counts are per
group, and an end that fails in two groups (a counter bit under the clock
and under the reset's maximum delay) counts in both, so the group TNS of the
top adds up to more than its figure over all ends.

.. table:: Setup at SS by path group, ps

   ======= ============= ========= ========= ========== ======== ========
   Level   Group         WNS 889   WNS 800   TNS 800    Ends 889 Ends 800
   ======= ============= ========= ========= ========== ======== ========
   bank    core_clk      +20.0     -69.0     -2,236.1   0        63
   top     core_clk      +28.4     -58.9     -13,823.4  0        378
   top     path delay    +30.6     -58.4     -1,309.1   0        44
   top     asynchronous  +567.5    +478.5    0          0        0
   top     mgmt_clk      +2,058.0  +2,058.0  0          0        0
   top     all ends      +28.4     -58.9     -14,206.3  0        390
   ======= ============= ========= ========= ========== ======== ========

At 889 ps the layout tool's extraction reads the bank at +20.0 ps and the top
at +28.4 ps, where sign-off of the same layouts (runs 51 and 52) read +30.5
and +17.0 ps. Figures of this record are therefore the flow's own, and
sign-off can be expected to read the top's long paths slower, by up to the
23 ps of specification section 9.1.

Hold does not move with the period. At SS it is +19.0 ps in the bank and
+29.0 ps at the top at both periods. At FF with the 800 ps constraints it is
+5.8 ps in the bank and +10.0 ps at the top (+18.6 ps on ``mgmt_clk``), and
setup at FF is +143.0 and +110.0 ps.

2 Why every class lands near the same slack
===========================================

Every register-to-register class loses exactly the 89 ps of the period. The
bank's worst path reads +20.0 ps at 889 ps and -69.0 ps at 800 ps, and the
top's worst merge path +30.1 and -58.9 ps. The figures at 889 ps are the
margins at which the threshold swap stops (20 ps in the bank and 30 ps at
the top, specification section 9.3). After routing, every cell with slack
went back from SLVT to LVT or RVT until its paths stood at the margin. The 1.1 layouts thus hold many paths at the
margin, and every register-to-register end with less than 89 ps of slack at
889 ps fails at the new period. With the port and reset paths that fail,
they make 63 ends in the bank and 390 at the top.

Port paths lose less, because their budgets move with the period. The 65%
budget falls from 578 to 520 ps, so a bank or hit-link port path loses
31 ps, and the event link's 40% falls from 355 to 320 ps, so its paths lose
54 ps. The bank's ports all pass at 800 ps (worst +27.9 ps, ``lookup_key``
into the input queue), and so does the top's hit link (+0.4 ps from
``hit_credit``, +2.5 ps to ``hit_id``). The event link meets exactly
(-0.0 ps, ``ev_valid`` to the ready register) and misses by 24.6 ps into the
tag credit counter.

3 Bank classes (run 55)
=======================

The failing ends of the bank at 800 ps are listed below by class. The worst
slack at 889 ps is that of the same class in a second run that lists every
end within 89 ps (``FLOW_SLACK_LIMIT=89``), and every class keeps its ends
between the two runs.

.. table:: Failing setup ends of the bank at 800 ps, SS

   ==================================== ==== ======== ======== =========
   Class                                Ends WNS ps   TNS ps   WNS 889
   ==================================== ==== ======== ======== =========
   register bus read                    30   -69.0    -1,295.1 +20.0
   second-level stage                   3    -68.8    -193.7   +20.2
   node SRAM into third-level compare   4    -64.7    -206.4   +24.3
   root stage                           3    -64.7    -164.2   +24.3
   level-2 pointer read                 13   -42.9    -318.7   +46.1
   list reader                          8    -19.1    -57.9    +69.9
   hit FIFO write                       2    -0.1     -0.1     +88.9
   ports                                0    +27.9    0        +58.9
   all                                  63   -69.0    -2,236.1 +20.0
   ==================================== ==== ======== ======== =========

The worst path of each class is described below. Depth counts the cells
between the launching and the capturing pin. The wire is measured twice on
the routed database: the routed length of every net on the path with all
its branches (from the database's own wires), and the Manhattan distance
from each driver pin to the path's next pin, added up.

.. table:: Worst path of each bank class at 800 ps

   ================= ================================== ==================================== ===== ============= ====== =====
   Class             Startpoint                         Endpoint                             Cells RVT, LVT,     Routed Pin to
                                                                                                   SLVT          um     pin um
   ================= ================================== ==================================== ===== ============= ====== =====
   register bus read ``u_register_bus.bus_addr_q[0]``   ``u_register_bus.bus_rdata[12]``     14    8, 6, 0       235.9  190.3
   second level      ``u_root_stage.stage2_root_slot``  ``u_level2_stage.stage3_node[1]``    13    7, 4, 2       337.4  111.8
                     ``[0]``
   node SRAM         ``u_node_sram.u_macro/rd_out``     ``u_level3_stage.stage5_lane[1]``    15    8, 3, 4       87.0   48.1
                     ``[137]``
   root stage        ``u_input_queue.read_slot[0]``     ``u_root_stage.stage2_root_slot[0]`` 14    8, 6, 0       168.8  54.6
   level-2 pointer   ``u_level2_stage.stage3_node[0]``  ``u_node_stage.stage4_level2_``      11    10, 1, 0      203.5  102.8
                                                        ``pointer[2]``
   list reader       ``u_list_reader.list_remaining``   ``u_compactor.beat_entry_last[1]``   12    5, 7, 0       66.6   57.5
                     ``[13]``
   hit FIFO write    ``u_hit_fifo.write_slot[4]``       ``u_hit_fifo.g_slot[4].entry[57]``   7     7, 0, 0       254.2  57.6
   ================= ================================== ==================================== ===== ============= ====== =====

Only the node SRAM class holds an SRAM read. Its macro drives ``rd_out`` at
239.8 ps after its clock pin (218 ps in the typical view with the 10%
derate), and the third-level compare behind it takes 561.7 ps::

                      207.8  207.8   clock network delay (propagated)
     5    4.5    8.8  239.8  447.6 ^ u_sram_ports.u_node_sram.u_macro/rd_out[137] (fakeram7_64x256)
     2    1.0   13.4   13.3  460.9 v _24082_/Y (INVx1_ASAP7_75t_R)
                            1009.3   data arrival time
                      -30.0  944.6   library setup time
                             -64.7   slack (VIOLATED)

The bank's classes are logic, not wire: no worst path runs more than 57 um
from start to end. The register bus read is the bus's read multiplexer
behind its address decode. The second-level stage is the
8:1 read of seven boundaries into seven comparators and the count of
specification section 3.2, with two SLVT cells left. Five of the seven worst
paths carry no SLVT cell at all, so the swap had taken them to the margin.
The level-2 pointer read is the 64:1 pointer select during the node read,
and it fails by 42.9 ps on RVT cells alone.

4 Top classes (run 56)
======================

The failing ends of the top at 800 ps are listed below by class, each end in
the class of its worst path. At 889 ps some ends have another worst path
than at 800 ps (a port's path, whose budget moved less), so the ends of a
class differ slightly between the two runs. The hit link is listed although
none of its ends fails.

.. table:: Failing setup ends of the top at 800 ps, SS

   ============================== ==== ======== ========= =========
   Class                          Ends WNS ps   TNS ps    WNS 889
   ============================== ==== ======== ========= =========
   merge select and lanes         160  -58.9    -5,305.3  +30.1
   register reads                 18   -58.8    -756.7    +30.2
   lookup credit into west band   9    -58.7    -374.1    +30.3
   event send to banks            57   -58.7    -2,603.9  +30.3
   register bus at banks          86   -58.4    -2,984.7  +30.6
   bank entries into merge        2    -58.2    -104.5    +30.8
   core reset                     26   -58.0    -738.1    +30.6
   merge into hit output          6    -57.0    -273.3    +32.1
   hit credit into merge          20   -55.9    -938.6    +33.1
   tag credit and FIFO            5    -43.4    -127.0    +63.8
   event link                     1    -0.0     -0.0      +28.4
   hit link                       0    +0.4     0         +31.4
   all                            390  -58.9    -14,206.3 +28.4
   ============================== ==== ======== ========= =========

The worst path of each class is described below, measured as in section 3.
A path from or to a bank pin counts the top's cells alone, since the bank is
a timing view at this level, and no path of the top holds an SRAM read of
its own.

.. table:: Worst path of each top class at 800 ps

   ================= ========================================= ======================================= ===== ========== ====== ====== =====
   Class             Startpoint                                Endpoint                                Cells RVT, LVT,  Routed Pin to Span
                                                                                                             SLVT       um     pin um um
   ================= ========================================= ======================================= ===== ========== ====== ====== =====
   merge             ``merge[0].u_buffer.head_count[1]``       ``u_select.spare_credits[3]``           19    6, 3, 10   145.7  126.5  110.8
   register reads    ``u_reg_core.addr_q[6]``                  ``u_reg_core.read_data[5]``             8     6, 1, 1    434.4  300.5  7.6
   lookup credit     ``bank[3].u_bank/lookup_credit``          ``u_event_input.queue_credits[11]``     19    3, 1, 15   823.7  776.1  512.8
   event send        ``u_event_input.key[7].key_q[16]``        ``bank[7].u_bank/lookup_key[16]``       11    5, 0, 6    735.8  692.7  472.3
   register bus      ``u_reg_core.wdata_q[6]``                 ``bank[4].u_bank/bus_wdata[6]``         4     2, 1, 1    390.7  231.0  238.4
   bank entries      ``bank[7].u_bank/entry_count[2]``         ``merge[7].u_buffer.head_count[2]``     8     4, 4, 0    363.1  270.3  274.7
   core reset        ``core_rst_n``                            ``u_reg_core.bus_req[2]``               17    7, 4, 6    867.1  620.4  229.9
   merge to hit out  ``u_lanes.lane_tag_q[8]``                 ``u_hit_output.hit_tag[8]``             7     4, 2, 1    478.1  398.7  423.7
   hit credit        ``u_hit_output.credit_returned``          ``u_select.finished[0]``                18    7, 3, 8    466.1  277.7  350.3
   tag credit        ``u_select.beat_last_q``                  ``u_event_input.tag_credits[5]``        12    7, 2, 3    342.5  222.3  259.3
   event link        ``ev_valid``                              ``u_event_input.ready_q``               8     5, 3, 0    94.0   11.9   63.2
   ================= ========================================= ======================================= ===== ========== ====== ====== =====

The span is the Manhattan distance from the startpoint's pin to the
endpoint's pin.

The lookup credit of bank 3 is the one class that is bound by its wire
rather than by the swap. Of its 19 cells, 15 are SLVT already. Bank 3's
credit arrives at its pin 373.5 ps after the bank's clock pin (the view's
arc, the bank's own tree included), the 14 repeaters and one inverter to the
west band take 439.2 ps over 776 um of pin-to-pin wire for a span of 513 um,
and the counter's four cells 136.2 ps::

                      323.9  323.9   clock network delay (propagated)
     1    1.8   46.3  373.5  697.4 ^ bank[3].u_bank/lookup_credit (lookup_bank)
     1   26.3   28.9   67.5  837.3 v load_slew6903/Y (BUFx12f_ASAP7_75t_SL)
     4   10.3   26.4   21.0 1136.6 v rebuffer5087/Y (INVx8_ASAP7_75t_SL)
     1    0.6   19.6   33.6 1272.8 ^ _18609_/Y (OA331x1_ASAP7_75t_L)
                      461.2 1261.2   clock network delay (propagated)
                             -58.7   slack (VIOLATED)

Placement and repair built it of 14 repeaters, three of them BUFx12f for
slew, where specification section 9.2 plans three segments of 169 um for the
straight 500 um. Bank 7's credit fails by 58.1 ps the same way. Every one of the 24
credit counter bits fails: 9 have the bank's credit as their worst path and
15 the core reset. The event send to the banks (57 ends, bank 7 worst) is
the same wire in the other direction, with 6 of 11 cells SLVT.

The hit link passes at 800 ps by 0.4 ps (``hit_credit``) and 2.5 ps
(``hit_id``). Its 253 ps inside the block go mostly to the clock. The budgets
count from a register at the mean arrival, read late at 530.0 ps for inputs
and early at 462.9 ps for outputs, with 5% OCV on some 500 ps of tree. The
``hit_id[121]`` register is clocked at 540.4 ps, and its path to the pin
takes 186.7 ps, 114.0 ps of it in two hold cells (``HB1xp67``) that pad the
zero minimum delay. The credit flop is clocked at 470.9 ps, and the input's
buffer, reset gate and a BUFx12f take 170.9 ps to its D pin.

The other top classes are at the swap margin, like the bank's. The merge
class (160 ends) runs from the merge buffers' heads through the select's
thermometer codes into the spare credits and the lane registers. The core
reset class holds the reset's maximum delay, which is one period, from
``core_rst_n`` into the credit counters, ``ev_ready``, ``hit_valid`` and the
register request, and the ends behind the reset synchronizer's output.

5 Reports
=========

The bank's list of failing ends begins::

   Endpoint                              Delay  Delay  Slack
   u_register_bus.bus_rdata[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  940.0 1008.9  -69.0 (VIOLATED)
   u_register_bus.bus_rdata[8]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  946.0 1014.9  -68.8 (VIOLATED)
   u_level2_stage.stage3_node[1]$_DFF_P_/D (SDFHx2_ASAP7_75t_SL)  954.1 1022.9  -68.8 (VIOLATED)

The worst path of each port family of the top at 800 ps includes::

   in  ev_valid      -24.6  ev_valid -> u_event_input.tag_credits[5]$_DFF_P_/D
   out ev_ready      -20.2  core_rst_n -> ev_ready
   out hit_valid      -0.4  core_rst_n -> hit_valid
   in  hit_credit      0.4  hit_credit -> u_hit_output.credit_returned$_SDFF_PP0_/D
   out hit_id          2.5  u_hit_output.hit_id[121]$_DFF_P_/QN -> hit_id[121]

6 Not measured
==============

- Sign-off was not run. Its own extraction and timer read the 1.1 layouts
  10.5 ps faster (bank) and 11.4 ps slower (top) than the flow at 889 ps,
  and were not read at 800 ps.
- The bank's Liberty view is that of release 1.1, written with the 889 ps
  constraints. Its arcs do not depend on the period, but the view was not
  written again.
- Shift mode, the TT corner, flat timing across the hierarchy and the ECO
  revision were not timed.
- Routed lengths count the whole net, branches to other loads included, and
  the pin-to-pin figure is a Manhattan distance, not the routed length of
  the branch. Lengths by layer were not taken.
- How much of each class a swap at a larger margin would recover was not
  tried. Only the lookup credit and event send classes are mostly SLVT
  already.
