# ECO routing on the signed-off layout

A functional ECO on `mirissa_oqu` changes a few hundred cells of the routed database. After the netlist edit and the placement of the new cells, the new nets and the nets whose pins changed have no wires. This stage routes exactly those nets and leaves the wiring of every other net, signal, clock and power, as it was, shape for shape.

A plain `detailed_route` on the routed database cannot do this. It starts again from the guides of every net and moves neighbours and clock trunks even when their wires are FIXED or the nets are dont_touch.

## How it works

The router never sees the main database. We write the input ODB out as DEF, read it into a scratch database with the platform's LEFs, and turn every net that is not on the list into a special net whose wire shapes (segments, vias and patches) become special wires. The router keeps special wires as fixed shapes of their own net, so it can only add wires for the listed nets. Fillers, decaps and taps stay in place.

Global routing then makes guides for the listed nets only, with the platform's layer settings (`fastroute.tcl`: signal M2 to M7, clock M4 to M7, 0.25 adjustment). `detailed_route` runs with the flow's arguments from `detail_route.tcl` (`-droute_end_iter 64 -verbose 1`, plus the via-in-pin, seed and process options when the platform sets them). The PDN via repair is left out even where a platform asks for it.

The routed wires are read back from the scratch database with `dbWireDecoder` and written into the listed nets of the main ODB with `dbWireEncoder`, layers, vias and rules being looked up by name. Block vias that the router created are copied. Each copied wire is decoded again and compared with the routed one. Nothing else in the main ODB is touched, so placement, clock tree, pins, guides and every other wire stay as in the input.

## Running

```
flow/eco1/route_eco_nets.sh INPUT.odb NETS.txt OUTPUT.odb [WORK_DIR]
```

| Argument | Meaning |
|---|---|
| `INPUT.odb` | Placed database in which the nets to route have no wires |
| `NETS.txt` | Names of the nets to route, one a line, as odb spells them (`access_address\[6\]`) |
| `OUTPUT.odb` | The input with the listed nets routed |
| `WORK_DIR` | Scratch DEF, router logs and DRC report (default `OUTPUT_work`) |

The script takes the LEFs and layer settings from the flow (`make print-...` with `flow/config.mk`), runs `route_eco_nets.py` and then `check_eco_route.py` in OpenROAD with 4 threads. It exits non-zero when a listed net stays unrouted, the router ends with violations, a copied wire differs, or a check fails.

The check reads the input and the output again and compares them:

| Check | Passes when |
|---|---|
| placement, block pins, block vias, net set | Equal to the input (new block vias are allowed) |
| held nets identical | The opcode and data streams of every unlisted net's wire, its special wires and its connections are equal to the input |
| listed nets routed | Every listed net is regular, has a wire and the same pins as before |
| routed nets connected | Every listed net's wire and pins form one piece |
| no shorts to held wires, minimum spacing to held | No routed shape on M2 to M9 touches or comes closer than the layer minimum to a wire or power shape of another net |
| antennas | `check_antennas -net` reports nothing on any listed net |

Closeness to a clock wire under the clock rule's spacing is printed as INFO and does not fail.

A test input is made from the release database by `strip_nets.py`, which destroys the wires of a random sample of routed signal nets with a pin on `u_regs/` cells:

```
openroad -python -exit flow/eco1/strip_nets.py build/flow/results/asap7/mirissa_oqu/eco/6_final.odb \
    build/eco1_route_dev/input/stripped.odb build/eco1_route_dev/input/nets.txt --count 300 --seed 1
flow/eco1/route_eco_nets.sh build/eco1_route_dev/input/stripped.odb build/eco1_route_dev/input/nets.txt \
    build/eco1_route_dev/run4/routed.odb build/eco1_route_dev/run4
```

## Test on the release database

300 of the 1,616 routed signal nets on `u_regs/` cells were stripped (seed 1, a few port nets among them). Fillers need not be removed before routing. A run with the 24,331 filler and tap cells left out of the scratch copy (decaps have M1 obstructions and stayed) gave the same violations per iteration and was no faster, so the stage keeps them. The stage as committed was run twice with fillers in place (7 min 17 s and 8 min 47 s wall, the difference being machine load), with the same result.

| Figure | Fillers in place | Fillers left out |
|---|---|---|
| Nets routed | 300 of 300 | 300 of 300 |
| Nets held | 41,175 (815,338 shapes) and 2 supply nets | same |
| Violations by iteration | 485, 70, 27, 0 | 485, 70, 27, 0 |
| Violations at the end | 0 | 0 |
| Pin access | 3 min 05 s to 3 min 45 s | 3 min 28 s |
| Detailed routing iterations | 3 min 51 s to 4 min 38 s | 3 min 46 s |
| Wall time, route and check | 7 min 17 s to 8 min 47 s, check 33 to 42 s | 7 min 36 s, check 18 s |
| Peak memory | 4.7 GB, check 0.5 GB | 4.6 GB |
| Held nets identical | 41,177 of 41,177 | 41,177 of 41,177 |
| Routed nets connected | pass | pass |
| No shorts, minimum spacing to held wires | pass | not measured |
| Antennas on routed nets | 300 of 300 clean | 300 of 300 clean |
| Under a clock rule's spacing (INFO) | 25 pairs | not measured |

The 300 nets have 1,978 um of wire against 1,959 um in the release. With one held clock net's wire destroyed in a copy of the output, the check fails on `held nets identical` and names that net. From the router's log:

```
[INFO DRT-0199]   Number of violations = 485.
[INFO DRT-0199]   Number of violations = 70.
[INFO DRT-0199]   Number of violations = 27.
[INFO DRT-0199]   Number of violations = 0.
```

## Known limits

- Held clock wires reach the router as plain shapes without their rule (`CTS_NDR_*` doubles the spacing), so new wires keep only the layer's minimum spacing to them. The check counts such places.
- Pin access is computed for the whole design each run and takes close to half the time, however few nets are listed.
- Nets that have no wire and are not listed stay open. The stage warns about them.
- The router's own DRC and the check's short and spacing test are the only design-rule checks here. KLayout DRC is left to sign-off.
- Guides of the listed nets are kept as they were in the input.
- Under `openroad -python` the `-threads` option did not reach the router, so the script sets the thread count itself. `Design.readDb` crashed in the same mode, so the check reads the output through Tcl `read_db`.
