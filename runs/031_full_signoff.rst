========================
Run 031: Full Sign-off
========================

Run 031 is the first full sign-off run that finished on a routed database:
``signoff run signoff/apapane_txp.toml --record -j 10`` (signoff 1.6d) on the
final database, GDS and netlists of run 030 (RTL of commit 0fa2a99, flow of
commit 8b495a7), from the checkout of commit 9ea4fbf. It took 4 hours 25
minutes, most of it in the two constraint audits at SS (77 and about 70
minutes, one thread each) and the tiled route check.

Verdict
=======

::

   SIGNOFF FAIL apapane_txp (not signed off): 20 passed; failed: routing; open: mutants, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``routing`` failed because no pending row named it. Its markers are the
violations that detailed routing left, already listed under
``routed_signoff``; the row ``apapane_txp:routing`` now holds its figure.
The run was not repeated with that row, so no run has ended SIGNOFF OPEN.
The run wrote 16 figures to ``runs/signoff.csv`` (setup -1.4917 ns, hold
-0.1513 ns, 203.4 mW, 3,018,078 um of signal wire).

The checks by verdict are listed below.

====================  =================================================================
Verdict               Checks
====================  =================================================================
PASS                  lock, design, bench (18 of 18), size, structure, coverage,
                      equiv, placement, gatesim (24 of 24), rtl, crossings, grid,
                      parasitics, corners, power, macros, exceptions, constrained,
                      sdc, goals
N/A                   frozen, rebuilt, antenna, levels, faults, record
OPEN                  mutants, drc, electrical, slack, lvs, clocks, ir
FAIL                  routing
====================  =================================================================

Misses by Class
===============

Timing. The worst setup path at every corner is the lane owner fan-out of
run 030, a serial chain of repair buffers (runs/030_scan_order_route.rst).
The configuration transfer misses its bound through another chain of the
same kind (``load_slew1566`` to ``load_slew1326``, 20 buffers). Hold misses
sit at scan inputs in ``func`` and at a status synchronizer in ``shift``:

::

   fail setup/func/SS: -1.4917 ns (at least 0), u_packer.lane_owner[32]$_SDFF_PN0_/QN to u_packer.g_p1[15].word_n_q[9]$_DFF_P_/D; 33529 of 84726 endpoints miss, by 1.34e+04 ns in all
   fail output_setup/func/SS: -0.193 ns (at least 0), u_lane_rst.stage2_q$_DFF_PN0_/QN to pcs_valid[0]; 16 of 1743 endpoints miss, by 0.7392 ns in all
   fail hold/func/SS: -0.085518 ns (at least 0), u_packer.g_slot[0].data_n_q[311]$_DFF_P_/QN to u_buffer.data_n_q[590]$_DFF_P_/SI; 1936 of 84687 endpoints miss, by 49.72 ns in all
   fail setup/func/FF: -0.91132 ns (at least 0), u_packer.lane_owner[32]$_SDFF_PN0_/QN to u_packer.g_p1[15].word_n_q[9]$_DFF_P_/D; 10706 of 84726 endpoints miss, by 1936 ns in all
   fail removal/shift/SS: -0.082877 ns (at least 0), rst_core_n to u_lane_rst.stage2_q$_DFF_PN0_/RESETN; 8 of 14 endpoints miss, by 0.5562 ns in all
   fail hold/shift/SS: -0.15127 ns (at least 0), u_reg.u_file.up_ack$_SDFFE_PN0P_/QN to u_reg.u_core.u_sync_status_ack.stage1_q$_SDFF_PN0_/D; 2277 of 84719 endpoints miss, by 99.39 ns in all
   -0.3741   slack (VIOLATED)   (max_delay, u_reg.u_file.down_cfg[188] to u_reg.u_core.cfg_base[16], func SS)

Clocks. The routed tree leaves the ingress port registers apart and one
``clk_fab`` clock pin slow:

::

   fail port_skew/func/SS/clk_core: 0.099504 ns (at most 0.044445), u_ingress.i1_data_q[39]$_DFF_P_/CLK at 0.4891, mean 0.3895; 50 of 2524 port registers over
   fail slew/func/TT: 130.47 ps (at most 60), u_bus.west_valid$_SDFF_PN0_/CLK; 132 of 39190 pins over

Electrical. No repair runs on the routed wires:

::

   fail slew/func/SS: 4804 pins over; worst clone_1__135058_/A2 1.31 ns (at most 0.32), _135058_/A2 1.3 ns (at most 0.32)
   fail capacitance/func/SS: 3 pins over; worst _217814_/Y 39.71 fF (at most 23.04), _152140_/Y 32.02 fF (at most 23.04)

Routing, DRC and LVS. All three come from the 955 violations that
detailed routing left, most of them at the west edge beside the
through-bus input pins (x 12 to 14 um, y 108 to 128 um) and in a second
spot at x 239 to 242 um:

::

   fail rules/Lef58CutSpacingTable/V3: 43 in .../routing/violations.txt: _002068_ and net24558 at 12.339 109.692 um, ...
   fail rules/Lef58EolKeepOut/M4: 111 in .../routing/violations.txt: _002049_ and fab_in_data[257] at 12.501 116.400 um, ...
   fail rule/M5.S.2: 4 of 'Min. vertical spacing between M5 : 40nm' at (12.68, 119.65) in apapane_txp, ...
   fail shorts: 141 shorts: VDD to _002044_ to net31617, _002133_ to _002512_ to fab_in_data[108] to fab_in_data[121], ...

The route check counts 962 markers in 34 of its 37 items; ``opens``,
``inside`` and ``top_layer`` pass. The DRC deck ran on 173 of the 864
windows and broke 7 of its 10 judged rules with 2 to 4 markers each.

Power. The drop check repeats the figures of run 030 with each descriptor
macro at 4.17 mW:

::

   fail drop/VDD: 3.3701 % (at most 2.5), 23.6 mV at u_buffer.u_desc_b0.u_macro (141.275, 98.112)
   fail drop/VSS: 2.8844 % (at most 2.5), 20.2 mV at clkbuf_7_21__f_core_clk (152.172, 7.56)

Function. ``mutants`` catches 25 of 30 over all modules (at least 26
needed) with the same five survivors as before, and 18 of 20 in control
logic, which passes.

What Followed
=============

The chains behind the worst setup paths and the configuration transfer
led to the fanout trees of commits 93faabc and 0765b9c, and the drop at
the descriptor macros to their new grid (runs/032_fanout_trees.rst).
Neither has reached a routed database, so none of the figures above has
been read again.
