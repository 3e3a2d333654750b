=======================
Run 018: Routed Pass
=======================

Run 018 took the global-route database of run 017 (RTL of commit 96c57e4,
flow of commit 9455915) through one iteration of detailed routing, fill,
extraction, the GDS and the hand-off views, and ran the full sign-off and
the project's own checks on the result. It is the first routed database
of the design. Detailed routing ran on fourteen threads and the rest on
two to twelve.

Detailed routing
================

The router spent 17 minutes on pin access and track assignment and 2 hours
54 minutes on iteration 0, with a peak of 44.7 GB. It repeats the first
iteration of run 017 exactly, and stopped there as set
(``DR_END_ITERATION`` = 0):

::

   Completing 100% with 1404897 violations.
   [INFO DRT-0199]   Number of violations = 1444121.
   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short           216999  14820  83487   2744 134380   4691  36337   7149  58647    794   2275
   eolKeepOut      152728      0 104291      0 133298      0 100914      0  43201      0   2673
   Metal Spacing    31020      0  41045      0  24352      0  10750      0   9770      0    757
   Total wire length = 4921465 um.
   Total number of vias = 4719083.
   detail_route: 70366 DRC violations, 0 unrouted nets

Every net has a wire, but the wires overlap wherever global routing left
overflow. The flow's last line counted the markers in the router's report
file, which holds only 70,366 of the 1,444,121 violations; it now prints
the router's own count beside the report's.

The routed layout is wire from edge to edge, with M7 (vertical) on top:

.. image:: 018_routed_pass.png

Extracted timing
================

``final.tcl`` placed 1.2 million fill cells, wrote the database, the DEF
and the netlists, extracted the wires and timed both corners in ``func``
(20 minutes). The GDS was streamed by KLayout in 87 seconds:

::

   final: 257361 cells, 37488.6 um2, SLVT 27.4%
   final: SS wns -1828.0 tns -12418269.8 hold -161.5, FF wns -1189.6 tns -2709213.0 hold -163.5
   def2gds: build/flow/final.gds written, 213 cells, 21 via cells

The detours of the overflowing route lengthen every path, the clock tree's
too. At global route SS read -1443.1 ps and hold -131.9 ps (run 017). The
worst hold endpoints are scan inputs between registers of different
branches of the tree, and ``clk_fab`` now misses by up to 127.9 ps at the
second through-bus stage (``u_bus.fab_out_data``), where it met with
194.9 ps to spare after placement. The report lists 27,299 slew and 528
capacitance violations.

``make check-clocks`` on the final database with its SPEF:

::

   check clocks inputs: pass (37005 clk_core registers at SS, mean arrival 628.2 ps)
   check clocks insertion_SS: FAIL
     latest arrival 762.8 ps at u_packer.g_slot[16].data_n_q[677]$_DFF_P_/CLK, at most 350.0 ps allowed
   check clocks skew_SS: FAIL
     skew 226.1 ps between u_scheduler.count_q[10]$_SDFF_PP0_/CLK (536.6) and u_packer.g_slot[16].data_n_q[677]$_DFF_P_/CLK (762.8), at most 80.0 ps allowed
   check clocks insertion_FF: FAIL
     latest arrival 579.2 ps at u_packer.g_slot[16].data_n_q[677]$_DFF_P_/CLK, at most 350.0 ps allowed
   check clocks skew_FF: FAIL
     skew 188.6 ps between u_packer.g_slot[4].data_n_q[358]$_DFF_P_/CLK (390.7) and u_packer.g_slot[16].data_n_q[677]$_DFF_P_/CLK (579.2), at most 80.0 ps allowed

The offset schedule fails too: with the routed arrivals, the macros' clock
pins sit up to 124.6 ps from the mean (``u_buffer.u_desc_b1``) and no longer
at their listed offsets. The tree met the FF limits after the clock stage
(215.1 to 276.1 ps, 61.0 ps of skew), so the growth of about 300 ps at SS
comes from the routed clock wires, not from the tree's structure.

The other own checks pass on the final netlist and database:

::

   check scan listing: pass (32 chains, 39165 flops)
   check scan chain_00: pass (1234 flops, non-inverting, 65 bits out)
   ...
   check scan chain_31: pass (1012 flops, non-inverting, 287 bits out)
   check reset simulation: pass (39 s)
   check cells hold_buffers: pass (15109 buffers, 1101.4 um2, 2.94% of 37488.6 um2 and 5.87% of 257361 cells)
   check cells slvt: pass (70640 of 257361 cells, 27.45%)

The reset simulation runs on the synthesized netlist. The views (SS and FF
Liberty models, each in a session of its own, the abstract LEF, netlist,
SPEF and SDCs) were written from the final database.

Sign-off
========

``signoff run signoff/apapane_txp.toml --record -j 8`` was run on the final
database, GDS and netlists, in both modes at SS, TT and FF. The misses,
grouped by class, in the tool's own lines:

Routing and layout (the overflow that detailed routing could not resolve):

::

   FAIL  lvs          6 of 7 items passed, 8636 s
           fail shorts: 3713 shorts: VDD to VSS to _000003_ to _000019_, fab_in_data[143] to fab_in_data[286], ...
   FAIL  drc          3 of 27 items passed, 8663 s
           fail rule/M4.AUX.3: 8135 of 'M4 may not bend' at (256.21, 88.01) in apapane_txp, ...
           fail rule/M4.S.2: 10982 of 'Min. horizontal spacing between M4 : 40nm' at (256.49, 96.68) in apapane_txp, ...
           note: the deck ran on 185 of the die's 925 windows; --seed draws others

Timing (the detours of that route, on paths that missed before routing):

::

   FAIL  slack        28 of 45 items passed, 8144 s
           fail setup/func/SS: -1.828 ns (at least 0), u_reg.u_core.cfg_present[5]$_SDFFE_PN0P_/QN to u_packer.g_slot[15].u_gate.u_icg_copy5/ENA; 31197 of 82511 endpoints miss, by 1.242e+04 ns in all
           fail hold/func/SS: -0.16149 ns (at least 0), u_packer.g_slot[7].data_n_q[383]$_DFF_P_/QN to u_packer.g_port[3].u_port.plan_pick_q[47]$_DFFE_PP_/SI; 6287 of 82472 endpoints miss, by 324.8 ns in all
           fail hold/shift/SS: -0.40889 ns (at least 0), u_reg.u_file.up_ack$_SDFFE_PN0P_/QN to u_reg.u_core.u_sync_status_ack.stage1_q$_SDFF_PN0_/D; 6069 of 82504 endpoints miss, by 398.6 ns in all
           fail removal/shift/SS: -0.05676 ns (at least 0), rst_reg_n to u_clocks.u_xrst_core.stage1_q$_DFF_PN0_/RESETN; 2 of 14 endpoints miss, by 0.1132 ns in all
   FAIL  electrical   0 of 13 items passed, 8131 s
           fail slew/func/SS: 27279 pins over; worst _231682_/A 1.962 ns (at most 0.32), _231717_/A 1.962 ns (at most 0.32)
           fail capacitance/func/SS: 503 pins over; worst _232047_/Y 155.4 fF (at most 92.16), ...

Size (the netlist against the planned 50,000 cells, as before):

::

   OPEN  size         1 of 2 items passed, 134 s

Passed: ``lock``, ``design``, ``bench``, ``coverage``, ``mutants``,
``structure``, ``equiv``, ``rtl``, ``crossings``, ``gatesim`` (24 of 24,
the bench on the synthesized and the final netlist from three random
starts and from all ones), ``placement``, ``grid``, ``parasitics``,
``corners`` and ``power``. ``antenna`` has nothing to judge, since the
kit has no antenna rules, and ``frozen`` and ``rebuilt`` have nothing
listed.

The checks ``routing``, ``ir``, ``clocks``, ``sdc``, ``constrained``,
``exceptions``, ``macros``, ``levels``, ``goals``, ``faults`` and
``record`` had not reported when the first run was stopped, after 2 hours
55 minutes. A second run of the same command on the same database
(``-j 10``, started at the beginning of the next working period) gave
every verdict above again with the same figures, and the same logic
cells for ``size`` (198,640 from the synthesized netlist of 96c57e4). Its
timing checks reported after 2 hours 36 minutes. The constraint audit of
``func`` at SS, which the remaining checks wait for, then walked the
block's 3,579 port bits one at a time on a single thread, and after
2 hours it had logged about half of its port census:

::

   OPEN  slack        28 of 45 items passed, 9386 s
   PASS  corners      11 of 11 items passed, 9386 s
   OPEN  lvs          6 of 7 items passed, 9830 s

So no full run has finished on this database, and ``runs/signoff.csv``
is not recorded. The listed misses stand in ``signoff/pending``, and the
unfinished checks under ``signoff_full_run``.
