# Apapane-TXP

Apapane-TXP is the transmit packer and PCS lane gearbox of a flexible-rate
50G to 800G Ethernet MAC. It takes 1024-bit frame beats from the MAC transmit
queues, stores them per port in SRAM, packs each frame onto 8-byte columns
behind a start column with a deficit idle count, removes idle columns on PCS
request, and deals each port's columns over 1, 2, 4 or 8 PCS lanes. A 576-bit
fabric bus crosses the block through two pipeline stages. The block is one
flat level, `apapane_txp`, on ASAP7 at 1.125 GHz, with eight 64x256 and two
64x28 SRAM macros.

![Routed layout of run 030](runs/030_scan_order_route.png)

## Status

The design is **not signed off**. Run 018 took the RTL of commit 96c57e4
through every stage of the flow to a routed database, the GDS and the
hand-off views, and ran sign-off on it (runs/018_routed_pass.rst). That
route did not fit: global routing left 579,831 overflow and one iteration
of detailed routing left 1,444,121 violations, and no full sign-off run
finished on it. The RTL has since taken the deadline underrun rule and a
shared word datapath in the packer, which cut the synthesized netlist from
220,540 to 168,538 cells, so that sign-off's `size` check passes. The
frozen RTL is now that of commit 0fa2a99 (runs/README.rst). Run 020 took it
through placement, the clock stage and global routing, which left 190,532
overflow after five rounds (runs/020_shared_datapath.rst). Run 021 placed
it at a lower density in the placer's routability mode, with keep-outs at
the macro pin edges (commit 8983fd3), which halved that to 93,302
(runs/021_routability_placement.rst). Run 024 also removes the buffers of
synthesis before placement (commit ac13780), which brings it to 16,101
(runs/024_placement_buffers.rst). Runs 021 to 024 stitched their scan
chains without the synchronizer list, so run 025 rebuilt run 024 with the
committed flow (commit fe7c531): 13,623 overflow after five rounds and
every region under 60% (runs/025_clean_placement.rst). Further rounds of
rip-up take about four minutes each at this size, so run 026 took that
global route into detailed routing, which cut the router's count from
187,418 after its first iteration to 22,055 after its eighth, most of it
below the macro columns, and now stops there (runs/026_detailed_route_trial.rst).
That route reached a final database and GDS with every net routed and
22,055 violations, at -1097.8 ps of setup and -172.6 ps of hold extracted
at SS. A full sign-off run on it (run 027) was cut off after 3 hours 40
minutes, having passed 17 checks and failed `ir` and `clocks`, with
`drc`, `lvs` and `mutants` open, so no full run is recorded yet
(runs/027_routed_signoff.rst). Run 028 rebuilds every stage from
synthesis with the fixes that runs 026 and 027 called for: the
synchronizer copy of commit cd17f57, the fill without placement
blockages (commit 4c26555) and denser M5 straps over the descriptor
macros. It reached the final database and GDS with every net routed and
23,909 violations, at -1065.3 ps of setup and -145.2 ps of hold extracted
at SS (-1097.8 and -172.6 ps in run 026). On it sign-off's `lvs` passes
`wells` and fails only on 665 shorts, and the scan shift, hold-buffer and
SLVT checks pass (runs/028_full_rebuild.rst). Run 029 repeated run 028 to the digit through global routing and traced
most of its overflow to the scan chain of `clk_fab`, which crossed the
macro field at each of its 576 steps with six repair buffers a link, many
of them in the channels (runs/029_scan_order.rst). With the chain
stitched at the die edges (commit 8b495a7), run 030 left 1,114 overflow
after five rounds of global routing against 14,620, with 16% less wire,
but its placement came out slower: -1116.6 ps of setup at SS at global
route against -791.8 ps. Detailed routing then left 955 violations after
its eighth iteration, against 23,909, in 1 hour 32 minutes, and sign-off's
`lvs` finds 141 shorts against 665; extracted, setup reads -1491.7 ps and
hold -85.5 ps at SS (runs/030_scan_order_route.rst). Run 031 is the first
full sign-off run on a routed database, on the final database of run 030:
it ends SIGNOFF FAIL with 20 checks passed, `routing` failed on the 962
markers that detailed routing left (now a pending row), and `mutants`,
`ir`, `drc`, `lvs`, `slack`, `clocks` and `electrical` open; its figures
are in `runs/signoff.csv` (runs/031_full_signoff.rst). The worst setup
paths of that run pass through serial chains of repair buffers, so the flow
now builds buffer trees by location for nets over 128 loads (commit
0765b9c), and the descriptor macros get wider M5 straps two rows below the
field for their drop (commit 93faabc). Runs 032 and 033 took that flow to
global routing: -916.7 ps at SS and -187.4 ps at FF against -1116.6 and
-561.3 ps in run 030, at 3,268 overflow against 1,114
(runs/032_fanout_trees.rst). That flow has not been routed in detail,
so the routed and sign-off figures below are those of runs 030 and 031,
from the flow of commit 8b495a7. Each figure below names its run.

Closed:

- Block specification, interface specification and review table, with every
  review finding resolved and covered by a test or run (`doc/`).
- Reference model with its tests, including the proof that no rule holds the
  running total within 0 to -3 bytes with 8-byte starts (`model/`).
- RTL of every unit at full size, one module per file, with unit benches
  (`rtl/`, `tests/unit/`).
- Self-checking top-level testbench written from the interface specification,
  twelve runs in about 7 s; every run passes with the default seed. Every run
  checks the lane rule of the Interface Specification, section 5.1, on every
  port, under lane stalls too.
- Sign-off checks `lock`, `design`, `bench`, `coverage` (99.8% of lines,
  98.4% of branches) and `size` (148,557 logic cells against 150,000)
  pass on commit 0fa2a99; `mutants` passes in control logic (18 of 20)
  and misses over all modules (see Open). The bench checks that an error
  column ends a frame only after whole rows, and only in a frame whose last
  beat was not accepted when it started; each check was seen to fail on an
  RTL that drops stored words. `structure`, `equiv`, `crossings` and
  `gatesim` passed on the final netlist of run 018 (commit 96c57e4) and
  have not been run on the shared datapath.
- Constraints for `func` and `shift`; the flow through detailed placement
  with its CI checks, each seen to fail on a bad input. Each through-bus
  stage is held beside its pins, and every `clk_fab` path met its budget
  after placement in run 015 (see Open for run 020).
- Floorplan with the macro column pairs at the ends of the field, which
  halved the overflow of a trial global route (runs 009 and 010), and
  `make route-estimate` to judge a placement that way. Placement at a
  density of 0.55 in routability mode with 6 um keep-outs at the macro pin
  edges halved it again (run 021), and removing the buffers of synthesis
  before placement took the global route from 93,803 to 13,623 (runs 024
  and 025). Every region is under the 60% limit after detailed placement
  (58.7% at most, run 025).
- Clock stage with each clock gate copied for groups of at most 20 flops
  within 25 um (run 012), flow stages for global and detailed routing, final
  database, GDS (KLayout) and hand-off views, and `make signoff`. Run 018
  reached the GDS and the views (SS and FF Liberty models, each written in
  a session of its own, abstract LEF, netlist, SPEF and SDCs).
- Own checks that sign-off does not make: scan shift through every chain,
  four-state reset simulation, hold-buffer area and SLVT share, clock
  insertion delay and skew with the offset schedule, each seen to fail on a
  bad input (`make checks`, `make checks-cases`). On the routed design of
  run 018 the scan shift passes all 32 chains of the final netlist (39,165
  flops), and hold buffers (2.94% of the cell area) and SLVT (27.45% of the
  cells) pass; the reset simulation passes on the synthesized netlist.
- Pad feed points for sign-off's drop check as 16 um pads on a 50 um
  pitch for each rail on M9 (`signoff/apapane_txp_power.toml`, written
  from the floorplan by `make power-sources`, 150 VDD and 108 VSS points).
- Fill without placement blockages, so that no channel row between the
  macro columns is left as an n-well without a tap: sign-off's `wells`
  item failed 355 islands on the final database of run 026 and passes on
  the same route taken through the final stage again (run 027).
- On the final netlist of run 030 the scan shift passes all 32 chains
  (39,176 flops), and hold buffers (3.83% of the cell area) and SLVT
  (13.49% of the cells) pass. The hand-off views were written from it.
- Scan chains stitched down and back up each stripe, with the through-bus
  stages at their die edges, so that the `clk_fab` chain crosses the macro
  field once (commit 8b495a7); this took global routing from 14,620 to
  1,114 overflow and detailed routing from 23,909 to 955 violations
  (runs 029 and 030).

Open (each listed in `signoff/pending` with its figure):

- Placed timing at SS misses the period: -944.8 ps after detailed
  placement in run 030, whose routed worst path spends 1,480 ps fanning a
  lane owner register out through one chain of repair buffers, and
  -1048.7 ps in run 025 (-944.5 ps in run 021), with the P1 word registers
  among the worst, whose worst path in run 021 spends 930 ps fanning the
  lane owner register out to the 16 word positions. After the tree and ten
  minutes of setup repair it reads -825.4 ps, and with global-route
  parasitics -826.0 ps (run 025). Extracted from the routed design of run
  018 (commit 96c57e4) it read -1828.0 ps. A register copy of the lane
  owners for each P1 position took the worst P1 path to -736.6 ps, but its
  placements routed about 30% worse, so it was taken out (run 022). At
  global route `clk_fab` misses by 74.8 ps at `fab_out_valid` (run 025),
  and by 34.4 ps at the enable of the east clock gates in run 023, after
  the logic behind `fab_out_valid` was held in its strip (-137.0 ps in run
  021). The path of run 025 starts at the reset synchronizer copy that gates
  `fab_out_valid`, placed twelve wire buffers from the pin; commit cd17f57
  holds it in the east strip, which passes every `clk_fab` endpoint after
  detailed placement with ideal clocks (run 026), and has not been taken
  through the clock stage yet.
- The clock tree misses: after the clock stage it gives 332.3 to 416.3 ps
  of insertion with 84.0 ps of skew at SS, against 350 and 80 ps, and passes
  at FF with 215.1 to 276.1 ps and 61.0 ps (run 017); the tree is slow
  throughout, not unbalanced (run 012). Routed, it reads 536.6 to 762.8 ps
  with 226.1 ps of skew at SS and 390.7 to 579.2 ps with 188.6 ps at FF, and
  the macros' clock pins leave their listed offsets (run 018, `make
  check-clocks`). The clock stage of run 025 reports 333.4 to 453.9 ps with
  120.5 ps of skew at SS and 211.8 to 303.8 ps with 92.1 ps at FF.
- Hold is not met after repair: -81.3 ps at SS and -69.7 ps at FF after
  the tree in run 025 (-98.8 and -98.1 ps in run 021), where repair stops
  with RSZ-0064 after one pass (at the ingress registers in run 021), and
  -168.7 ps at SS and -151.4 ps at FF with global-route parasitics
  (run 025);
  on commit 96c57e4 -53.3 ps at SS and -48.8 ps at FF with
  15,109 buffers after the tree, -131.9 and -141.0 ps with global-route
  parasitics (run 017), and -161.5 and -163.5 ps routed (run 018), mostly
  on scan inputs between branches of the tree.
- Global routing does not fit: 1,114 overflow after 5 rounds of rip-up on
  the clock-tree database of run 030, 856 of it on M6, with 47.2% of the M2
  to M7 resource in demand (14,620 in runs 028 and 029 before the scan
  order of commit 8b495a7, 579,831 on commit 96c57e4 in run 017).
- Detailed routing of run 030 left 955 violations after iteration 7, with
  iterations 5 to 7 still removing a sixth to a quarter of what was left
  (23,909 in run 028).
- The full sign-off run on the routed design of run 030 (run 031) ends
  SIGNOFF FAIL: `routing` fails on 962 router markers, and `slack` (setup
  -1.4917 ns at SS, hold -0.0855 ns in `func` and -0.1513 ns in `shift`),
  `clocks` (port registers up to 99.5 ps from the mean arrival against
  44.4 ps, clock pin slew up to 130.5 ps against 60 ps), `electrical`
  (4,804 slew and 3 capacitance violations at SS), `lvs` (141 shorts),
  `drc` (7 of 10 judged rules broken, 2 to 4 markers each), `ir` and
  `mutants` are open. It has not been repeated with the new `routing`
  row, so no run has ended SIGNOFF OPEN yet.
- The fanout trees and descriptor macro grid of commits 93faabc and
  0765b9c have been taken to global routing only (runs 032 and 033).
  Detailed routing of run 032 was stopped and that of run 033 was ended by
  the machine's memory limit beside the sign-off run.
- The synthesized size (168,538 cells) is over three times the planned
  50,000 cells; the planned size is corrected from the count.
- `mutants` catches 25 of 30 over all modules on commit 0fa2a99, where 26
  are needed. Three survivors change no output by reasoning but were not
  proved by the check, one shows only when a status toggle overtakes an
  acknowledge through the synchronizers, and one moves an underrun
  decision by a cycle inside the bounds of the Interface Specification,
  section 7.2 (`signoff/pending`).
- The bench run `reenable` (port 1 stalled, disabled, drained and enabled
  again twelve times among eight 100G ports) fails with one idle column
  where none is owed (Interface Specification, section 5.3), the late
  start of the class under the seed sweeps below. It is kept as a listed
  miss and run by `make bench-misses`.
- The static drop check reads 3.37% on VDD at descriptor macro 0 and 2.88%
  on VSS against 2.5% (runs 030 and 031), with each descriptor macro at
  4.17 mW. By an estimate from the kit's resistances, the macro's M5
  straps, their two-cut vias and its single M6 strap a rail hold about 2
  ohms, which matches the excess. Commit 93faabc widens the straps and
  moves the macros under two M6 straps a rail; no final database with it
  exists yet, so the drop has not been read again. The early drop
  check (`make ir`) stops with PSM-0069 on the current floorplan, where
  the macros' input tie cells stand off the rows, and without the standard
  cells it reports drops that sign-off does not see, so it judges nothing
  at present.
- The hold and slew repair of the routed database (`make eco`,
  `flow/eco.tcl`) took hold at SS from -172.6 to -147.3 ps with 21,186
  buffers on run 026, but its incremental global route had not finished
  after 90 minutes on one thread, so it has not produced a routed result.
- The review of the shared datapath (design review table, section 5) found
  no functional fault; one case is open: the packer's unit synthesis misses
  by 63.7 ps in the 8-lane port's window plan, whose RTL the change did not
  touch, where it met by 30.5 ps before.
- The 0 to -3 byte window of the deficit idle count is unmet by design; 0 to
  -7 bytes is held.

Known weaknesses, listed as found:

- The lane rule of the Interface Specification, section 5.1, first asked
  for `pcs_valid` in every cycle in which all the port's lanes are ready.
  No design that learns of `pcs_ready` a cycle late can meet that after a
  long stall, and the bench found dry lanes in the first cycles after a
  stall in every seed of `workload`, `delete` and `banks`. The rule now
  allows three cycles of recovery after a stall, which the design's
  gearbox needs in full (a recovery of two still fails), and the section
  gives the reason.
- The bench passes with its default seed only. The seed sweeps below give
  the same failing seeds on commit 0fa2a99. Commit eae019f ends a
  frame read before its last row was stored by a deadline (Interface
  Specification, section 7.2), so that a row stored in time is never
  dropped and a row stored too late ends the frame with an underrun
  instead of a dry lane. On it seeds 1 to 20 fail `banks` 2 times and
  `fullrate` once, and every other run passes all 20; wider sweeps fail
  `banks` 7 of seeds 21 to 100 and `fullrate` 3, and `longframe` passes
  seeds 101 to 200 (the RTL of 96c57e4 failed `fullrate` 13 of 20). What is
  left is a next row that reaches its slot a cycle late with three slots per
  port number, so a lane runs dry with every lane ready or a stored frame
  gets an idle column that it does not owe, and a `banks` case in which a
  waiting idle column completes a lane pair while a deletion request is
  pending. Causes and
  seeds are listed in `signoff/pending`. Four row slots per port number
  cleared `fullrate` for 8,304 more flops and were not taken.
- The figures of runs 018 and earlier come from the RTL of 96c57e4, before
  the deadline underrun rule and the shared datapath.
- The clock builder's long-net repair puts SLVT buffers into the tree, which
  is meant to be LVT only (run 012).

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup at SS, `clk_core` | 888.9 ps, WNS no worse than -44 ps when placed | -944.8 ps after detailed placement without timing repair (TNS -5,409 ns); -718.4 ps after the tree; -1116.6 ps at global route; -1491.7 ps routed, -1.4917 ns in sign-off (run 028: -889.3, -716.2, -791.8 and -1065.3 ps); with the fanout trees -868.8 ps placed, -876.2 ps after the tree and -916.7 ps at global route (run 033) | runs 030, 031, 033 |
| Setup at SS, `clk_fab` | 1000 ps, 450 ps port budgets | met routed, worst +231.8 ps at a west clock gate enable (+47.3 ps in run 028; -74.8 ps at `fab_out_valid` before commit cd17f57) | runs 030, 028, 025 |
| Hold at SS and FF | met | not met: -56.2 ps at SS and -46.0 ps at FF after the tree's repair, which stopped at its buffer limit (RSZ-0060); -85.5 and -89.9 ps routed | run 030 |
| `clk_core` insertion delay and skew | at most 350 ps and 80 ps | 320.6 to 422.6 ps, skew 102.0 ps at SS and 209.7 to 286.5 ps, skew 76.8 ps at FF after the tree; 334.1 to 498.0 ps, skew 164.0 ps at SS and 212.8 to 350.1 ps, skew 137.3 ps at FF routed | run 030, `make check-clocks` |
| Scheduled clock offsets | within 100 ps, listed | none scheduled; all ten macros listed, within 100 ps routed, both descriptor macros over 40 ps off their listed offsets at SS; 1,564 unscheduled registers over 40 ps from the mean at SS | run 030, `make check-clocks` |
| Hold buffers | at most 10% of cell area | 3.83% (18,729 buffers) on the routed database, hold still failing | run 030, `make check-cells` |
| SLVT share | at most 28% of cells | 13.49% on the routed database | run 030, `make check-cells` |
| Static IR drop | at most 2.5% per rail | 3.37% VDD at descriptor macro 0, 2.88% VSS at a clock buffer (sign-off `ir`); 3.43% and 2.87% in run 028 | runs 031, 028 |
| Global routing | no overflow before detailed routing | 1,114 overflow after 5 rounds on the clock-tree database (14,620 in run 028 before the scan order of commit 8b495a7, 579,831 on 96c57e4); 3,268 with the fanout trees of commit 0765b9c | runs 030, 033, 028, 017 |
| Detailed routing | no violation | 955 violations after iteration 7 with every net routed (23,909 in run 028); sign-off `lvs` 141 shorts (665 in run 028), `drc` 7 of 10 judged rules broken with 2 to 4 markers each on the 173 windows it ran | runs 030, 028 |
| 1 x 800G throughput | at least 800 Gb/s | 919.3 Gb/s (809.0 at depth 2, 968.5 at 6 on eae019f) | bench `workload`, 0fa2a99 |
| Slowest of 8 x 100G | at least 100 Gb/s | 116.9 Gb/s (114.1 at depth 2, 118.7 at 6 on eae019f) | bench `ports8`, 0fa2a99 |
| Deletion latency | 8 counted cycles | met in every checked gap with the default seeds; missed in `banks` with seeds 4, 77 and 78 | bench `delete`, `banks`, 0fa2a99 |
| Deficit idle count | 0 to -3 bytes | 0 to -7 bytes (0 to -3 infeasible) | model tests |
| Line and branch coverage | 90% | 99.8% and 98.4% | sign-off `coverage`, 0fa2a99 |
| Mutants caught | 85% of all, 70% in control | 25 of 30 (one more proved equivalent), 18 of 20 | sign-off `mutants`, 0fa2a99 |
| Placed cells | about 50,000 | 168,538 cells synthesized, 202,563 after the tree and repair | runs 020, 025 |
| Standard-cell area | | 25,611.3 um2 synthesized | run 020 |
| Macro area | 12,624 um2 | 12,624.4 um2 | run 020 floorplan |
| Utilization at floorplan | 48% | 48.0% (3:2 die of 351.162 x 234.090 um) | run 020 |

`LANE_STAGING_WORDS` is 4. Each step of it moves the cell count by about
1,500 cells, under 1% of the count, so it cannot bring the count near 50,000;
4 is kept because depth 2 leaves the 1 x 800G figure within 1.2% of its goal
(809.0 Gb/s). The throughput at depths 2 and 6 is in the Block
Specification, section 9.1.

The design is flat, so flat timing across a hierarchy does not apply.

## Running

The test command is

    make ci

It runs the reference model's tests, `signoff run signoff/apapane_txp.toml
--only lock,design,bench,coverage,mutants`, the bench runs that fail on the
current RTL as listed misses (`make bench-misses`, which fails if one of them
passes), the flow through global placement with its checks and their bad
inputs, `signoff run --early` on the
placed database, and the four-state reset simulation of the synthesized
netlist. `.ci/run` installs what is missing and calls it.

`make signoff` rebuilds every stage from a clean checkout to the GDS and the
hand-off views, then runs `signoff run signoff/apapane_txp.toml` and the own
checks (`make checks`). It takes hours and runs outside CI. Sign-off reads
`build/flow`; `-D flow=build/NAME` points it at another build folder.

Other targets: `make bench` (the testbench alone, under two minutes),
`make throughput` (the two workloads at `LANE_STAGING_WORDS` 2 and 6), the
stages `synth`, `floorplan`, `scan`, `place`, `detail_place`, `cts`,
`global_route`, `detail_route`, `final` and `views`, and `make report`,
`make ir`, `make picture`, `make checks-cases`, `make cts-tree` (the clock
tree alone), `make route-estimate` (a trial global route of the placed
design), `make power-sources` and `make eco` (hold and slew repair of the
routed database, outside the stage chain). Global and detailed routing take
`GR_ITERATIONS`, `GR_ALLOW_CONGESTION` and `DR_END_ITERATION`. Unit benches:
`make -f tests/unit/packer.mk unit_packer`,
`make -f tests/unit/buffer.mk buffer_test`,
`make -f tests/unit/control.mk control`.

## Tools

The project needs Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout with its Python module, ImageMagick (for
`make picture`), Python 3.11 and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`). Sign-off is the `signoff` command installed
on the machine; only its verdict `SIGNOFF PASS` counts as signed off.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the macro models |
| `tb/` | top-level testbench, scan shift and four-state reset benches |
| `model/` | Python reference model and its tests |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | block specification, interface specification, review table |
| `runs/` | run table and records |
| `tests/` | unit benches, bad inputs of the checks |
