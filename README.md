# Mirissa-OQU

Mirissa-OQU is the occlusion query and visibility counter unit of a GPU raster back-end. It takes one 4x4 block of conservative-raster coverage per cycle, evaluates the block's depth plane in sixteen lanes, tests it against the tile depth held in six register-file macros, writes passing samples back, and adds the number of passing samples to up to sixteen open occlusion queries. At a query end the count is merged into a 64-bit total in a 64-entry query table and a result is sent out. Configuration and table readback use a 32-bit AHB-Lite slave on the fabric clock. The block is closed flat as one ASAP7 hard macro, `mirissa_oqu`, at 943 ps (1.06 GHz) with nine register-file macros.

![Placed layout](runs/first_placement.png)

The picture is the design after global placement (RTL at `af786eb`): plane macros on the west edge, three facing pairs of depth macros above the tile-port strip, the query table on the east edge.

## Targets and measured results

Figures come from the runs named in the last column. The design is **not signed off**: no whole sign-off run has been made yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock `clk`, SS 0.63 V 100 C, OCV 5%, 28 ps uncertainty | 943 ps | worst setup slack +131 ps after global placement, ideal clocks | runs/first_placement.rst (`af786eb`) |
| Hold at FF, 8 ps uncertainty | 0 ps | -14 ps at global placement (register-file inputs, before hold repair) | runs/first_placement.rst |
| Fabric clock `hclk` | 2.5 ns | worst AHB slack +977 ps after global placement | runs/first_placement.rst |
| Hazard run on RTL, blocks per 1,000 cycles | at least 1,000 | 1,000 | `signoff --only bench` at `93d0616` |
| Hazard run stalls | 0 | 0 | `signoff --only bench` at `93d0616` |
| Hazard run on the final netlist | 1,000, no stall | not run yet (no final netlist) | |
| End marker on every item, items per 1,000 cycles | 1,000 (review R3) | 1,000 | `signoff --only bench` at `93d0616` |
| Placed cells | about 50,000 planned, 100,000 ceiling | 34,611 synthesized, 35,752 placed | runs/first_synthesis.rst, runs/first_placement.rst |
| Outline | 1.6:1 rectangle, 56% starting utilization | die 148.842 x 93.026 um (1.600:1), 56.1% at floorplan | runs/first_placement.rst |
| SLVT share of cells | at most 25% | 25.2% at synthesis, 20.9% placed | runs/first_placement.rst |
| Signal layers | M1 to M7 | M2 to M7 set in the flow; not routed yet | |
| Static IR drop, 2 mW per SRAM | 3% per rail | not run yet | |
| Mutants | 26 of 30, 14 of 20 in control | pass, 3 survivors listed below | `signoff --only mutants` at `93d0616` |
| Coverage, lines and branches | 90% | pass | `signoff --only coverage` at `93d0616` |

## What is closed and what is open

Closed in this repository:

- Specification and interface (doc/), the review table with the plan's findings R1 to R11, the second review's cases and the findings of our own specification and model work (doc/design_review.rst).
- Python reference model, generated cases and the self-checking testbench: all eleven runs pass on the RTL, including the hazard run at 1,000 blocks per 1,000 cycles with no stall.
- Murphi models of the AHB crossing and of the depth, merge and plane forwarding (`make model`, outside CI).
- Full RTL at 16 lanes.
- Constraints by mode, the floorplan, macro, pin, power-grid, scan and clock hooks, and placement meeting 943 ps at SS before the clock tree.

Open:

- Clock tree, routing, GDS and the whole sign-off run in both modes (first full pass).
- Surviving mutants: `ahb_hrdata` loaded outside the completing cycle, bit 29 of STALL_COUNT (no short run reaches it) and the tile store read-ahead under `ts_st_ready` back-pressure.
- RTL freeze and the outline joining the limits.

## Using it

The test command, which CI runs on every landing:

    make ci

It runs `signoff run signoff/mirissa_oqu.toml --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database, the sign-off layout checks that apply to a placed database (macros, grid, placement) and the project's own floorplan check (`scripts/check_floorplan.py`).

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
