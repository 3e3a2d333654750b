# Apapane-TXP

Apapane-TXP is the transmit packer and PCS lane gearbox of a flexible-rate
50G to 800G Ethernet MAC. It takes 1024-bit frame beats from the MAC transmit
queues, stores them per port in SRAM, packs each frame onto 8-byte columns
behind a start column with a deficit idle count, removes idle columns on PCS
request, and deals each port's columns over 1, 2, 4 or 8 PCS lanes. A 576-bit
fabric bus crosses the block through two pipeline stages. The block is one
flat level, `apapane_txp`, on ASAP7 at 1.125 GHz, with eight 64x256 and two
64x28 SRAM macros.

![Routed layout of run 043](runs/043_lead_mends.png)

## Status

The design is **not signed off**. The RTL is that of commit 1899cb5. It
keeps the mends of commit 4f43919 for the dry lanes of an 8-lane port in a
region with an odd number of rows and of eight 1-lane ports at full rate,
and mends the dry lanes of a 4-lane port whose frame starts as the completer
of a lone terminate. It also mends the idle column not owed before a frame
stored long before its turn at four lanes, but not at one lane (open below).
Later commits change only the bench and the documents. Its layout, run 043,
takes that RTL on the die of commit b87af5b (370.170 x 246.780 um) to the
GDS and the hand-off views with every net routed, but with 1,912 global
route overflow, 1,286 violations left by detailed routing and -1579.3 ps of
setup and -154.1 ps of hold at SS (runs/043_lead_mends.rst). It is the last
finished layout; the one before it, run 040, held the RTL of commit a72877a.
The full sign-off run 044 read run 043 and ended SIGNOFF OPEN: 19 checks
passed, and `mutants`, `size`, `routing`, `ir`, `drc`, `lvs`, `slack`,
`clocks` and `electrical` stayed open, each with its row in
`signoff/pending` (runs/044_lead_mends_signoff.rst). Since then `fullrate`
catches mutant 30 (commit 7968ac1), and `lock`, `design`, `bench`,
`coverage` and `mutants` pass on the sources of commit 8d31fc5. Each figure
below names its run; the run table and records are in `runs/`.

Closed:

- Block Specification, Interface Specification and design review table,
  with every review finding covered by a test or run (`doc/`).
- Reference model with its tests, including the proof that no rule holds
  the running total within 0 to -3 bytes with 8-byte starts (`model/`).
- RTL of every unit at full size, one module per file, with unit benches
  (`rtl/`, `tests/unit/`).
- Self-checking testbench written from the Interface Specification, with
  twelve sign-off runs in about 72 s that all pass with their default
  seed (commit 7968ac1). Every run checks the lane rule of section
  5.1 on every port, under lane stalls and around underruns, and every
  gap against section 5.3 with its margin of 8 cycles before the gap can
  first be placed, and the register port's assertions check in every run
  that the crossing's load enables change only at a rising edge of their
  own clock.
- The configuration and status crossings load a whole set or none at any
  reset edge: each half takes the crossing reset through a `sync_bit`
  (commit b0268d8), and every reset path is bounded by the clock that it
  reaches (commit fd9f8f0). The `resets,resetload` run sweeps reset edges
  over the arrival of a commit and of its acknowledge. After a core reset
  the register side sends the enables in force, also when the last
  `PORT_ENABLE` write was refused or lost to that reset (rounds of
  `resets` added in commit 829dc29, which fail when the restore sends the
  last written enables instead). Sign-off
  `crossings`, `equiv`, `rtl`, `gatesim`, `sdc`, `constrained` and
  `exceptions` pass on the layout of the current RTL (run 044 on run 043),
  as they did on runs 035 and 038 (runs 036 and 039).
- An 8-lane port sends frames longer than its region whole, with its lanes
  valid, from every region of 6 rows or more, while the MAC offers each
  beat as soon as `in_ready` allows. A region with an odd number of rows
  leaves its last row unused at eight lanes, so that no wrap puts a read
  and a write of the port on one bank (commit 93e4273, Interface
  Specification, section 7.1). Run `oddlong`, which fails on commit
  a72877a with 480 to 715 dry stretches in its 7-row rounds, passes seeds
  1 to 20, and `longframe,oddrows`, whose seeds 53 and 76 failed on commit
  a72877a, passes seeds 1 to 60 on commit 1899cb5 (1 to 100 on commit
  8899483). A 5-row region now holds 4 rows and ends
  such frames in underruns, as the section allows. The ingress refuses a
  beat with room only while the port's lead can spare it (commit 49a9514,
  run `readygap`, seeds 1 to 20).
- Eight 1-lane ports at full rate keep their lanes valid: each port number
  has four row slots (commit 66a3ac6), so a 1-lane port becomes eligible
  for its next row with about 22 cycles of words held, against 14 before.
  `fullrate` passes seeds 1 to 40 (seed 6 failed on commit a72877a).
- A 4-lane port keeps its lanes valid inside frames that start as the
  completers of lone terminates, and its gaps exact when reads are the
  narrow point (commit 1899cb5, Block Specification, sections 3.4 and
  3.7). At four lanes such a frame needs its last row or its first two
  rows held, and a frame starts only once the four rows after it are held.
  A port of two or more lanes whose next row is a first row ranks by key
  with the continuing frames once its words run low, and `start_due`'s
  chain through held frame ends no longer uses up two pending deletion
  requests. `pairstart`, which runs lanes 4 to 7 dry on commit 4f43919,
  and `storedwide`, which gave 6 of 30 seeds an idle column not owed or a
  late deletion there, pass seeds 1 to 100 and are sign-off runs, and
  `banks` passes seeds 1 to 100 (14 and 56 failed).
- A port disabled while a frame is open completes a lone terminate's lane
  pair with the waiting idle column in the same cycle (commit 49a9514, run
  `mixed,drainpair`, which fails on commit 54290b8).
- A short frame that starts as the completer of a lone terminate's lane
  pair has its owed idle columns deleted or placed so that no lane runs
  dry before its terminate (commit 46cd5dc, runs `backtoback` and
  `frameends`). An underrun's error column and terminate column follow the
  last held words with no dry lane at 1 to 8 lanes (commit 8eb77d8, the
  underrun phase of `frameends`).
- Sign-off `lock`, `design`, `bench` (twelve runs), `coverage` (99.6% of
  lines and 98.2% of branches) and `mutants` pass on the sources of commit
  8d31fc5 (RTL of commit 1899cb5). `mutants` catches 26 of 30 over all
  modules, where 26 are needed, and 18 of 20 in control logic. Mutant 30
  (port 5's ring count in the read scheduler), which the default seed of
  `fullrate` missed before, is caught there since each of its four underrun
  rounds draws its own streams (commit 7968ac1).
- Constraints for `func` and `shift`, and the flow from synthesis to the
  GDS and the hand-off views (`make signoff`), with CI checks of the
  placed design that each fail on a bad input (`make check-cases`).
- Own checks that sign-off does not make (`make checks`): scan shift
  through every chain, four-state reset simulation, hold-buffer area and
  SLVT share, clock insertion delay and skew with the offset schedule.
  On the synthesized netlist of run 043 the four-state reset simulation
  passes. On its final netlist and database the scan shift passed all 32 chains
  (47,555 flops), hold buffers (3.71% of the cell area) and SLVT (13.04%
  of the cells) passed, and the clocks failed (below).

Open (each listed in `signoff/pending` with its figure and cause):

- A frame stored long before its turn can still follow an idle column
  that it does not owe at one lane: `storedgap,frameends` fails 16 of
  seeds 1 to 400, and the bench runs `storedlate` and `shortlate` fail at
  their default seeds (listed misses, `make bench-misses`), each with a
  request served late, the form that such a column takes when pending
  requests removed the owed ones (design review case Y4,
  `stored_frame_gap`). Behind a long frame, two one-row frames fill the
  four row slots of a 1-lane port, so the next frame's first row can be
  read only once the current row is released, and a request that arrives a
  few cycles before a terminate can leave it too little time (Block
  Specification, section 3.7). Two changes of the read order and one of
  the `start_due` prediction were tried and not kept. The class is mended
  at four lanes.
- At eight lanes in a region that holds 2 to 5 rows, at gap floor 0 with
  many deletion requests (120 in 1,000 cycles) and frames of 1 to 130
  bytes, lanes run dry inside frames in 4 to 7 of 12 seeds (design review
  case Y2, scratch runs only, also on commit a72877a), not traced
  (`small_region_deletions`).
- The packer unit bench fails its fifteen 8-lane runs, as on commits
  4f43919 and a72877a, not traced (`packer_unit_8lane`).
- Size: the synthesized netlist holds 1.6956e+05 cells with buffers and ties
  aside as sign-off `size` reads it (run 043), over the 150,000 of the
  limits, and 191,529 in all, nearly four times the planned 50,000 cells;
  the planned size is corrected from the count. The fourth row slot of
  each port number added 8,320 flops and about 19,000 cells, and the die
  grew with it to 370.170 x 246.780 um.
- Setup at SS: -1049.8 ps after detailed placement, -792.5 ps after the
  clock stage, -1166.5 ps at global route and -1579.3 ps routed and
  extracted in run 043 (RTL of commit 1899cb5); -1136.4 ps routed in run
  040; -1.5793 ns in sign-off on run 043 (run 044). The worst paths are the
  fan-out of the packer's lane owner registers and of the read scheduler's
  `r2_row_q` into `ahead_q` through serial chains of repair buffers. Buffer
  trees by location took the chains out (runs 032 and 033) but did not route
  (run 034), so they are off.
- Hold: -154.1 ps at SS and -137.2 ps at FF routed in run 043 (-127.9 and
  -115.7 ps at global route); -154.1 ps and -137.2 ps in `func` and
  -198.9 ps in `shift` in sign-off on run 043 (run 044), since no hold
  repair runs after global routing.
- Clock tree: insertion 315.6 to 461.1 ps and skew 145.4 ps at SS as the
  tree of run 043 is built; routed insertion up to 532.9 ps and skew
  202.5 ps at SS, 376.1 ps and 161.4 ps at FF (run 043, `make
  check-clocks`), with four of the ten macros over 10 ps off their listed
  offsets at SS (all within 100 ps), over 350 and 80 ps. Sign-off's port
  skew (86.4 ps against 44.4 ps) and clock pin slew (128.7 ps at TT
  against 60 ps) fail on run 043 (run 044).
- Routing: global routing leaves 1,912 overflow after five rounds, 1,215
  of it on M6, and detailed routing 1,286 violations after iteration 10,
  410 of them shorts, most in and beside the macro channels (run 043;
  812 and 303 in run 040). Sign-off reads them as 1,273 markers with 389
  shorts (`routing`), 191 shorts (`lvs`), and the kit's deck on 190 of 950
  windows breaks 8 of 11 judged rules with 36 markers (`drc`, run 044).
- Static drop: 2.995% on VSS at a clock buffer at the south edge of the
  core band, against 2.5%; VDD passes at 2.17% (run 044).
- Electrical: 6,132 pins over the slew limit and 3 over their capacitance
  limit at SS (run 044), since no repair runs on the routed wires.
- The 0 to -3 byte window of the deficit idle count is unmet by design;
  0 to -7 bytes is held.

Known weaknesses:

- The lane check sees a dry stretch only when the same lane later carries
  another word of that frame.
- The load-enable assertions see a change only in the low phase of the
  clock, and the bench cannot aim a reset at the arrival of a status
  snapshot, which it cannot see at the ports.
- An 8-lane port starts a frame only once its last row or its first five
  rows are held, which can add up to about four cycles at a frame start.
  This rule and the two held rows for a frame that completes a lone
  terminate's pair are kept as margin, although two rows and one row
  cleared the odd-region runs tried. A 4-lane port starts a frame only
  once the four rows after it are held while another frame is ready, so it
  stalls in more gaps than before while reads are short.
- At eight lanes `in_ready[0]` falls for one cycle after a lane stall or a
  cycle without a beat from the MAC, while the port's lead can spare the
  beat, so the port loses some input rate then. An odd 8-lane region
  leaves one row unused.
- The spare-lead test leaves no room for gaps of the MAC: with the MAC
  holding back beats in 1% of cycles, frames that fit odd 8-lane regions
  ended in 23 underruns in 2,400 frames against 20 without the refusal
  (design review, case X4, on the RTL of commit 0f7f044, with every row of
  odd regions in use), which section 7.2 allows.
- The twelve sign-off runs take about 72 s together, over the 40 s that
  sign-off asks for, since gate-level runs and mutants repeat them. The
  bench's `reenable` run gives up each wait for the MAC to close a stalled
  port's frame without an error, after 200 cycles in the sign-off list.
- Four mutants over all modules and two in control logic survive sign-off
  `mutants` without a test that kills them at the default seeds, one of
  them in the `start_due` prediction (the owed count of a chained frame end
  in `packer_port.sv`). Mutant 11 changes only a port 1 of eight lanes,
  which the commit rules refuse. Mutant 106 loads a slot at every shift of
  its queue, and as read from the RTL only the data of a slot left empty
  then change. Mutant 96 (a 1-lane lone terminate) was not
  traced.
- `pairstart` and `storedwide` start their random streams from fixed
  offsets of the seed (22 and 6), at which their sign-off runs fail on
  commit 4f43919; their default streams pass there. `storedlate` and
  `shortlate` are `storedgap` and `frameends` from the offsets 187 and 10,
  at which they fail on commit 1899cb5, and each underrun round of
  `fullrate` starts its streams afresh (seed plus 13, 26, 39 and 52).
- The bench's gap check takes every frame as stored four cycles after its
  last beat, the latest that section 7.2 allows, so a gap's real margin can
  be up to two cycles larger than it judges.
- The start and read-order change of commit 1899cb5 has had no design
  review of its own; it was judged by the bench runs and seed sweeps
  listed above only.
- The directed cases of `longframe,oddrows` and `backtoback` reach their
  conditions through frame lengths and rates only, and the bench does not
  check that they are still reached after a change of the RTL. The
  two-owed case of `backtoback` is covered at 8 lanes only.
- The clock builder's long-net repair puts SLVT buffers into the tree,
  which is meant to be LVT only (run 012).
- The figures of runs 018 and earlier come from the RTL of 96c57e4.

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup at SS, `clk_core` | 888.9 ps, WNS no worse than -44 ps when placed | -1049.8 ps placed (TNS -5,690 ns), -792.5 ps after the clock stage, -1166.5 ps at global route (run 043); -1004.9, -632.6 and -831.0 ps (run 040) | runs 043, 040 |
| | met routed | -1579.3 ps routed (TNS -16,304 ns, run 043); -1.5793 ns in sign-off on run 043 (run 044); -1136.4 ps (run 040) | runs 043, 044, 040 |
| Setup at SS, `clk_fab` | 1000 ps, 450 ps port budgets | met routed, worst +241.8 ps at SS in sign-off on run 043 (+263.3 ps on run 038) | run 044 |
| Hold at SS and FF | met | -81.2 ps at SS and -76.6 ps at FF after the clock stage, -127.9 and -115.7 ps at global route, -154.1 and -137.2 ps routed (run 043); -154.1 ps at SS and -137.2 ps at FF in `func`, -198.9 ps in `shift` in sign-off on run 043 (run 044) | runs 043, 044 |
| `clk_core` insertion delay and skew | at most 350 ps and 80 ps | 315.6 to 461.1 ps, skew 145.4 ps at SS as the tree is built, before repair (run 043); latest 532.9 ps, skew 202.5 ps routed at SS (latest 376.1 ps, skew 161.4 ps at FF) | run 043, `make check-clocks` |
| Scheduled clock offsets | within 100 ps, listed | all ten macros listed and within 100 ps routed; at SS four are more than 10 ps off their listed offsets, the worst descriptor macro 1 at 93.5 ps against 46.0 ps listed; at FF all agree | run 043, `make check-clocks` |
| Hold buffers | at most 10% of cell area | 3.7% after the clock stage; 3.71% routed, 21,549 buffers (run 043) | run 043 |
| SLVT share | at most 28% of cells | 13.0% after the clock stage; 13.04% routed (run 043) | run 043 |
| Static IR drop | at most 2.5% per rail | 2.17% VDD, 2.995% VSS at a clock buffer at the south edge (sign-off `ir` on run 043) | run 044 |
| Global routing | no overflow before detailed routing | 1,912 overflow after 5 rounds, 1,215 on M6 (run 043); 812 (run 040) | runs 043, 040 |
| Detailed routing | no violation | 1,286 violations after iteration 10, 410 of them shorts (run 043); 303 (run 040); sign-off reads them as 1,273 markers (`routing`, run 044) | runs 043, 040, 044 |
| 1 x 800G throughput | at least 800 Gb/s | 922.3 Gb/s (808.8 at staging depth 2, 968.3 at 6) | bench `workload`, RTL of 1899cb5 |
| Slowest of 8 x 100G | at least 100 Gb/s | 118.1 Gb/s (117.0 at depth 2, 119.2 at 6); 125.7 Gb/s at full ingress rate (`fullrate`) | bench `ports8`, RTL of 1899cb5 |
| Deletion latency | 8 counted cycles | met in every sign-off run; missed at one lane in `storedlate`, `shortlate` and 15 of seeds 1 to 400 of `storedgap,frameends` (design review case Y4) | bench, RTL of 1899cb5 |
| Exact gaps of stored frames | frames ready 8 cycles before the gap can first be placed | met in every sign-off run; missed at one lane in seed 73 of `storedgap,frameends`, and as the late requests above | bench, RTL of 1899cb5 |
| Deficit idle count | 0 to -3 bytes | 0 to -7 bytes (0 to -3 infeasible) | model tests |
| Line and branch coverage | 90% | 99.6% and 98.2% | sign-off `coverage`, RTL of 1899cb5 |
| Mutants caught | 85% of all, 70% in control | 26 of 30 (one more proved equivalent), 18 of 20 | sign-off `mutants`, bench of 7968ac1, RTL of 1899cb5 |
| Placed cells | about 50,000 | 191,529 cells synthesized (1.6956e+05 without buffers and ties, at most 150,000 in sign-off `size`), 227,348 after the clock stage | run 043 |
| Standard-cell area | | 29,883.1 um2 synthesized | run 043 |
| Macro area | 12,624 um2 | 12,624.4 um2 | run 043 floorplan |
| Utilization at floorplan | 48% | 47.9% on the die of the four-slot RTL (370.170 x 246.780 um) | run 043 |

`LANE_STAGING_WORDS` is 4. Each step of it moves the cell count by about
1,500 cells, under 1% of the count, so it cannot bring the count near 50,000;
4 is kept because depth 2 leaves the 1 x 800G figure about 1% over its goal
(808.8 Gb/s). The throughput at depths 2 and 6 is in the Block
Specification, section 9.1.

The design is flat, so flat timing across a hierarchy does not apply.

## Running

The test command is

    make ci

It runs the reference model's tests, `signoff run signoff/apapane_txp.toml
--only lock,design,bench,coverage,mutants`, the bench runs that fail on the
current RTL as listed misses (`make bench-misses`: `storedlate` and
`shortlate`), the flow through global placement with its checks and their
bad inputs, `signoff run --early` on the
placed database, and the four-state reset simulation of the synthesized
netlist. `.ci/run` installs what is missing and calls it.

`make signoff` rebuilds every stage from a clean checkout to the GDS and the
hand-off views, then runs `signoff run signoff/apapane_txp.toml` and the own
checks (`make checks`). It takes hours and runs outside CI. Sign-off reads
`build/flow`; `-D flow=build/NAME` points it at another build folder.

Other targets: `make bench` (the twelve sign-off runs of the testbench, about
a minute), `make -f tb/bench.mk bench-long` (the full `reenable` run),
`make throughput` (the two workloads at `LANE_STAGING_WORDS` 2 and 6), the
stages `synth`, `floorplan`, `scan`, `place`, `detail_place`, `cts`,
`global_route`, `detail_route`, `final` and `views`, and `make report`,
`make ir`, `make picture`, `make checks-cases`, `make cts-tree` (the clock
tree alone), `make route-estimate` (a trial global route of the placed
design), `make power-sources` and `make eco` (hold and slew repair of the
routed database, outside the stage chain). Global and detailed routing take
`GR_ITERATIONS`, `GR_ALLOW_CONGESTION` and `DR_END_ITERATION`. Two scripts
that the current layout does not use stay outside the stage chain and CI:
`make eco` (`flow/eco.tcl`), which ran on the routed database of run 026
at commit 5fdd469, and the fanout trees of `flow/fanout_trees.tcl`, which
detailed placement runs with `FANOUT_TREES=1` and which runs 032 to 034
ran at commit 0765b9c. Unit benches:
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
