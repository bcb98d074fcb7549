# Mirissa-OQU

Mirissa-OQU is the occlusion query and visibility counter unit of a GPU raster back-end. It takes one 4x4 block of conservative-raster coverage per cycle, evaluates the block's depth plane in sixteen lanes, tests it against the tile depth held in six register-file macros, writes passing samples back, and adds the number of passing samples to up to sixteen open occlusion queries. At a query end the count is merged into a 64-bit total in a 64-entry query table and a result is sent out. Configuration and table readback use a 32-bit AHB-Lite slave on the fabric clock. The block is closed flat as one ASAP7 hard macro, `mirissa_oqu`, at 943 ps (1.06 GHz) with nine register-file macros.

![Routed layout](runs/second_route.png)

The picture is the routed design of the second full pass: plane macros on the west edge, three facing pairs of depth macros above the tile-port strip, the query table on the east edge.

## Targets and measured results

The design is **not signed off**. The whole sign-off run on the second full pass ends in SIGNOFF FAIL on one item only: hold at FF misses by 0.39 ps on 2 of 13,392 endpoints, listed in signoff/pending. Unless the last column says otherwise, figures come from that run: RTL `93d0616`, flow `85ff90b`, build variant `pass2`, record runs/second_route.rst. The first pass (flow `b3e5713`, runs/first_signoff.rst) met timing but failed static drop, clock-pin slew and scan-enable slew, which this pass fixes.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Main clock `clk`, setup at SS 0.63 V 100 C, OCV 5%, 28 ps uncertainty | 943 ps | +38.8 ps slack | met |
| Hold at FF, 8 ps uncertainty | 0 ps | -0.39 ps on 2 endpoints | open |
| Fabric clock `hclk` | 2.5 ns | met in both modes | met |
| Scan shift at 100 MHz | 10 ns | +571 ps setup at SS, hold as func | met except the 2 endpoints |
| Hazard run on the final netlist, blocks per 1,000 cycles | at least 1,000 | 1,000 | met |
| Hazard run stalls on the final netlist | 0 | 0 | met |
| End marker on every item (RTL bench), items per 1,000 cycles | 1,000 | 1,000 | met |
| Acceptance to slot accumulators | at most 11 cycles | 8 (RTL assertion in every run) | met |
| Placed cells | about 50,000 planned, 100,000 ceiling | 42,992 (35,889 synthesized) | met |
| Outline | 1.6:1 rectangle, 56% starting utilization | die 150.749 x 94.218 um, 56.1% at floorplan, 65.1% final | met |
| SLVT share of cells | at most 25% | 17.6% (scripts/check_implementation.py) | met |
| Signal layers | M1 to M7, M8 and M9 power | signals M2 to M7, supply pins on M9 | met |
| Static IR drop, 2 mW per SRAM | 3% per rail | VDD 2.22%, VSS 2.25% (first pass 5.93%, 3.60%) | met |
| Clock-pin slew at TT | 60 ps | 51.9 ps (first pass 152 ps) | met |
| Slew at SS | 0.32 ns | 0.301 ns (first pass 0.326 ns) | met |
| Port skew at the port registers, `clk` | 47.2 ps | 38.6 ps | met |
| DRC, LVS, routing | clean | clean | met |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 95% | met |
| Coverage, lines and branches | 90% | 99.4%, 99.6% | met |
| Power on the workload | | 81.8 mW (70.6 mW in the register files, an estimate) | |

## RTL freeze and outline

The RTL is frozen at commit `93d0616`. Neither whole sign-off run on it called for an RTL change (their failures were in the power grid, tree and repair settings), and the bench covers 99.4% of the lines and 99.6% of the branches. From here an RTL change needs a reason from a report, a review or a failing test, and coverage is part of CI.

The 56% starting utilization on a 1.6:1 outline gives a die of 150.749 x 94.218 um (die_area_um2 = 14203.27) and a core of 143.802 x 89.640 um, from the synthesized cell area plus the 2,481 um2 of the nine register files (runs/first_signoff.rst).

## What is closed and what is open

Closed:

- Specification and interface (doc/), the review table with the plan's findings R1 to R11, the second review's cases S1 to S3, and the findings of our own specification and model work.
- Python reference model, generated cases and the self-checking testbench: all eleven runs pass on the RTL and on the synthesized and final netlists.
- Murphi models of the AHB crossing and of the depth, merge and plane forwarding (`make model`, outside CI).
- Full RTL at 16 lanes (8 lanes would have been about 26,400 cells, further from the plan).
- Constraints by mode, floorplan, macro, pin, power-grid, scan and clock hooks, two full passes to GDS (the second clears the first's drop and slew failures), and the project's own checks (four-state reset check, scan flush through all 16 chains, floorplan and implementation measures), which pass on the final database.

Open:

- Hold at FF: -0.39 ps on 2 endpoints in the query table's result path (signoff/pending). A trial on a copy of the routed database, swapping the two capture clock leaf buffers from LVT to SLVT (same geometry, no reroute), gave +0.58 ps and passed every other sign-off item (runs/second_route.rst, variant `pass2eco`). It is not yet a scripted stage of the flow, so it is not the hand-off layout; scripting it as the ECO stage is the next step.
- Surviving mutants that no short run reaches: bit 29 of STALL_COUNT and bit 20 of ITEM_COUNT. Other draws (`--seed 3`) leave seven survivors that have no test yet.
- About 4,200 hold buffers, half on scan inputs, because chains are stitched before the clock tree exists.
- Every figure on a path through a register file, its power and the drop at it rests on the kit's typical-only views and is an estimate.

## Using it

The test command, which CI runs on every landing:

    make ci

It runs `signoff run signoff/mirissa_oqu.toml --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database, the sign-off layout checks that apply to a placed database (macros, grid, placement) and the project's own floorplan check (`scripts/check_floorplan.py`).

Other targets:

| Target | What it does |
|---|---|
| `make bench` | every testbench run in Verilator, with a summary |
| `make model` | the Murphi models (needs the Debian package rumur), outside CI |
| `make place`, `make cts`, `make route`, `make final` | the physical flow stage by stage under build/flow |
| `make xcheck NETLIST=...` | four-state reset check in Icarus, on RTL or a netlist |
| `make scan-flush NETLIST=...` | scan shift through every chain of a netlist |
| `make signoff` | the flow to GDS, the project's own checks, then the whole sign-off run |

Tools needed: the `signoff` command installed on the machine (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, Python 3, and rumur for `make model`. build/ is scratch space and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | RTL, one module per file; rtl/models/ holds simulation models of the kit's register files |
| tb/, tests/, model/ | testbench, generated cases with their generator, Python reference model |
| formal/ | Murphi models |
| flow/ | ORFS configuration, constraints by mode, Tcl hooks |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, physical design, models, review table, integration notes |
| runs/ | run records, run table and layout pictures |
