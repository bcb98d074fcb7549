# ECO routing on the signed-off layout

A functional ECO on `mirissa_oqu` changes a few hundred cells of the routed database. After the netlist edit and the placement of the new cells, the new nets and the nets whose pins changed have no wires. This stage routes exactly those nets and leaves the wiring of every other net, signal, clock and power, as it was, shape for shape.

A plain `detailed_route` on the routed database cannot do this. After an incremental global route it starts again from the guides of every net and moves neighbours and clock trunks even when their wires are FIXED or the nets are dont_touch.

## How it works

`route_eco_nets.py` never routes the main database. It writes the input ODB out as DEF and reads that into a scratch database with the platform's LEFs, since routing a copy loaded from the ODB is known to crash. Fillers, decaps and taps stay in place.

Every net that is not on the list becomes a special net whose wire shapes (segments, vias and patches) become special wires (`ECO_ROUTE_HOLD=special`, the default). The router keeps special wires as fixed shapes of their own net, so it can only add wires for the listed nets. Global routing then makes guides for the listed nets only, with the platform's layer settings (`fastroute.tcl`). `detailed_route` runs with the flow's arguments from `detail_route.tcl`, plus the via-in-pin, seed and process options when the platform sets them, and with `-droute_end_iter` from `DETAILED_ROUTE_END_ITERATION`. The PDN via repair is left out even where a platform asks for it, because it changes the power grid.

The routed wires are read back from the scratch database with `dbWireDecoder` and written into the listed nets of the main ODB with `dbWireEncoder`, layers, vias and rules being looked up by name. Block vias that the router created are copied. Each copied wire is decoded again and compared with the routed one. Nothing else in the main ODB is touched.

The router computes no polygon corners for special wiring, so it does not check corner spacing between its wires and the held ones, and its own count is made against held shapes as special wiring, which are not their shapes in the database. `route_rounds.sh` therefore judges each round on the spliced database: `check_region.py` runs the router's rule check (`drt::check_drc`) over the box of the ECO's wires, where every net is plain wiring, and `check_eco_route.py` runs its own tests (below). The router's last count is printed and left to those checks (`ECO_ROUTE_ROUTER_VIOLATIONS=report`). `corner_patch.py` mends each corner spacing break between an ECO wire and another wire on the ECO's side: the ECO shape whose corner the marker spans (a segment, a via pad or a patch) is continued along the layer's preferred direction one unit past the other corner, at its own width, so that the two shapes run side by side at the track spacing. Patches run in up to three passes with a region check after each, and a patch that would come within minimum spacing of another net is left out. `next_round.py` then reads the last report. For a violation between an ECO net and a held net over a new cell that has a pin on that ECO net, the cell moves (`ECO_ROUTE_MOVABLE` names the new cells; `place_eco.py` with the cell's place and the marker barred) and all its nets are routed again in the next round. Any other ECO net that such a violation names loses its wire and is routed again around a keep-out (an obstruction 50 nm wider than the marker on its layer). Held nets are never rerouted (`ECO_ROUTE_RELEASE=1` would release the held signal net of each violation instead). The rounds end when no violation between two nets names an ECO net, or after `ECO_ROUTE_ROUNDS` (1 by default, 3 in `make eco1`), when the round that names the fewest ECO nets is kept and its remaining markers are written to `eco_route_open.rpt` beside the routed database; the stage then says OPEN.

`ECO_ROUTE_HOLD=plain` keeps held nets near the ECO (within `ECO_ROUTE_NEAR`, 2 um, of a listed net's guide) as regular nets with their wires, and the far ones special. The global router makes guides only for nets without a wire, and the detailed router routes only nets with guides, checking its wires against the held ones with every rule. The script fails if a held net gets a guide or a held shape changes, and splits the router's final count into violations on listed nets and those among held wires alone.

## Placement of the new cells

The ECO stage places the new cells itself (`place_eco.py`, called by `netlist_eco.py`) and lets the flow's legalizer only confirm the places. Nearest its starting place first, each new cell takes a place where its sites hold only fill or nothing, no clock wire on M2 passes over it, three sites on each side stay free of other new cells (`ECO_PLACE_PAD`), every signal pin has at least four M2 tracks over its M1 shape (all of them for a shorter pin) with no held M2 shape within 45 nm of the pin (`ECO_PLACE_TRACKS`, `ECO_PLACE_MARGIN_UM`), and no held M2 shape comes within 45 nm of the cell's own M2 shapes. XNOR2, XOR2 and some other cells of the library carry pins on M2; one placed under a held M2 wire is a short that no routing can mend, and two of the eight shorts of the first ECO run were of that kind. Packed at their starting places by the legalizer, as in that run, the new cells left the other six: pins with one free track under held wires, and new nets crossing each other's landings.

## Ways of holding the wires that were tried

| Method | What it gave | Verdict |
|---|---|---|
| Special, the ECO's nets routed again around keep-outs, held nets never touched | 63 violations after the second round on the release database | did not converge: where an ECO net must reach a pin near a held wire end, a keep-out cannot move it |
| Special, releasing the held signal net of each violation | on the release database: 87 violations naming an ECO net after the first round, 76 after the second, 98 held nets released | left: did not converge, and it reroutes nets outside the ECO |
| Special, corner breaks patched on the ECO's side, the rest rerouted around keep-outs, new cells packed by the legalizer | first round on the release database: 67 corner spacing breaks before the patches, 3 after, 14 markers between an ECO net and another net in all (8 shorts); a second round around keep-outs: 21 | the first ECO run's way; its shorts came from the packed placement (next rows) |
| Special, with corner caps: held line ends continued and widened so that minimum spacing implies corner spacing | on the gcd test: 176 router violations against the caps, 54 real ones after splicing, 4 of them shorts | left: the caps shut the tracks beside every held line end |
| Special, new cells spread (3 free tracks a pin, 2 sites apart), corner patches, one round | release database: router 780 215 179 24 9 9 6 6 6; 2 shorts on M2 left after the patches, no corner break | better: the shorts lay over an AND3 and a NOR3 output |
| Special, new cells spread (4 tracks, 3 sites apart) | release database: router 720 183 120 6 5 5 4 4 4; 1 short left, from an XNOR2's own M2 pin under a held wire; a second round that moved the cell or routed around a keep-out left 1 short again, over the cell at its new place or at the same spot | led to the M2 pin rule |
| Special, spread with the M2 pin rule, corner patches, cells under a short moved in later rounds (the default) | release database: router 708 132 108 10 10 4 4 4, its 4 against a held net as special wiring; region check after patches: no violation between an ECO net and another net, check_eco_route.py passes | kept (record Revision 2 ECO) |
| Plain, every held net regular | gcd: no new violation (table below); release database: 1,258 violations at 80% of the first iteration after 25 minutes | left: too slow |
| Plain, held nets within 2 um of a guide regular (8,868), the rest special (32,100) | release database: first iteration 2,093 violations in 13 minutes, 1,608 at 90% of the second after 11.5 minutes | left: did not converge within the time a round may take |

## Running

```
flow/eco1/route_rounds.sh PLACED.odb NETS.txt ROUTED.odb WORK_DIR     rounds (make eco1-route)
flow/eco1/route_eco_nets.sh INPUT.odb NETS.txt OUTPUT.odb [WORK_DIR]   one route and its check
flow/eco1/route_test.sh WORK_DIR                                      the test on gcd
```

| Argument | Meaning |
|---|---|
| `INPUT.odb` | Placed database in which the nets to route have no wires |
| `NETS.txt` | Names of the nets to route, one a line, as odb spells them (`access_address\[6\]`) |
| `OUTPUT.odb` | The input with the listed nets routed |
| `WORK_DIR` | Scratch DEF, router logs and DRC report (default `OUTPUT_work`) |

`route_eco_nets.sh` takes the LEFs and layer settings from the flow (`make print-...` with `flow/config.mk`), runs `route_eco_nets.py` and then `check_eco_route.py` in OpenROAD, the route with 8 threads (`ECO_ROUTE_THREADS`) and the check with 4. It exits non-zero when a listed net stays unrouted, the router ends with a violation on a listed net, a held wire changed (plain hold), a copied wire differs, or a check fails.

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

## Test on gcd

`route_test.sh` runs the platform's stock flow on gcd, destroys the wires of 200 of its 425 signal nets (`strip_nets.py --prefix "" --count 200 --seed 1`) and routes them again with each way of holding, 8 router iterations, 4 threads. The routed gcd itself has 5 violations in the router's check (`before`).

| Figure | plain | special |
|---|---|---|
| Router's violations at the end on listed nets | 0 | 0 |
| Router's violations among held wires alone | 4 | 0 (not seen) |
| Held wires changed in the scratch copy | 0 of 241 | not compared |
| Region check after splicing | 5 (1 corner spacing, 3 EOL keep-out, 1 metal spacing), the same 5 as before | 12 (8 corner spacing, 3 EOL keep-out, 1 metal spacing) |
| Held nets identical in the output | 243 of 243 | 243 of 243 |
| Routed nets connected, no shorts or spacing to held, antennas | pass | pass |
| Under a clock rule's spacing (INFO) | 0 pairs | 4 pairs |
| Run time of the route | 171 s | 65 s |

The figures are from `flow/eco1/route_test.sh` at the commit that added it, run beside the release flow on the same machine. With special wiring the router reported nothing and the spliced result had seven violations more than before, which the region check, run on the same input, shows: the check fails on that bad input.

## Known limits

- Pin access is computed for the whole design each run and takes close to half the time, however few nets are listed.
- Nets that have no wire and are not listed stay open. The stage warns about them.
- The router's own DRC, the region check and the check's short and spacing test are the only design-rule checks here. KLayout DRC is left to sign-off.
- Under `openroad -python` the `-threads` option did not reach the router, so the script sets the thread count itself. `Design.readDb` crashed in the same mode, so the check reads the output through Tcl `read_db`.
