Release 1.2 timed at the 950 MHz grade
======================================

Release 1.2's routed layout was timed at SS with the func constraints of the
950 MHz grade (core clock 1.052 ns, every core-clock port budget at the same
share of the period), and once more with those of 850 MHz for comparison.
The layout was not changed. The inputs are release 1.2's routed netlist and
the flow's own SS extraction from a build of commit 7ce564b (netlist sha256
fe06efe7, SPEF 185427b8), with the SRAM views that sign-off reads
(``fakeram7_128x64`` 28449b52, ``fakeram7_256x32`` 20955e0e). Sign-off's own
extraction was not used. Each set of constraints took one session of about
4 s and 0.9 GB at four threads.

At 1.052 ns the layout misses setup by 83.3 ps on 363 endpoints. The latest
paths are the cancel picker's, from the matrix's age and pickable registers
and the picker's own thread registers to ``pick_index`` and ``pick_clear``.
They carry 900 to 925 ps of cells in 30 to 35 levels, which fit 1.176 ns with
about 40 ps to spare but not 1.052 ns. The paths into and out of the SRAMs,
the matrix's W1 update of ``pickable_n`` and ``event_n`` and the wake inputs at
their new budget fail as well, by up to 66 ps.

Result
------

=====================  ====================  =====================
figure                 850 MHz (1.176 ns)    950 MHz (1.052 ns)
=====================  ====================  =====================
WNS                    +40.7 ps              -83.3 ps
TNS                    0.0 ps                -9,322.8 ps
failing endpoints      0                     363
=====================  ====================  =====================

The summary of the grade's session::

   sdc constraints/func_950.sdc
   period 1052.0
   wns -83.3
   tns -9322.8
   failing 363

Every register-to-register path loses exactly the 124 ps of period. Sign-off
read +50.0 ps for release 1.2 at 850 MHz with its own extraction (Release run
of both configurations: release 1.2 signed off, Figures), 9.3 ps more than
these sessions. By that reading the grade would miss by about 74 ps.

Failing endpoints
-----------------

=================================================  =====  ==========
unit of the endpoint                               count  worst (ps)
=================================================  =====  ==========
``u_cancel_picker``                                159    -83.3
``u_matrix``                                       121    -28.4
``u_list_manager.g_thread[0]`` (walker)            33     -19.1
``u_list_manager``                                 6      -8.9
``u_reissue``                                      5      -57.9
``u_mbist``                                        1      -13.8
payload macros (seven of eight)                    36     -66.1
link macros ``u_link_t0_even``, ``u_link_t0_odd``  2      -7.1
=================================================  =====  ==========

The script lists each macro on its own line. Of the 36 payload endpoints, 28
are on ``u_payload_t1_even_lo``.

========================================  =====  ============
class                                     count  worst (ps)
========================================  =====  ============
register to register, inside a unit       124    -83.3
register to register, between units       133    -80.1
register to SRAM                          30     -66.1
SRAM to register                          38     -57.9
SRAM to SRAM                              8      -22.9
input port to register                    30     -21.6
register to output port                   0
========================================  =====  ============

The picker's endpoints fall into both register classes, from its own
``thread`` registers (45 endpoints, inside the unit) and from the matrix's
``age_n`` and ``pickable_n`` (114, between units). The matrix's own failures
are the W1 update of ``pickable_n`` and ``event_n`` from the passed-wake
registers ``g_passed[*].passed_q`` (75 endpoints) and the W0 gather from
``iq_wake_index`` into ``base_q`` and ``base_woken_q`` (30). Smaller groups
are the slot tracker's miss slots into the matrix (down to -10.0 ps), the
picker's ``pick_index`` into the list manager's ``d1_mask`` (-8.9 ps), the
clock gate enables of the picker, of the matrix groups and of the reissue
lanes (down to -26.8 ps) and four paths of the BIST.

Worst paths
-----------

The ten worst endpoints at 1.052 ns are the picker's. Each stage is in ps as
reported, with the derates in. Slack is the period plus skew and CRPR, less
uncertainty, setup, clock to Q, cells and wires. The derate columns give the
part of those figures that the 5% derates add, on the clock paths (launch
late, capture early) and on the data path.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 8 7 11 6 6 6 6 8 7 9

   * - #
     - launch to capture
     - slack
     - launch clock
     - clock to Q
     - cells (levels)
     - wires
     - setup
     - unc.
     - CRPR
     - capture clock
     - skew
     - derate clock, data
   * - 1
     - picker ``thread[8]`` to ``pick_index[22]``
     - -83.3
     - 377.4
     - 106.4
     - 904.8 (34)
     - 20.0
     - 16.9
     - 35.0
     - 9.5
     - 315.7
     - -61.7
     - 34.6, 49.1
   * - 2
     - ``g_group[7].age_n[50]`` to ``pick_index[13]``
     - -80.1
     - 374.5
     - 100.0
     - 923.8 (33)
     - 21.7
     - 13.1
     - 35.0
     - 16.3
     - 319.7
     - -54.8
     - 34.7, 49.8
   * - 3
     - ``g_group[7].age_n[50]`` to ``pick_index[9]``
     - -78.7
     - 374.5
     - 100.0
     - 908.0 (30)
     - 20.9
     - 28.3
     - 35.0
     - 16.3
     - 319.7
     - -54.8
     - 34.7, 49.0
   * - 4
     - ``g_group[7].age_n[50]`` to ``pick_index[10]``
     - -78.2
     - 374.5
     - 100.0
     - 907.7 (30)
     - 20.9
     - 28.0
     - 35.0
     - 16.3
     - 319.6
     - -54.9
     - 34.7, 49.0
   * - 5
     - ``g_group[7].age_n[50]`` to ``pick_index[8]``
     - -77.8
     - 374.5
     - 100.0
     - 905.5 (31)
     - 22.8
     - 28.0
     - 35.0
     - 16.3
     - 319.7
     - -54.8
     - 34.7, 49.0
   * - 6
     - ``g_group[2].pickable_n[15]`` to ``pick_index[24]``
     - -77.4
     - 379.7
     - 87.9
     - 910.7 (35)
     - 29.6
     - 15.5
     - 35.0
     - 9.5
     - 319.5
     - -60.2
     - 34.9, 49.0
   * - 7
     - ``g_group[2].pickable_n[15]`` to ``pick_index[23]``
     - -75.2
     - 379.7
     - 87.9
     - 912.4 (35)
     - 26.6
     - 14.7
     - 35.0
     - 9.5
     - 319.6
     - -60.1
     - 34.9, 48.9
   * - 8
     - ``g_group[2].pickable_n[15]`` to ``pick_index[21]``
     - -74.9
     - 379.7
     - 87.9
     - 912.8 (35)
     - 26.0
     - 14.6
     - 35.0
     - 9.5
     - 319.6
     - -60.1
     - 34.9, 48.9
   * - 9
     - ``g_group[2].pickable_n[15]`` to ``pick_index[25]``
     - -74.8
     - 379.7
     - 87.9
     - 911.1 (34)
     - 27.1
     - 15.2
     - 35.0
     - 9.5
     - 319.6
     - -60.1
     - 34.9, 48.9
   * - 10
     - ``g_group[7].age_n[50]`` to ``pick_index[11]``
     - -73.4
     - 374.5
     - 100.0
     - 901.5 (31)
     - 22.1
     - 28.2
     - 35.0
     - 16.2
     - 319.7
     - -54.8
     - 34.7, 48.7

Path 1 in the report, launch and capture::

                  53.5    9.5  377.4 ^ u_cancel_picker.thread[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       3    2.2   50.7  106.4  483.8 ^ u_cancel_picker.thread[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                  15.4    0.0 1408.6 v u_cancel_picker.pick_index[22]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_R)
                  29.6    0.4 1367.7 ^ u_cancel_picker.pick_index[22]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_R)
                        -35.0 1332.7   clock uncertainty
                          9.5 1342.2   clock reconvergence pessimism
                        -16.9 1325.3   library setup time
                               -83.3   slack (VIOLATED)

Wire is small on these paths (20 to 30 ps). The cells are the picker's
selection logic, mostly SLVT, of which 103 to 187 ps per path are buffers and
inverters. Clock insertion is large against the period. Launch runs 375 to
380 ps late-derated (about 357 to 362 ps without the derate), and the
``pick_index`` registers, which hang below the picker's clock gate
``u_cancel_picker.u_gate``, are reached at about 332 to 337 ps. Without the
derates the capture clock is therefore 20 to 27 ps early on every one of these
paths. The 5% derate adds about 35 ps on the two clock paths, of which CRPR
gives back 9.5 to 16.3 ps, and about 49 ps on the data path.

As a check of the derate arithmetic, one more session unset the derates after
the constraints (``unset_timing_derate``). Path 1 then read -6.6 ps, 76.7 ps
better, which is its 83.7 ps of derate share less the 7.0 ps by which CRPR
shrinks without derates. The whole design then read WNS -21.0 ps and TNS
-192.8 ps, so the grade misses even without on-chip variation.

Matrix, ports and SRAMs
-----------------------

Slack in ps of the worst path of each group, from the sessions' summaries:

.. list-table::
   :header-rows: 1
   :widths: 48 14 14 24

   * - group
     - 1.176 ns
     - 1.052 ns
     - worst path at 1.052 ns
   * - W1, W0 registers (wake vectors, producer rows, passed wakes) to the
       cancel register ``cancel_n``
     - +178.9
     - +54.9
     - ``g_passed[1].passed_q[20]`` to ``g_group[3].cancel_n[8]``
   * - W1, producer rows ``base_q`` to ``cancel_n``
     - +199.3
     - +75.3
     - ``g_wake[1].base_q[19]`` to ``g_group[3].cancel_n[8]``
   * - any register to ``cancel_n``
     - +143.2
     - +19.2
     - slot tracker ``c1_miss_slots[6]`` to ``g_group[1].cancel_n[6]``
   * - W1, W0 registers to ``pickable_n``
     - +98.1
     - -25.9
     - ``g_passed[0].passed_q[28]`` to ``g_group[0].pickable_n[11]``
   * - W1, W0 registers to ``event_n``
     - +95.6
     - -28.4
     - ``g_passed[1].passed_q[18]`` to ``g_group[1].event_n[13]``
   * - SRAM outputs to registers and macros
     - +66.1
     - -57.9
     - ``u_link_t0_even`` ``rd_out[23]`` to ``u_reissue.reissue_valid[1]``
   * - registers to SRAM inputs
     - +57.9
     - -66.1
     - ``g_bank[2]`` ``free_count[5]`` to ``u_payload_t1_even_lo`` ``wd_in[10]``
   * - link macros to their own inputs (walk)
     - +116.9
     - -7.1
     - ``u_link_t0_even`` ``rd_out[6]`` to its ``addr_in[0]``
   * - link macros to payload macros
     - +101.1
     - -22.9
     - ``u_link_t1_even`` ``rd_out[23]`` to ``u_payload_t1_even_lo`` ``ce_in``

The one-cycle W1 path to the cancel register meets 1.052 ns. From the passed
wakes it takes 689.2 ps of cells in 13 levels and 61.7 ps of wire, and
243 ps of those cells are buffers and inverters. The miss select from the
slot tracker is the latest path into the same register, 752.9 ps of cells in
11 levels, 373.5 ps of them buffers and inverters. The W1 update of the
pickable and event bits, in 17 and 18 levels, misses 1.052 ns.

The port budgets of the grade are those of ``func_950.sdc``. Each port path
loses the 124 ps of period less the cut in its budget:

========================================================  ===========  ========  ========
ports                                                     budget (ps)  1.176 ns  1.052 ns
========================================================  ===========  ========  ========
``iq_wake_*`` in                                          470 to 421   +53.4     -21.6
``iq_payload_*`` in                                       530 to 475   +116.9    +47.9
``iq_entry_thread``, ``iq_reissue_ready``, ``_retry`` in  530 to 475   +100.0    +31.0
``iq_cancel_vector`` out                                  530 to 475   +180.4    +111.4
``iq_reissue_*`` out                                      590 to 529   +188.2    +125.2
``iq_load_grant``, ``iq_pick_*`` out                      590 to 529   +161.2    +98.2
``dc_*`` in                                               640 to 574   +74.7     +16.7
========================================================  ===========  ========  ========

Only the wake inputs fail. ``iq_wake_index[3]`` reaches the W0 gather
register ``g_wake[0].base_woken_q[1]`` through 511.6 ps of cells in 11
levels and 37.0 ps of wire, after 424 ps of budget and port driver. Two of
its cells are slow on their loads (an OA332 of 92 ps on 7.6 fF and an AND5
of 76 ps on 9.9 fF).

The SRAM read paths start with the macro's clock-to-output delay of
239.8 ps (218 ps typical with the 10% derate), and the paths both ways carry
hold buffers that the repair put on them. The link read into
``reissue_valid[1]`` runs through a ripple of seven full adders on the stamp
field (227 ps) and three hold buffers (82.3 ps).
The write path from ``free_count[5]`` to the payload data pins carries 344 ps
of buffers and inverters and one hold buffer of 154.7 ps
(``hold33967``, HB1xp67) before ``wd_in[10]``. Note that the macros' setup of
50.0 ps is not derated, because the derates cover delays alone.

What each class needs
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - class
     - worst path at 1.052 ns
     - needs
   * - register to register, inside a unit
     - the picker's registered thread of an entry, ``thread[8]``, to
       ``pick_index[22]``, 904.8 ps of cells in 34 levels (about 27 ps a
       level). The matrix's W1
       update, ``passed_q`` to ``event_n``, 780.2 ps in 18 levels.
     - 83.3 ps less, about three levels. 28.4 ps less in the matrix.
   * - register to register, between units
     - the matrix's age register ``age_n[50]`` through the picker's age
       compare to ``pick_index[13]``, 923.8 ps in 33 levels
     - 80.1 ps less, about three levels
   * - register to SRAM
     - the bank's ``free_count[5]`` to the park write data of
       ``u_payload_t1_even_lo``, 790.2 ps in 13 levels, 154.7 ps of it one
       hold buffer
     - 66.1 ps less. The hold buffer is worth more than that, but its hold
       at FF must be kept by other means.
   * - SRAM to register
     - the link read to ``reissue_valid[1]``, 718.8 ps in 24 levels after the
       macro's 239.8 ps, with the stamp ripple and 82.3 ps of hold buffers.
       The walker's ``pair_stamp`` (33 endpoints) misses by 19.1 ps.
     - 57.9 ps less
   * - SRAM to SRAM
     - the link read to the payload macros' ``ce_in`` and ``addr_in``,
       680.5 ps in 22 levels. The walk's own next address misses by 7.1 ps.
     - 22.9 ps less, under one level
   * - input port to register
     - ``iq_wake_index`` to the W0 gather, 511.6 ps in 11 levels after the
       421 ps budget
     - 21.6 ps less, or a budget of 399 ps
   * - register to output port
     - no failure, the tightest is ``iq_pick_index`` at +98.2 ps
     -

On the picker's paths a capture clock as late as the launch's would give
back 20 to 27 ps, which is not enough alone.

Commands
--------

``REL12`` stands for the folder holding the copies of release 1.2's routed
netlist, SS extraction and SRAM views::

   make grade-paths GRADE_NETLIST=$REL12/novara_rpl.v GRADE_SPEF=$REL12/novara_rpl_SS.spef \
     GRADE_SRAM_VIEWS=$REL12/sram_views
   make grade-paths-bad

``grade-paths`` runs ``flow/grade_paths.tcl`` once with ``func_950.sdc`` and
once with ``func.sdc`` and writes the endpoint tables, the 30 worst paths,
the group paths and the summaries into ``build/grade_paths``. Then
``scripts/grade_paths.py`` groups the failing endpoints and costs the stages.
It checks that the stages of every path add up to the report's arrival,
required time and slack. ``grade-paths-bad`` shows the script failing on a
report whose line 33 has lost its cell and on a folder without reports::

   FAIL tests/cases/grade_paths_bad.txt:33: line not understood: '1    5.1   98.5   79.1  724.1 ^ output1609/Y'
   FAIL build/grade_paths/absent/summary_func_950.txt: missing report

Not checked
-----------

Hold was not timed, nor were the TT and FF corners or mode ``shift``. The
figures rest on the flow's extraction and on typical SRAM views, so those of
the SRAM paths are estimates until sign-off timing. The session without
derates was run by hand and is not part of ``grade-paths``.
