=============================================
Run 044: Sign-off of the Lead Mends Layout
=============================================

Run 044 is the full sign-off run on the final database, GDS and synthesized
netlist of run 043 (RTL of commit 1899cb5, die of commit b87af5b):
``signoff run signoff/apapane_txp.toml --record -j 10 -D flow=build/run043``
(signoff 1.6d), from the checkout of commit df8ac1f, whose RTL and
constraints are those of run 043 and whose bench is that of commit
3e4efe2. It is the first full sign-off run that reads a layout of the odd-region
and four-slot mends (commits 93e4273 and 66a3ac6) and of the start and
read-order mends at four lanes (commit 1899cb5). It took 6 hours 6 minutes. The two
constraint audits at SS took about 1 hour 45 minutes each, one after the
other on one thread, and the tiled route check then split its crowded
tiles for about 40 minutes more.

Verdict
=======

::

   SIGNOFF OPEN apapane_txp (not signed off): 19 passed; open: mutants, size, routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

No check failed, and every miss is one that ``signoff/pending`` listed at
the checkout of commit df8ac1f, as in run 039. The checks by verdict are
listed below.

====================  =================================================================
Verdict               Checks
====================  =================================================================
PASS                  lock, design, bench (18 of 18), structure, coverage, equiv,
                      placement, crossings, gatesim (24 of 24), rtl, power,
                      parasitics, corners, grid, exceptions, constrained, sdc,
                      macros, goals
N/A                   frozen, rebuilt, antenna, levels, faults, record
OPEN                  size, mutants, routing, drc, electrical, slack, lvs, clocks,
                      ir
====================  =================================================================

Misses by Class
===============

Size. Sign-off counts 1.6956e+05 cells with buffers and ties aside,
against at most 150,000, as the partial run on run 043 read:

::

   fail cells: 1.6956e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

Timing. The worst setup path is the lane owner fan-out, as the final stage
of run 043 reported, 58 ps worse than in run 039. The hold misses in
``func`` are scan paths from the ingress registers into the row slots, and
in ``shift`` from ``scan_in[0]``:

::

   fail setup/func/SS: -1.5793 ns (at least 0), u_packer.lane_owner[32]$_SDFF_PN0_/QN to u_packer.g_p1[10].word_n_q[60]$_DFF_P_/D; 43381 of 103290 endpoints miss, by 1.63e+04 ns in all
   fail output_setup/func/SS: -0.33121 ns (at least 0), u_lane_rst.stage2_q$_DFF_PN0_/QN to pcs_valid[0]; 13 of 1743 endpoints miss, by 0.8038 ns in all
   fail hold/func/SS: -0.15407 ns (at least 0), u_ingress.i1_data_q[107]$_DFF_P_/QN to u_packer.g_slot[11].data_n_q[60]$_DFF_P_/SI; 1688 of 103256 endpoints miss, by 35.68 ns in all
   fail setup/func/FF: -0.98923 ns (at least 0), u_packer.lane_owner[32]$_SDFF_PN0_/QN to u_packer.g_p1[10].word_n_q[60]$_DFF_P_/D; 16854 of 103290 endpoints miss, by 2318 ns in all
   fail hold/func/FF: -0.1372 ns (at least 0), u_ingress.i1_data_q[181]$_DFF_P_/QN to u_packer.g_slot[20].data_n_q[510]$_DFF_P_/SI; 4747 of 103256 endpoints miss, by 90.34 ns in all
   fail removal/shift/SS: -0.043316 ns (at least 0), rst_core_n to u_clocks.u_rst_core.stage1_q$_DFF_PN0_/RESETN; 6 of 14 endpoints miss, by 0.2031 ns in all
   fail hold/shift/SS: -0.1989 ns (at least 0), scan_in[0] to u_packer.g_slot[30].data_n_q[474]$_DFF_P_/SI; 2105 of 103288 endpoints miss, by 74.46 ns in all
   fail output_hold/shift/SS: -0.087511 ns (at least 0), u_reg.u_file.reg_rdata[24]$_SDFF_PN0_/QN to reg_rdata[24]; 29 of 1743 endpoints miss, by 1.435 ns in all

The report gives six more misses in ``shift``, at TT and FF: hold -174.8 and
-159.5 ps from ``scan_in[0]``, output hold -87.7 and -88.7 ps at
``reg_rdata[24]``, and removal -40.7 and -36.7 ps from ``rst_core_n``.
Setup in ``shift`` passes at every corner (+490.7 ps at SS).

Electrical. No repair runs on the routed wires, and the misses grew with
the route:

::

   fail slew/func/SS: 6132 pins over; worst clone_1__149750_/A2 1.505 ns (at most 0.32), _149750_/A2 1.476 ns (at most 0.32)
   fail capacitance/func/SS: 3 pins over; worst _258199_/Y 46.56 fF (at most 23.04), _166971_/Y 25.36 fF (at most 23.04)

Clocks. Port skew and clock pin slew are smaller than in run 039, and both
still miss:

::

   fail port_skew/func/SS/clk_core: 0.086377 ns (at most 0.044445), u_ingress.i1_data_q[654]$_DFF_P_/CLK at 0.4925, mean 0.4061; 577 of 2525 port registers over
   fail slew/func/TT: 128.66 ps (at most 60), u_ingress.i1_data_q[539]$_DFF_P_/CLK; 86 of 47569 pins over

Routing, DRC and LVS. All three come from the 1,286 violations that
detailed routing of run 043 left. The route check counts 1,273 markers in
30 of its rule items, 686 of them at x 40 to 100 um in the channel of macro
columns 0 and 1 and 460 at x 200 to 240 um in the other, and finds 389
shorts, 257 of them on M6; ``opens``, ``inside`` and ``top_layer`` pass:

::

   fail rules/Short/M6: 257 in .../routing/violations.txt: VDD and net11666 at 80.820 116.316 um, ...
   fail rules/Lef58EolKeepOut/M6: 129 in .../routing/violations.txt: _000637_ and wr_data[389] at 80.820 133.952 um, ...
   fail shorts: 389 shorts: fab_in_data[244] to net35427 on M2 at 13.329 123.975 um, ...

LVS finds 191 shorts (148 in
run 039), among them VDD and VSS to signal nets and ``fab_in_data`` nets at
the west edge:

::

   fail shorts: 191 shorts: VDD to _090926_ to _099113_ to _113971_, fab_in_data[244] to net35427, fab_in_data[475] to net29192, VSS to net11285 to net17581 to net39228, _090343_ to net8335 and 186 more

The DRC deck ran on 190 of the die's 950 windows and broke 8 of its 11
judged rules with 36 markers (M4.S.2 20, M4.AUX.3 4, M5.S.2 4, M4.S.1 2,
M6.S.2 2, V3.S.2 2, V3.S.1 1, V4.S.1-2-3 1), at x 202 to 223 um, y 35 to 51
um, at x 12.9 um and at x 79 um, the same as the partial run on run 043.

Power. VDD now passes, and the worst VSS point is a clock leaf buffer at
the south edge of the core band:

::

   fail drop/VSS: 2.995 % (at most 2.5), 21 mV at clkbuf_leaf_1305_core_clk (162.108, 6.48)

The tool's log gives 2.17% (15.2 mV) on VDD.

Function. ``bench`` passes its 18 items with the default seeds, and
``gatesim`` runs the bench on the synthesized netlist and passes 24 of 24.
``mutants`` catches 25 of 30 over all modules (at least 26 needed) and 18 of
20 in control logic, with the bench of commit 3e4efe2, whose ``fullrate``
missed mutant 30 at the default seed. The bench of commit 7968ac1 catches
it there: ``signoff run --only lock,design,bench,coverage,mutants`` on the
sources of commit 8d31fc5 passes ``mutants`` with 26 of 30 and 18 of 20.

Before and After
================

The figures below compare the two last full sign-off runs at SS in
``func``.

=================================  ================  ================
Figure                             Run 039 (038)     Run 044 (043)
=================================  ================  ================
RTL commit                         54290b8           1899cb5
Verdict                            OPEN              OPEN
Setup WNS                          -1521.1 ps        -1579.3 ps
Hold WNS, func                     -130.8 ps         -154.1 ps
Hold WNS, shift                    -141.2 ps         -198.9 ps
Port skew, clk_core                113.3 ps          86.4 ps
Slew violations                    5,723             6,132
Route check markers                1,046             1,273
LVS shorts                         148               191
DRC judged rules broken            4 of 10           8 of 11
Static drop VDD / VSS              2.67 / 2.79%      2.17 / 3.00%
Power on the workload              203.6 mW          230.8 mW
Logic cells (size)                 150,635           169,560 (1.6956e+05)
=================================  ================  ================

Own Checks
==========

``make checks`` on the final netlist, database and SPEF of run 043 (see
runs/043_lead_mends.rst) passes the scan shift through all 32 chains
(47,555 flops), the four-state reset simulation, hold buffers (3.71% of the
cell area) and SLVT (13.04% of the cells), and fails the clock check
(latest arrival 532.9 ps and skew 202.5 ps at SS).

Not Run
=======

No ECO ran on the routed database, so the hold, slew and capacitance misses
are those of the final stage. The DRC deck did not run on the other 760
windows. The run wrote 16 figures to ``runs/signoff.csv`` (setup -1.5793 ns,
hold -0.1989 ns, 230.8 mW, 3,522,044 um of signal wire).
