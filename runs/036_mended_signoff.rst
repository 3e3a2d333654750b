===================================
Run 036: Sign-off of the Mended RTL
===================================

Run 036 is the full sign-off run on the final database, GDS and synthesized
netlist of run 035 (RTL of commit 23c7d6f, flow of commit ae86a61): ``signoff
run signoff/apapane_txp.toml --record -j 10 -D flow=build/NAME`` (signoff
1.6d), from the checkout of commit e1ff4c2, whose RTL adds only assertions and
synthesizes to the same netlist. It is the first sign-off run that reads a
layout of the stream and crossing mends. It took 5 hours, most of it in the
two constraint audits at SS and the tiled route check, which searched several
tiles again in parts.

Verdict
=======

::

   SIGNOFF FAIL apapane_txp (not signed off): 19 passed; failed: size; open: mutants, routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks by verdict are listed below.

====================  =================================================================
Verdict               Checks
====================  =================================================================
PASS                  lock, design, bench (16 of 16), structure, coverage, equiv,
                      crossings, gatesim (20 of 20), rtl, grid, placement,
                      parasitics, corners, macros, power, exceptions,
                      constrained, sdc, goals
N/A                   frozen, rebuilt, antenna, levels, faults, record
OPEN                  mutants, drc, electrical, slack, lvs, clocks, ir, routing
FAIL                  size
====================  =================================================================

Against run 031, ``size`` is new among the failures. ``bench`` runs the ten
runs of the sign-off list, and with the crossing mend and the reset bounds of
commit fd9f8f0, ``crossings``, ``rtl``, ``equiv``, ``gatesim``, ``sdc``,
``constrained`` and ``exceptions`` pass.

Misses by Class
===============

Size. The mends since commit 0fa2a99 add 1,753 logic cells to the synthesized
netlist, which now holds 150,310 cells with buffers and ties aside, 310 over
the limit of 1.5 times the 100,000 of the limits:

::

   fail cells: 1.5031e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

Timing. The worst setup path is still the lane owner fan-out, 190 ps
better than in run 031. The configuration transfer misses its bound by
236 ps (374 ps in run 031). Hold misses sit at the ingress inputs in
``func`` and at the status synchronizer in ``shift``:

::

   fail setup/func/SS: -1.3019 ns (at least 0), u_packer.lane_owner[32]$_SDFF_PN0_/QN to u_packer.g_p1[0].word_n_q[40]$_DFF_P_/D; 33762 of 84452 endpoints miss, by 1.408e+04 ns in all
   fail output_setup/func/SS: -0.22945 ns (at least 0), u_lane_rst.stage2_q$_DFF_PN0_/QN to pcs_valid[1]; 8 of 1743 endpoints miss, by 0.6835 ns in all
   fail hold/func/SS: -0.13641 ns (at least 0), in_data[701] to u_ingress.i1_data_q[701]$_DFF_P_/D; 2059 of 84418 endpoints miss, by 53.88 ns in all
   fail setup/func/FF: -0.78704 ns (at least 0), u_packer.lane_owner[32]$_SDFF_PN0_/QN to u_packer.g_p1[1].word_n_q[40]$_DFF_P_/D; 11894 of 84452 endpoints miss, by 1761 ns in all
   fail hold/func/FF: -0.14052 ns (at least 0), in_data[717] to u_ingress.i1_data_q[717]$_DFF_P_/D; 5514 of 84418 endpoints miss, by 124.7 ns in all
   fail removal/shift/SS: -0.030142 ns (at least 0), rst_core_n to u_clocks.u_rst_core.stage1_q$_DFF_PN0_/RESETN; 4 of 14 endpoints miss, by 0.116 ns in all
   fail hold/shift/SS: -0.17389 ns (at least 0), u_reg.u_file.up_ack$_SDFFE_PN0P_/QN to u_reg.u_core.u_sync_status_ack.stage1_q$_SDFF_PN0_/D; 2486 of 84450 endpoints miss, by 155.5 ns in all
   -0.2363   slack (VIOLATED)   (max_delay, u_reg.u_file.down_cfg[212] to u_reg.u_core.cfg_rows[56], func SS)

Clocks. The routed tree leaves the ingress port registers apart, and some
register clock pins in the buffer slow:

::

   fail port_skew/func/SS/clk_core: 0.12703 ns (at most 0.044445), u_ingress.i1_data_q[717]$_DFF_P_/CLK at 0.5243, mean 0.3972; 448 of 2524 port registers over
   fail slew/func/TT: 110.32 ps (at most 60), u_buffer.data_n_q[218]$_DFF_P_/CLK; 268 of 39235 pins over

Electrical. No repair runs on the routed wires:

::

   fail slew/func/SS: 5480 pins over; worst clone_2__137064_/A2 1.586 ns (at most 0.32), clone_1__137064_/A2 1.582 ns (at most 0.32)
   fail capacitance/func/SS: 12 pins over; worst _156633_/Y 36.56 fF (at most 23.04), _155145_/Y 33.91 fF (at most 23.04)

Routing, DRC and LVS. All three come from the 589 violations that
detailed routing left:

::

   fail rules/Lef58EolKeepOut/M4: 84 in .../routing/violations.txt: _002061_ and u_bus.west_clk_copy19 at 12.033 120.480 um, ...
   fail rules/Short/M6: 85 in .../routing/violations.txt: ...
   fail rule/M4.S.2: 14 of 'Min. horizontal spacing between M4 : 40nm' at (12.71, 125.53) in apapane_txp, ...
   fail shorts: 103 shorts: VDD to _094101_ to _094121_ to _104488_, fab_in_data[107] to net25066 to u_bus.west_clk_copy14, ...

The route check counts 566 markers in 28 of its 31 items (172 shorts among
them); ``opens``, ``inside`` and ``top_layer`` pass. The DRC deck broke 7 of
its 10 judged rules (M4.AUX.3, M4.S.2, M6.AUX.3, M6.S.1, M6.S.2, V4.S.1-2-3
and V5.S.1-2-3) with 1 to 14 markers each on 173 of the 864 windows, at the
west edge beside the through-bus input pins (x 12 to 13 um) and at two spots
inside (x 78 to 79 um and x 138 um). LVS finds 103 shorts (141 in run 031).

Power. The descriptor macro straps of commit 93faabc, read here for the
first time, take the drop on VDD from 3.37% to 2.64%. VSS falls less, and
its worst point is a clock buffer at the south edge of the core band:

::

   fail drop/VDD: 2.6364 % (at most 2.5), 18.5 mV at u_buffer.u_desc_b0.u_macro (141.275, 97.584)
   fail drop/VSS: 2.7769 % (at most 2.5), 19.4 mV at clkbuf_5_16_0_core_clk (182.844, 9.18)

Function. ``mutants`` catches 25 of 30 over all modules (at least 26
needed) with the five traced survivors, and 16 of 20 in control logic,
which passes.

Own Checks
==========

``make checks`` on run 035 (its final netlist, database and SPEF) passes
the scan shift through all 32 chains (39,221 flops), the four-state reset
simulation, hold buffers (3.84% of the cell area) and SLVT (14.16% of the
cells). The clock check fails at both corners:

::

   check clocks insertion_SS: FAIL
     latest arrival 526.0 ps at u_ingress.held_data_n_q[682]$_DFFE_PP_/CLK, at most 350.0 ps allowed
   check clocks skew_SS: FAIL
     skew 202.4 ps between u_scheduler.write_offset_q[37]$_SDFFE_PP0P_/CLK (323.7) and u_ingress.held_data_n_q[682]$_DFFE_PP_/CLK (526.0), at most 80.0 ps allowed
   check clocks offsets_SS: FAIL
     build/run035/clock_offsets.csv:5: u_buffer.u_desc_b0.u_macro/clk is 132.0 ps from the mean, at most 100.0 ps allowed
   check clocks insertion_FF: FAIL
     latest arrival 386.2 ps at u_ingress.held_data_n_q[682]$_DFFE_PP_/CLK, at most 350.0 ps allowed
   check clocks skew_FF: FAIL
     skew 171.2 ps between u_scheduler.write_offset_q[37]$_SDFFE_PP0P_/CLK (215.0) and u_ingress.held_data_n_q[682]$_DFFE_PP_/CLK (386.2), at most 80.0 ps allowed

The routed skew is worse than that of run 030 (164.0 ps at SS), with the
ingress data registers latest.

Not Run
=======

The hand-off views of run 035 were not written. The run read the netlist of
commit 23c7d6f, not that of the start mends of commits 4be99b3 and 46cd5dc
(run 037), which no sign-off run has read. Because ``size`` had no pending row
when the run began, it failed rather than stayed open; ``apapane_txp:size``
now holds its figure. The run wrote 16 figures to ``runs/signoff.csv`` (setup
-1.3019 ns, hold -0.1739 ns, 204.3 mW, 3,101,650 um of signal wire).
