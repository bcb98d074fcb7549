# Mirissa-OQU

Mirissa-OQU is the occlusion query and visibility counter unit of a GPU raster back-end. It takes one 4x4 block of conservative-raster coverage per cycle, evaluates the block's depth plane in sixteen lanes, tests it against the tile depth held in six register-file macros, writes passing samples back, and adds the number of passing samples to up to sixteen open occlusion queries. At a query end the count is merged into a 64-bit total in a 64-entry query table and a result is sent out. Configuration and table readback use a 32-bit AHB-Lite slave on the fabric clock. The block is closed flat as one ASAP7 hard macro, `mirissa_oqu`, at 943 ps (1.06 GHz) with nine register-file macros.

![Routed layout](runs/scan_order.png)

The picture is the signed-off layout of releases 1.0 and 1.0.1, which share it: plane macros on the west edge, three facing pairs of depth macros above the tile-port strip, the query table on the east edge, the clock tree's wires in green.

## Targets and measured results

The design is **signed off**. One `make signoff` in a clean clone at commit `604434b`, the release 1.0.1 run, ends in `SIGNOFF PASS mirissa_oqu: 29 passed; not applicable: lock, frozen, antenna, levels, faults` after 106 minutes (`lock` because the clone has no copy of the locked limits' source; `signoff lock` in the working tree passes). Unless the last column says otherwise, the figures come from that run: RTL `93d0616`, flow stages from synthesis to routing at `13a0040` and the post-route hold ECO as at `5bb44ec` (unchanged since in every setting and script they read), views and checks at `604434b`, record runs/release_1_0_1.rst. Every figure recorded in runs/signoff.csv came out as in release 1.0 (sign-off's `record` check passed), so that file was not recorded again. The `make signoff` at `fb97f90` that signed off revision 2 (section Revision 2) built release 1.0.1's views and own checks again and gave `mirissa_oqu` the same figures (`record` passed). The first signed-off flow, without the scan order and the clock trim, is in runs/hold_eco.rst (`47960e9`, setup +38.4 ps, hold +1.13 ps, 4,770 hold buffers).

| Target | Limit | Measured, release 1.0.1 | Status | Revision 2 (release 1.1) | Compact (release 1.2) |
|---|---|---|---|---|---|
| Main clock `clk`, setup at SS 0.63 V 100 C, OCV 5%, 28 ps uncertainty | 943 ps | +26.7 ps slack | met | +23.33 ps | +9.95 ps |
| Hold at FF, 8 ps uncertainty, both modes | 0 ps | +2.45 ps | met | +3.57 ps | +4.53 ps |
| Hold at FF inside the unit, flat in a parent stand-in | 0 ps | +3.76 ps, +3.12 ps with a weak core leaf (`make parent-timing`, runs/parent_timing.rst) | met | +3.56 ps, +3.56 ps with a weak core leaf | +6.05 ps, +5.28 ps with a weak core leaf; port paths in shift +1.70 ps, +0.62 ps |
| Fabric clock `hclk` | 2.5 ns | met in both modes | met | met in both modes | met in both modes |
| Scan shift at 100 MHz | 10 ns | +573 ps setup at SS, hold as func | met | +565.7 ps setup at SS | +514.0 ps setup at SS |
| Hazard run on the final netlist, blocks per 1,000 cycles | at least 1,000 | 1,000 | met | 1,000 | 1,000 |
| Hazard run stalls on the final netlist | 0 | 0 | met | 0 | 0 |
| End marker on every item (RTL bench, without AHB table accesses), items per 1,000 cycles | 1,000 | 1,000 | met | 1,000 | 1,000 |
| Acceptance to slot accumulators | at most 11 cycles | 8 (RTL assertion in every run) | met | 8 | 8 |
| Cells | the measured size at 16 lanes, 100,000 ceiling | 40,917 placed, 35,889 synthesized | met | 468 added, 349 removed | 41,555 placed, 35,923 synthesized |
| Die area (goal at RTL freeze) | at most 14,203.3 um2 | 14,203.27 um2 (150.749 x 94.218 um) | met | unchanged | 12,779.2 um2 (142.992 x 89.370 um) against the goal of at most 12,783.0 um2 |
| Outline | 1.6:1 rectangle, 56% starting utilization | 56.2% at floorplan, 63.9% final | met | unchanged | fixed core of 2,520 sites by 315 rows: 62.61% at floorplan, 71.5% final |
| SLVT share of cells | at most 25% | 18.5% after the ECO (scripts/check_implementation.py) | met | 18.6% | 18.1% |
| Signal layers | M1 to M7, M8 and M9 power | signals M2 to M7, supply pins on M9 | met | ECO wires on M2 to M7, pins unchanged | signals M2 to M7, supply pins on M9 |
| Static IR drop, 2 mW per SRAM | 3% per rail | 2.25% worst rail (15.8 mV) | met | 2.25% (15.8 mV) | 2.77% (19.4 mV) |
| Clock-pin slew at TT | 60 ps | 57.2 ps | met | 57.2 ps | 37.6 ps |
| Slew at SS | 0.32 ns | within the limit (electrical 13 of 13) | met | within the limit (electrical 13 of 13) | 0.2744 ns (electrical 13 of 13) |
| Port skew at the port registers, `clk` | 47.2 ps | 21.0 ps | met | 19.5 ps | 44.3 ps |
| Register spread, earliest to latest | 120 ps at SS, 75 ps at FF | 60.7 ps, 39.6 ps | met | 60.7 ps, 37.8 ps | 89.4 ps, 63.1 ps |
| DRC, LVS, routing | clean | clean | met | clean | clean |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 95% | met | 100%, 95% | 100%, 95% |
| Coverage, lines and branches | 90% | 99.4%, 99.6% | met | 99.4%, 99.6% (patched copy) | 99.4%, 99.6% (patched copy) |
| Hand-off views equal to the rebuilt ones | | LEF, Liberty at SS and FF, SDC per mode equal | met | equal (views/revision2); the LEF equals 1.0.1's below its header | equal (views/compact) |
| Timing models against the layout, every interface group | never more than 1 ps better | inputs equal, outputs 4.9 to 26.2 ps worse (`make views-check`) | met | inputs equal, outputs 4.9 to 27.0 ps worse | inputs equal, outputs 5.0 to 39.3 ps worse |
| Hand-off SDC against the unit's own constraints | within 0.1 ps | within 0.01 ps, both modes and corners | met | within 0.1 ps, both modes and corners | within 0.01 ps, both modes and corners |
| Power on the workload | | 81.7 mW (70.6 mW in the register files, an estimate) | | 81.7 mW | 81.9 mW |

Hold repair costs 2,700 buffers in the final database, down from 4,770, because each scan chain is reordered by clock leaf after the tree and the gated branches that the tree builder left a delay buffer too late or too early are moved toward the median register. That cost 11.7 ps of setup on port paths into the free register tree (runs/scan_order.rst).

## Revision 2

Revision 2 clears ITEM_COUNT, STALL_COUNT or RESULT_COUNT on a write to it and reads ID 0x4F51_0002 (specification, section Revisions; doc/interface.rst gives both revisions). It is made as a functional ECO on the layout of release 1.0.1 (`make eco1`, doc/physical.rst section Revision 2 ECO, record runs/eco1.rst) and signed off as the configuration `mirissa_oqu_eco1`, whose limits are the release's. The released RTL, tests, flow settings and scripts are unchanged: eco/rtl.patch and eco/tests.patch are applied to a copy under build/eco1.

Status: revision 2 is **signed off** as release 1.1. One `make signoff SIGNOFF_ECO1_FLAGS=--record` at `fb97f90` built the ECO from the release database on and ran both configurations side by side, in 94 minutes: `SIGNOFF PASS mirissa_oqu: 29 passed; not applicable: lock, frozen, antenna, levels, faults` and `SIGNOFF PASS mirissa_oqu_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record`. It ran in a clone whose release database `make final` had built from an empty build folder at `0e47b9a` (its inputs unchanged since) and whose ECO results, views, own checks and sign-off folders had been deleted first, so the release's flow stages were not run again (record runs/eco1.rst). runs/signoff.csv holds the revision 2 figures of that run. `signoff run signoff/mirissa_oqu_eco1.toml --release` on that build, from a checkout of `79292a8` (which commits those figures) beside this one, ended in `SIGNOFF PASS mirissa_oqu_eco1: 31 passed; not applicable: antenna, levels, faults`, with `lock` and `record` passing. The ECO (`make eco1`, 45 minutes within that run) copies in the cones of the 98 changed registers, adds 468 cells and removes 349, places the new cells with room and free M2 tracks over their pins among the held wires (`flow/eco1/place_eco.py`), routes the 626 nets of the change with every other wire held, mends the corner spacing breaks that the router cannot see, and needs no hold swap. Sign-off measures setup +23.33 ps at SS, hold +3.57 ps at FF, no released cell moved or resized (`frozen` 7 of 7, 349 removed cells excepted), nets_rerouted 975 of the goal's 975, and routing, LVS and KLayout DRC clean. The revision 2 column of the table above comes from that run. Revision 2's LEF equals 1.0.1's below its header line, so the core swaps the macro without a floorplan change; its Liberty and hand-off SDC are under views/revision2.

## Compact outline (release 1.2)

Status: **signed off** as release 1.2. One `make signoff SIGNOFF_COMPACT_FLAGS=--record` in a fresh clone at `0b84da2` with an empty build folder built all three configurations from committed files in 2 h 37 min (9,450 s) and ended in `SIGNOFF PASS mirissa_oqu: 29 passed`, `SIGNOFF PASS mirissa_oqu_eco1: 30 passed` (`record` and `rebuilt` included) and `SIGNOFF PASS mirissa_oqu_compact: 28 passed` (`record` not applicable, as it recorded). Its compact final netlist and views equal those of the development build. `signoff run signoff/mirissa_oqu_compact.toml --release` on that build, from a checkout of `7184df5` (which commits the recorded figures), ended in `SIGNOFF PASS mirissa_oqu_compact: 30 passed; not applicable: frozen, antenna, levels, faults`, with `lock`, `record` and `rebuilt` passing, in 242 s.

Release 1.2 puts revision 2's function on a fixed die of 142.992 x 89.370 um (12,779.2 um², 90% of release 1.0.1's; goal at most 12,783.0 um²), as the configuration `mirissa_oqu_compact` and the flow variant `compact` at 7 threads (specification, section Compact outline; doc/physical.rst, section Compact outline; doc/integration.rst, section Compact macro). The Compact column of the table above comes from the second compact layout: flow stages of `make compact-final` at `243920c` (pre-route) and `9453ab6` (post-route ECO), own checks, views and read-back by `make compact-checks` at `9453ab6`, views committed at `6c6af53`, sign-off at `6c6af53` (record runs/compact_second_run.rst).

![Release 1.0.1 and the compact layout at one scale](runs/compact_second.png)

- Status: the second layout is signed off in the development build. `signoff run signoff/mirissa_oqu_compact.toml` at `6c6af53` passed all checks but clocks, electrical and ir, which failed only on their pending rows from the first layout ("nothing fails under the pending row: remove the row"); with the rows removed, the same run at `0b84da2` ended in `SIGNOFF PASS mirissa_oqu_compact: 30 passed; not applicable: frozen, antenna, levels, faults`, `record` and `rebuilt` included.
- First layout (record runs/compact_route.rst): `SIGNOFF FAIL` on clock-pin slew at TT (89.4 ps), data slew (0.3233 ns) and drop on VDD (3.34%). Causes and fixes, each a setting of the compact variant only: no VDD strap on M9 within 11 um of the query table (M9 pairs 2.7 um into the core, `OQU_PDN_M9_OFFSET`); leaf buffers of gated branches up to 60 um from their flops (moved to their flops beyond 20 um, `OQU_LEAF_PULL`); one `BUFx10` on 90 sinks that the placement estimate read at half the routed slew (fanout bound 48, `OQU_MAX_FANOUT`, and SLVT swaps of drivers over 304 ps after routing, `OQU_ECO_SLEW_LIMIT`).
- Second layout: global route without overflow (27.9% used), +12.18 ps; detailed route clean after 17 passes (1 h 40 min); hold ECO with the extraction read before the SDC and a shift-mode pass at FF (6 swaps); own checks pass (four-state reset check with ID 0x4F51_0002, scan flush of 16 chains, implementation with SLVT 18.1%, floorplan on the fixed outline, parent timing at 4 ps); views committed under views/compact, timing models and hand-off SDC read back against the layout (`make views-check-compact`).
- Weak points: the shift pass leaves one input path from `ts_ld_valid` at +4.58 ps of hold at FF, and the parent stand-in with a weak core leaf reads it at +0.62 ps; port skew on `clk` is 44.3 ps against 47.15 ps; the unit's own drop leaves a core 0.23% of a 3% total (doc/integration.rst).

CI (`make ci`, four streams side by side) passed in a clean clone with an empty HOME at `243920c` in 7 min 37 s (457 s) beside the compact flow's pre-route stages (7 threads), under the 20-minute aim, and at `7ba34a7` in 23 min 1 s (1,381 s) at the lowest scheduling priority beside the release 1.2 `make signoff`'s two flows (15 threads). The earlier 18 min 43 s at `999a50c` was measured on a slower machine.

## Releases

Each release is named by its commit. Tags, where a clone has them, are only a convenience.

| Release | Commit | Sign-off run | Ran on | What changed |
|---|---|---|---|---|
| 1.0 | `719b0d5` | `make signoff SIGNOFF_FLAGS=--record` in a clean clone: `SIGNOFF PASS`, 28 passed; `signoff run --release` on that build in the working tree: `SIGNOFF PASS`, 30 passed | `5bb44ec` (clone), `fe75ab4` (`--release`) | First signed-off release: scan order by clock leaf, clock trim, post-route hold ECO, hand-off views |
| 1.0.1 | `604434b` | `make signoff` in a clean clone: `SIGNOFF PASS`, 29 passed; `signoff run --release` on that build in the working tree: `SIGNOFF PASS`, 30 passed, lock and record included | `604434b` (clone), `68ca60e` (`--release`) | Timing models carry the unit's OCV and an early clock-to-output arc, a hand-off SDC that stands alone, both read back against the layout by `make views-check`; flat timing in a parent measured by `make parent-timing`; both checks run by `make signoff` |
| 1.1 (revision 2) | `79292a8` | `make signoff SIGNOFF_ECO1_FLAGS=--record` in the clone: `SIGNOFF PASS` for `mirissa_oqu` (29 passed) and `mirissa_oqu_eco1` (29 passed); `signoff run signoff/mirissa_oqu_eco1.toml --release` on that build: `SIGNOFF PASS`, 31 passed, lock and record included | `fb97f90` (clone), `79292a8` (`--release`) | Counters cleared by a write and ID 0x4F51_0002, as an ECO on the 1.0.1 layout: 468 cells added, 349 removed, 626 nets routed with every released wire held; LEF equal to 1.0.1's below its header |
| 1.2 (compact outline) | `7184df5` | `make signoff SIGNOFF_COMPACT_FLAGS=--record` in a fresh clone with an empty build folder: `SIGNOFF PASS` for `mirissa_oqu` (29 passed), `mirissa_oqu_eco1` (30 passed) and `mirissa_oqu_compact` (28 passed); `signoff run signoff/mirissa_oqu_compact.toml --release` on that build: `SIGNOFF PASS`, 30 passed, lock and record included | `0b84da2` (clone), `7184df5` (`--release`) | Revision 2's function on a fixed die of 142.992 x 89.370 um (12,779.2 um²): back-to-back depth pairs, own placement density, M9 grid offset, leaf pull, fanout bound, ECO slew swaps and shift-mode hold pass |

The commits after 604434b add revision 2 (eco/, flow/eco1/, the revision 2 configuration files in signoff/, views/revision2/, its make targets, the reference model's revision setting, which still writes the committed cases byte for byte, and the four-state check's identifier setting) and documents. No RTL, testbench, case, flow setting or flow script of the release changed (`git diff 604434b HEAD -- rtl tb tests flow/config.mk flow/sdc flow/scripts flow/eco flow/flow.mk flow/views` is empty), so `make signoff` still rebuilds release 1.0.1's layout, and in the run above `mirissa_oqu` passed with release 1.0.1's figures (setup +26.67 ps, hold +2.454 ps, `record` passing). Release 1.0.1 has the layout of release 1.0: no RTL, flow setting or flow script changed between them, and its run gave the same figures (runs/release_1_0_1.rst).

The views are rebuilt from committed files with `make views` (it runs the flow first if needed) into build/views: GDS, abstract LEF, netlist, SPEF at the slow and fast corners (one extraction rule set, so the two are the same file), Liberty at SS and FF, and the hand-off SDC for func and shift. The LEF, the two Liberty files and the two SDC files are also committed under views/ and held equal to the rebuilt ones by sign-off. `make views-check` reads them back on a scratch top and compares every interface group with the layout. doc/integration.rst is what the GPU core needs to place, connect, time and power the block.

Known limitations:

- The register files have typical-only timing and power views, so every figure on a path through them, their power and the drop at them are estimates.
- The timing models read outputs 4.9 to 26.2 ps worse than the layout, because a core's own 5% derate lands on arcs that carry the unit's derates already. They are written in func, so in shift they read up to 111 ps worse on scan input setup. Their clock tree arcs carry no derate, and their early clock-to-output group is told apart by an `sdf_cond` that another timer may read differently.
- The hand-off SDC's outside delays follow this clock tree, so they are written again from every new database.
- Bit 29 of STALL_COUNT is reached by no simulation (2^29 stall cycles, about 2.4 hours), so one mutant of the CI draw survives on it.

## RTL freeze and outline

The RTL is frozen at commit `93d0616`. No sign-off run on it has called for an RTL change, and the bench covers 99.4% of the lines and 99.6% of the branches. From here an RTL change needs a reason from a report, a review or a failing test, and coverage is part of CI.

The 56% starting utilization on a 1.6:1 outline gives a die of 150.749 x 94.218 um (die_area_um2 = 14203.27) and a core of 143.802 x 89.640 um, from the synthesized cell area plus the 2,481 um2 of the nine register files (runs/first_signoff.rst). The die area is now a locked goal.

The plan estimated about 50,000 cells before any RTL existed, with the lane count as its main lever on size. At 16 lanes, the top of that range and the configuration that carries the whole function, the design has 35,889 cells after synthesis and 40,917 placed (42,992 before the scan order and clock trim cut the hold buffers), and this measured size is now the planned one. Nothing was added to reach the old estimate and nothing was removed to save area.

## What is closed and what is open

Closed:

- Revision 2, release 1.1: specification and interface beside revision 1, reference model, the patched RTL and tests (eco/), bench, coverage and mutants on the patched copy in CI, and the layout ECO on the release database, signed off by `make signoff` with both configurations passing and recorded, its views committed (runs/eco1.rst). The project's own checks pass on the revision 2 database in that run: four-state reset check with the new identifier (519 samples, 0 errors), scan flush through all 16 chains, implementation (SLVT 18.6%, register spread 60.7 ps at SS and 37.8 ps at FF) and floorplan checks, parent timing (hold at FF +3.56 ps), views read-back, and the committed `[frozen]` table equal to the one the run writes.
- Specification and interface (doc/), the review table with the plan's findings R1 to R11, the second review's cases S1 to S3, and the findings of our own specification and model work.
- Python reference model, generated cases and the self-checking testbench: all eleven runs pass on the RTL and on the synthesized and final netlists. Surviving mutants of other draws (seeds 2 to 5) have tests where a port can show them (runs/test_gaps.rst).
- Murphi models of the AHB crossing and of the depth, merge and plane forwarding (`make model`, outside CI).
- Full RTL at 16 lanes.
- Constraints by mode, floorplan, macro, pin, power-grid, scan and clock hooks, the flow to GDS, and a post-route hold ECO stage (flow/eco/) that finds its targets with the timer and swaps LVT and SLVT twins in place. Its cause, the skew between the gated and the free tree that no pre-route estimate holds to 10 ps, is in runs/hold_eco.rst.
- Scan chains reordered by clock leaf after the tree and gated branches trimmed toward the median register: hold buffers 4,770 to 2,700, register spread 90 to 61 ps at SS (runs/scan_order.rst).
- The project's own checks (four-state reset check, scan flush through all 16 chains, floorplan check with its chain rules, implementation measures) on the hold ECO's database.
- Hand-off views (`make views`): GDS, abstract LEF, netlist, SPEF per corner, Liberty at SS and FF carrying the unit's OCV, and a hand-off SDC per mode that stands alone. The LEF, the Liberty and the SDC files are committed under views/ and held equal to the rebuilt ones by sign-off. `make views-check` reads them back on a scratch top and holds every interface group of the models to the layout within 1 ps, and the hand-off SDC to the unit's own constraints within 0.1 ps.
- Flat timing inside a parent stand-in (`make parent-timing`): hold at FF inside the unit is +3.76 ps there against +2.45 ps alone, so the hold ECO's 2 ps margin stands (runs/parent_timing.rst).

Open:

- Release 1.2 (compact outline) is signed off; its weak points: one shift-mode input path at +0.62 ps of hold in the parent stand-in with a weak core leaf, port skew 44.3 ps against 47.15 ps, and 0.23% of a 3% drop left to the core.
- The ECO's placement rules (free M2 tracks, the cell's own M2 pins) are tuned on this one change; a later ECO that cannot find such places within 15 um stops with an error rather than placing a cell without them.
- The router's own count in the ECO's scratch session ended at 4 violations against a held net as special wiring, which the spliced database does not have; the stage decides on its region check and route check of the spliced database, and sign-off's routing, LVS and DRC checks passed (runs/eco1.rst).
- CI's time follows the machine and its load: 8 min 32 s at `d8b1ec8` and 8 min 26 s at `ce4b431` alone (.ci/run on a clean clone with an empty HOME), 7 min 37 s at `243920c` beside one flow, 23 min 1 s at `7ba34a7` at the lowest priority beside two, 18 min 43 s at `999a50c` and 26.3 min at `1ecedfa` on a slower machine. Revision 2's function checks on the patched copy add about 5 minutes of it.
- Bit 29 of STALL_COUNT needs 2^29 stall cycles, about 2.4 hours of simulation, so no run reaches it and the mutant on it survives in the CI draw. Bit 20 of ITEM_COUNT and of STALL_COUNT is reached only by `make bench-long` (33 s, outside CI and sign-off). Mutants judged equivalent or without effect at the ports are listed with their reasons in runs/test_gaps.rst.
- The timing models read outputs up to 26.2 ps worse than the layout where a core's derate lands on them, up to 111 ps worse on scan input setup in shift, and carry no derate on their clock tree arcs (doc/integration.rst).
- Hold at FF is met by 2.45 ps alone and 3.12 to 3.76 ps in the parent stand-in. The stand-in has no wire between the core's leaf and the unit's pin and no crosstalk.
- The scan order gave 11.7 ps of setup away on port paths into the free register tree, and the clock pin slew at TT is 2.8 ps under its limit.
- Every figure on a path through a register file, its power and the drop at it rests on the kit's typical-only views and is an estimate.
- Two interface rules are derived from the RTL in the specification (sections Merge queue and credits, and Handshake) and run in no bench, model or CI check: in a stream with an end marker on every item at one item per cycle, the first four AHB table accesses cost nothing and each later one holds `wi_ready` low for one cycle; and the AHB crossing needs `hclk`'s period to be more than 2 and less than 31 times `clk`'s while a transfer is in progress (interface specification, sections Work items, and Initialization and resets).
- Sign-off's RTL-to-netlist comparison rests for one of 19,869 compare points (`u_count.count_population[1]`) on 20,000 random cycles rather than a proof, as its note says.

## Using it

The test command, which CI runs on every landing:

    make ci

It writes the patched copy of revision 2 first, then runs four streams side by side (`make -j 4 -O`), each flow at its pinned thread count: `signoff run signoff/mirissa_oqu.toml --only lock,design,bench,mutants,coverage`; the same checks of `signoff/mirissa_oqu_eco1.toml` on the patched copy of revision 2; the release flow through detailed placement (8 threads), `signoff run --early` on that database, the sign-off layout checks that apply to a placed database (macros, grid, placement) and the project's own floorplan check at 56% (`scripts/check_floorplan.py`); and the compact flow through global placement (7 threads), `signoff run signoff/mirissa_oqu_compact.toml --early` on it and its floorplan check on the fixed outline (`--outline compact`).

Other targets:

| Target | What it does |
|---|---|
| `make bench` | every testbench run in Verilator, with a summary |
| `make model` | the Murphi models (needs the Debian package rumur), outside CI |
| `make place`, `make cts`, `make route`, `make final` | the physical flow stage by stage under build/flow; `final` ends with the hold ECO in the variant `eco` |
| `make views`, `make views-check` | the hand-off views from the final database, and their read-back against the layout |
| `make parent-timing` | flat timing of the final unit inside a parent stand-in, against the unit alone |
| `make bench-long` | the long run that takes ITEM_COUNT and STALL_COUNT past bit 20, outside CI |
| `make xcheck NETLIST=...` | four-state reset check in Icarus, on RTL or a netlist |
| `make scan-flush NETLIST=...` | scan shift through every chain of a netlist |
| `make eco1` | the revision 2 ECO on the release's final database: patched synthesis, netlist change, placement, routing of the ECO's nets, final report and hold ECO, in the variants `eco1_func` and `eco1` |
| `make eco1-src` | the patched copy of RTL, testbench and cases under build/eco1 |
| `make own-checks-eco1`, `make views-eco1`, `make views-check-eco1` | the project's own checks, views and their read-back for revision 2 |
| `make compact-gp`, `make compact-place`, `make compact-final` | the compact outline (release 1.2) through global placement, detailed placement, or to GDS with its hold ECO, in the variants `compact` and `compact_eco` at 7 threads (flow/compact/) |
| `make check-floorplan-compact`, `make compact-early` | the floorplan check on the compact outline, and `signoff run --early` of `mirissa_oqu_compact`, on the compact global placement |
| `make own-checks-compact`, `make views-compact`, `make views-check-compact` | the project's own checks, views and their read-back for the compact layout |
| `make signoff` | all three configurations: the release flow (8 threads) and the compact flow (7 threads) side by side, then the release's checks and views, the revision 2 ECO on the release database with its checks and views, and the compact layout's checks and views, then the three sign-off runs (`mirissa_oqu`, `mirissa_oqu_eco1`, `mirissa_oqu_compact`) |

Tools needed: the `signoff` command installed on the machine (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, OpenROAD and its OpenSTA (`sta`, for `make parent-timing`), Verilator 5, Icarus Verilog 13, Python 3, and rumur for `make model`. build/ is scratch space and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | RTL, one module per file; rtl/models/ holds simulation models of the kit's register files |
| tb/, tests/, model/ | testbench, generated cases with their generator, Python reference model |
| formal/ | Murphi models |
| flow/ | ORFS configuration, constraints by mode, Tcl hooks, the hold ECO (flow/eco/), the revision 2 ECO stage (flow/eco1/) and the compact outline's configuration and targets (flow/compact/) |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations of the release, revision 2 and the compact outline, and the locked limits |
| eco/ | revision 2 as patches on the released RTL and tests, its make targets and checks |
| doc/ | specification, interface, physical design, models, review table, integration notes |
| runs/ | run records, run table and layout pictures |
