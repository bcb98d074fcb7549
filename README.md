# Mirissa-OQU

Mirissa-OQU is the occlusion query and visibility counter unit of a GPU raster back-end. It takes one 4x4 block of conservative-raster coverage per cycle, evaluates the block's depth plane in sixteen lanes, tests it against the tile depth held in six register-file macros, writes passing samples back, and adds the number of passing samples to up to sixteen open occlusion queries. At a query end the count is merged into a 64-bit total in a 64-entry query table and a result is sent out. Configuration and table readback use a 32-bit AHB-Lite slave on the fabric clock. The block is closed flat as one ASAP7 hard macro, `mirissa_oqu`, at 943 ps (1.06 GHz) with nine register-file macros.

![Routed layout](runs/first_route.png)

The picture is the routed design of the first full pass: plane macros on the west edge, three facing pairs of depth macros above the tile-port strip, the query table on the east edge, and the routed clock nets in green.

## Targets and measured results

The design is **not signed off**. The first whole sign-off run ends in SIGNOFF FAIL on three layout checks (static drop, clock-pin slew at TT, scan-enable slew), each listed in signoff/pending with its cause. Unless the last column says otherwise, figures come from that run: RTL `93d0616`, flow `b3e5713`, configuration `5e774ee`, record runs/first_signoff.rst.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Main clock `clk`, setup at SS 0.63 V 100 C, OCV 5%, 28 ps uncertainty | 943 ps | +15.7 ps slack | met |
| Hold at FF, 8 ps uncertainty | 0 ps | +2.4 ps slack | met |
| Fabric clock `hclk` | 2.5 ns | met in both modes | met |
| Scan shift at 100 MHz | 10 ns | +575 ps setup at SS, +2.4 ps hold at FF | met |
| Hazard run on the final netlist, blocks per 1,000 cycles | at least 1,000 | 1,000 | met |
| Hazard run stalls on the final netlist | 0 | 0 | met |
| End marker on every item (RTL bench), items per 1,000 cycles | 1,000 | 1,000 | met |
| Acceptance to slot accumulators | at most 11 cycles | 8 (RTL assertion in every run) | met |
| Placed cells | about 50,000 planned, 100,000 ceiling | 42,630 (35,889 synthesized) | met |
| Outline | 1.6:1 rectangle, 56% starting utilization | die 150.749 x 94.218 um, 56.1% at floorplan, 64.8% final | met |
| SLVT share of cells | at most 25% | 17.7% (scripts/check_implementation.py) | met |
| Signal layers | M1 to M7, M8 and M9 power | signals M2 to M7, supply pins on M9 | met |
| Static IR drop, 2 mW per SRAM | 3% per rail | VDD 5.93%, VSS 3.60% at the query table macro | open |
| Clock-pin slew at TT | 60 ps | 152 ps on 25 of 6,087 pins | open |
| Slew at SS | 0.32 ns | 0.326 ns on 7 scan-enable pins | open |
| DRC, LVS, routing | clean | clean | met |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 95% | met |
| Coverage, lines and branches | 90% | 99.4%, 99.6% | met |
| Power on the workload | | 81.7 mW (70.6 mW in the register files, an estimate) | |

## RTL freeze and outline

The RTL is frozen at commit `93d0616`. The first whole sign-off run on it called for no RTL change (its three failures are in the power grid and tree settings), and the bench covers 99.4% of the lines and 99.6% of the branches. From here an RTL change needs a reason from a report, a review or a failing test, and coverage is part of CI.

The 56% starting utilization on a 1.6:1 outline gives a die of 150.749 x 94.218 um (die_area_um2 = 14203.27) and a core of 143.802 x 89.640 um, from the synthesized cell area plus the 2,481 um2 of the nine register files (runs/first_signoff.rst).

## What is closed and what is open

Closed:

- Specification and interface (doc/), the review table with the plan's findings R1 to R11, the second review's cases S1 to S3, and the findings of our own specification and model work.
- Python reference model, generated cases and the self-checking testbench: all eleven runs pass on the RTL and on the synthesized and final netlists.
- Murphi models of the AHB crossing and of the depth, merge and plane forwarding (`make model`, outside CI).
- Full RTL at 16 lanes (8 lanes would have been about 26,400 cells, further from the plan).
- Constraints by mode, floorplan, macro, pin, power-grid, scan and clock hooks, a first full pass to GDS with timing met at sign-off in both modes, and the project's own checks (four-state reset check, scan flush through all 16 chains, floorplan and implementation measures), which pass on the final database.

Open:

- The three failing layout checks above. Their fixes (fine-pitch M5 straps over the register files, a sink cluster diameter limit, a slew margin) need a second pass from the floorplan.
- Surviving mutants that no short run reaches: bit 29 of STALL_COUNT and bit 20 of ITEM_COUNT. Other draws (`--seed 3`) leave seven survivors that have no test yet.
- About 4,200 hold buffers, half on scan inputs, because chains are stitched before the clock tree exists.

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
