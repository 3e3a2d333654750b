==========================================
Run 039: Sign-off of the Wrap Drain Layout
==========================================

Run 039 is the full sign-off run on the final database, GDS and synthesized
netlist of run 038 (RTL of commit 54290b8, flow of commit ae86a61):
``signoff run signoff/apapane_txp.toml --record -j 10 -D flow=build/run038``
(signoff 1.6d), from the checkout of commit af93229, whose RTL, bench and
constraints are those of run 038. It is the first sign-off run that reads a
layout of the start mends of commits 4be99b3 and 46cd5dc and of the ingress
drain of commit c8bbcd3. It took 4 hours 5 minutes, most of it in the two
constraint audits at SS and the tiled route check.

Verdict
=======

::

   SIGNOFF OPEN apapane_txp (not signed off): 19 passed; open: mutants, size, routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

No check failed. Every miss is one that `signoff/pending` lists, so the
verdict is OPEN where run 036 ended FAIL on ``size``, which had no pending
row then. The checks by verdict are listed below.

====================  =================================================================
Verdict               Checks
====================  =================================================================
PASS                  lock, design, bench (16 of 16), structure, coverage, equiv,
                      crossings, gatesim (20 of 20), rtl, grid, placement,
                      parasitics, corners, macros, power, exceptions,
                      constrained, sdc, goals
N/A                   frozen, rebuilt, antenna, levels, faults, record
OPEN                  mutants, size, routing, ir, drc, lvs, slack, clocks,
                      electrical
====================  =================================================================

Misses by Class
===============

Size. Sign-off counts 150,635 cells with buffers and ties aside, 635 over
the limit, and 170,735 cells in all (the flow's count of 170,745 includes
the ten macros):

::

   fail cells: 1.5064e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

Timing. The worst setup path is still the lane owner fan-out, 219 ps worse
than in run 036, as the layout of run 038 read before sign-off. The
configuration transfer misses its 888.9 ps bound by 233.1 ps
(``u_reg.u_file.down_cfg[58]`` to ``u_reg.u_core.cfg_rows[45]``). The hold
misses in ``func`` have moved from the ingress inputs to a scan path into
the write hold, and in ``shift`` to the configuration transfer:

::

   fail setup/func/SS: -1.5211 ns (at least 0), u_packer.lane_owner[32]$_SDFF_PN0_/QN to u_packer.g_p1[1].word_n_q[42]$_DFF_P_/D; 33979 of 84558 endpoints miss, by 1.255e+04 ns in all
   fail output_setup/func/SS: -0.16552 ns (at least 0), u_lane_rst.stage2_q$_DFF_PN0_/QN to pcs_valid[0]; 5 of 1743 endpoints miss, by 0.4803 ns in all
   fail hold/func/SS: -0.13085 ns (at least 0), u_packer.g_slot[7].data_n_q[316]$_DFF_P_/QN to u_ingress.held_data_n_q[125]$_DFFE_PP_/SI; 1486 of 84524 endpoints miss, by 29.44 ns in all
   fail setup/func/FF: -0.95001 ns (at least 0), u_packer.lane_owner[32]$_SDFF_PN0_/QN to u_packer.g_p1[1].word_n_q[42]$_DFF_P_/D; 10455 of 84558 endpoints miss, by 1842 ns in all
   fail hold/func/FF: -0.13403 ns (at least 0), u_packer.g_slot[7].data_n_q[316]$_DFF_P_/QN to u_ingress.held_data_n_q[125]$_DFFE_PP_/SI; 3902 of 84524 endpoints miss, by 74.28 ns in all
   fail removal/shift/SS: -0.030861 ns (at least 0), rst_core_n to u_lane_rst.stage1_q$_DFF_PN0_/RESETN; 7 of 14 endpoints miss, by 0.1547 ns in all
   fail hold/shift/SS: -0.14117 ns (at least 0), u_reg.u_file.down_cfg[29]$_DFFE_PP_/QN to u_reg.u_core.cfg_lanes[3]$_SDFFE_PN0P_/D; 2013 of 84556 endpoints miss, by 76.97 ns in all
   fail output_hold/shift/SS: -0.085451 ns (at least 0), u_reg.u_file.reg_rdata[19]$_SDFF_PN0_/QN to reg_rdata[19]; 24 of 1743 endpoints miss, by 1.046 ns in all

Setup in ``shift`` passes at every corner (+527.0 ps at SS).

Clocks. Port skew is smaller than in run 036 (113.3 ps against 127.0 ps,
275 port registers over against 448), and clock pin slew is larger:

::

   fail port_skew/func/SS/clk_core: 0.11326 ns (at most 0.044445), u_ingress.i1_data_q[296]$_DFF_P_/CLK at 0.5066, mean 0.3934; 275 of 2524 port registers over
   fail slew/func/TT: 150.72 ps (at most 60), u_ingress.i1_data_q[736]$_DFF_P_/CLK; 312 of 39235 pins over

Electrical. No repair runs on the routed wires:

::

   fail slew/func/SS: 5723 pins over; worst clone_1__137260_/A2 1.335 ns (at most 0.32), _137260_/A2 1.307 ns (at most 0.32)
   fail capacitance/func/SS: 3 pins over; worst _154631_/Y 34.7 fF (at most 23.04), _156366_/Y 26.62 fF (at most 23.04)

Routing, DRC and LVS. All three come from the 1,084 violations that
detailed routing of run 038 left. The route check counts 1,046 markers in
34 of its 37 items, 562 of them at x 10 to 20 um beside the through-bus
input pins and 173 at x 90 to 100 um, and finds 246 shorts; ``opens``,
``inside`` and ``top_layer`` pass:

::

   fail rules/Lef58EolKeepOut/M4: 168 in .../routing/violations.txt: _002043_ and net16462 at 12.789 130.704 um, ...
   fail rules/Short/M4: 86 in .../routing/violations.txt: VDD and net11839 at 105. ...
   fail shorts: 148 shorts: VDD to _002394_ to _041313_ to _048589_, fab_in_data[12] to fab_in_data[504], ...

The DRC deck ran on 173 of the die's 864 windows, as in run 036, and broke
4 of its 10 judged rules with 42 markers (M4.S.1 2, M4.S.2 24, M5.S.2 6,
V4.S.1-2-3 10) at x 197 to 201 um, y 52 to 57 um and at x 93 to 97 um,
y 83 to 87 um. The windows drawn contain none of the west-edge markers, so
the smaller count is no measure of the whole die. LVS finds 148 shorts
(103 in run 036).

Power. Static drop is alike to run 036, with the worst VSS point now at a
lane clock gate copy at the south edge:

::

   fail drop/VDD: 2.6673 % (at most 2.5), 18.7 mV at u_buffer.u_desc_b0.u_macro (141.275, 97.584)
   fail drop/VSS: 2.789 % (at most 2.5), 19.5 mV at u_gearbox.g_lane[1].u_gate.u_icg_copy14 (150.363, 6.48)

Function. ``bench`` passes its 16 items with the default seeds (922.8 Gb/s
at 1 x 800G, 116.9 Gb/s for the slowest of 8 x 100G). ``mutants`` catches
25 of 30 over all modules (at least 26 needed) with the five traced
survivors, and 18 of 20 in control logic, which passes. ``gatesim`` runs the
bench on the synthesized netlist and passes 20 of 20.

Before and After
================

The figures below compare the two sign-off runs at SS in ``func``.

=================================  ================  ================
Figure                             Run 036 (035)     Run 039 (038)
=================================  ================  ================
RTL commit                         23c7d6f           54290b8
Verdict                            FAIL              OPEN
Setup WNS                          -1301.9 ps        -1521.1 ps
Hold WNS, func                     -136.4 ps         -130.8 ps
Hold WNS, shift                    -173.9 ps         -141.2 ps
Configuration transfer slack       -236.3 ps         -233.1 ps
Port skew, clk_core                127.0 ps          113.3 ps
Slew violations                    5,480             5,723
Route check markers                566               1,046
LVS shorts                         103               148
DRC judged rules broken            7 of 10           4 of 10
Static drop VDD / VSS              2.64 / 2.78%      2.67 / 2.79%
Power on the workload              204.3 mW          203.6 mW
Logic cells (size)                 150,310           150,635
=================================  ================  ================

Own Checks
==========

``make checks`` on the final netlist, database and SPEF of run 038 (see
runs/038_wrap_drain.rst) passes the scan shift through all 32 chains
(39,221 flops), the four-state reset simulation, hold buffers (3.84% of the
cell area) and SLVT (13.56% of the cells). The clock check fails at both
corners:

::

   check clocks insertion_SS: FAIL
     latest arrival 512.5 ps at u_buffer.data_n_q[54]$_DFF_P_/CLK, at most 350.0 ps allowed
   check clocks skew_SS: FAIL
     skew 193.3 ps between u_scheduler.inside_q[4]$_SDFF_PP0_/CLK (319.2) and u_buffer.data_n_q[54]$_DFF_P_/CLK (512.5), at most 80.0 ps allowed
   check clocks insertion_FF: FAIL
     latest arrival 370.7 ps at u_buffer.data_n_q[54]$_DFF_P_/CLK, at most 350.0 ps allowed

Not Run
=======

No ECO ran on the routed database, so the hold, slew and capacitance misses
are those of the final stage. The DRC deck did not run on the other 691
windows. The run wrote 16 figures to ``runs/signoff.csv`` (setup
-1.5211 ns, hold -0.1412 ns, 203.6 mW, 3,094,448 um of signal wire).
