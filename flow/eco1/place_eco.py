# Placement of ECO cells among the held wires of a routed database
#
# Used by netlist_eco.py to place the new cells, and by next_round.py to move a new cell whose
# net the router could not connect without a short. A cell takes, nearest its target first, a
# place where
#   (a) its sites hold only fill cells or nothing,
#   (b) no clock wire on M2 passes over it,
#   (c) ECO_PLACE_PAD sites (3) on each side are kept from other ECO cells, and
#   (d) every signal pin has at least ECO_PLACE_TRACKS (4) M2 tracks over its M1 shape, or all
#       of them for a pin that spans fewer, where no held M2 shape comes within
#       ECO_PLACE_MARGIN_UM (0.045 um) of the pin, and
#   (e) no held M2 shape comes within that margin of the cell's own M2 shapes: XNOR2, XOR2 and
#       some other cells of the library carry pins on M2, and one under a held M2 wire is a
#       short that the router neither sees nor can mend.
# Held shapes are the wires and special wires of every net that keeps its wiring, power included.
# Fill cells under a placed cell are taken out (the ECO's fill step puts fill back).

import bisect
import os

import odb


def settings():
    return {"pad": int(os.environ.get("ECO_PLACE_PAD", "3")),
            "tracks": int(os.environ.get("ECO_PLACE_TRACKS", "4")),
            "margin_um": float(os.environ.get("ECO_PLACE_MARGIN_UM", "0.045"))}


def _on_m2(shape):
    if shape.isVia():
        via = shape.getTechVia() or shape.getVia()
        return "M2" in (via.getBottomLayer().getName(), via.getTopLayer().getName())
    return shape.getTechLayer().getName() == "M2"


class Placer:
    def __init__(self, block, window, unwired, movable, fill_masters):
        """window: (x0, y0, x1, y1) in DBU to work in; unwired: names of nets whose wires do not
        count (they are routed again); movable: instances to be placed (their sites count free);
        fill_masters: names of fill and decap masters."""
        options = settings()
        self.block = block
        self.units = block.getDbUnitsPerMicron()
        self.pad = options["pad"]
        self.need = options["tracks"]
        self.margin = int(options["margin_um"] * self.units)
        die = block.getCoreArea()
        self.win = (max(window[0], die.xMin()), max(window[1], die.yMin()),
                    min(window[2], die.xMax()), min(window[3], die.yMax()))
        self.tracks = []
        for grid in block.getTrackGrids():
            if grid.getTechLayer().getName() == "M2":
                self.tracks = sorted(grid.getGridY())
        if not self.tracks:
            raise SystemExit("ECO placement: no M2 track grid")
        self.held = {}
        self.clock_m2 = []
        self._index_wires(unwired)
        self._index_rows(movable, fill_masters)
        self.placed = {}

    def _inside(self, box, grow=0):
        return (box[2] > self.win[0] - grow and box[0] < self.win[2] + grow and
                box[3] > self.win[1] - grow and box[1] < self.win[3] + grow)

    def _add_held(self, box):
        units = self.units
        first = bisect.bisect_left(self.tracks, box[1] - units)
        last = bisect.bisect_right(self.tracks, box[3] + units)
        for track in self.tracks[first:last]:
            if box[1] < track + self.margin // 2 and box[3] > track - self.margin // 2:
                for xbin in range(box[0] // units, box[2] // units + 1):
                    self.held.setdefault((track, xbin), []).append((box[0], box[2]))

    def _index_wires(self, unwired):
        for net in self.block.getNets():
            if net.getName() in unwired:
                continue
            if net.getWire() is not None:
                paths = odb.dbWirePathItr()
                paths.begin(net.getWire())
                path = odb.dbWirePath()
                path_shape = odb.dbWirePathShape()
                while paths.getNextPath(path):
                    while paths.getNextShape(path_shape):
                        shape = path_shape.shape
                        box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                        if _on_m2(shape) and self._inside(box, self.units):
                            self._add_held(box)
                            if net.getSigType() == "CLOCK":
                                self.clock_m2.append(box)
            for swire in net.getSWires():
                for shape in swire.getWires():
                    box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getBlockVia()
                        names = (via.getBottomLayer().getName(), via.getTopLayer().getName())
                    else:
                        names = (shape.getTechLayer().getName(),)
                    if "M2" in names and self._inside(box, self.units):
                        self._add_held(box)

    def _index_rows(self, movable, fill_masters):
        # Site arrays: 0 free or fill, 1 taken by a kept cell or a clock wire, 2 by an ECO cell
        self.rows = []
        for row in self.block.getRows():
            box = row.getBBox()
            if box.yMax() <= self.win[1] or box.yMin() >= self.win[3]:
                continue
            self.rows.append({"y": box.yMin(), "x": box.xMin(), "step": row.getSpacing(),
                              "count": row.getSiteCount(), "orient": row.getOrient(),
                              "height": row.getSite().getHeight(),
                              "sites": bytearray(row.getSiteCount())})
        self.rows.sort(key=lambda r: r["y"])
        self.row_ys = [r["y"] for r in self.rows]
        self.fills = []
        movable = set(movable)
        for inst in self.block.getInsts():
            if inst in movable:
                continue
            bbox = inst.getBBox()
            box = (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
            if not self._inside(box):
                continue
            if inst.getMaster().getName() in fill_masters:
                self.fills.append((inst, box))
                continue
            self.mark(box, 1)
        for box in self.clock_m2:
            self.mark(box, 1)

    def _row_span(self, row, box):
        first = max(0, (box[0] - row["x"]) // row["step"])
        last = min(row["count"], -(-(box[2] - row["x"]) // row["step"]))
        return first, last

    def _rows_over(self, box):
        for row in self.rows[max(0, bisect.bisect_right(self.row_ys, box[1]) - 1):
                             bisect.bisect_left(self.row_ys, box[3])]:
            if row["y"] + row["height"] > box[1] and row["y"] < box[3]:
                yield row

    def mark(self, box, value):
        for row in self._rows_over(box):
            first, last = self._row_span(row, box)
            for index in range(first, last):
                row["sites"][index] = max(row["sites"][index], value)

    def free_tracks(self, box):
        """M2 tracks over a pin shape, and those of them that no held shape comes near."""
        total = free = 0
        units = self.units
        left, right = box[0] - self.margin, box[2] + self.margin
        for track in self.tracks[bisect.bisect_left(self.tracks, box[1] + 5):
                                 bisect.bisect_right(self.tracks, box[3] - 5)]:
            blocked = False
            for xbin in range(left // units, right // units + 1):
                for x0, x1 in self.held.get((track, xbin), ()):
                    if x0 < right and x1 > left:
                        blocked = True
                        break
                if blocked:
                    break
            total += 1
            free += not blocked
        return total, free

    @staticmethod
    def pin_boxes(master, orient, x, y, layer="M1"):
        """Signal pin shapes on a layer, and for M2 the obstructions too, placed at x, y."""
        width, height = master.getWidth(), master.getHeight()
        shapes = []
        for mterm in master.getMTerms():
            if mterm.getSigType() != "SIGNAL":
                continue
            for mpin in mterm.getMPins():
                shapes.extend((mterm.getName(), geometry) for geometry in mpin.getGeometry())
        if layer != "M1":
            shapes.extend(("OBS", geometry) for geometry in master.getObstructions())
        boxes = []
        for name, geometry in shapes:
            if geometry.getTechLayer() is None or geometry.getTechLayer().getName() != layer:
                continue
            x0, y0, x1, y1 = geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax()
            if orient in ("MY", "R180"):
                x0, x1 = width - x1, width - x0
            if orient in ("MX", "R180"):
                y0, y1 = height - y1, height - y0
            boxes.append((name, (x + x0, y + y0, x + x1, y + y1)))
        return boxes

    def m2_clear(self, master, orient, x, y):
        """True if no held M2 shape touches or comes within the margin of the cell's own M2
        shapes (some cells, XNOR2 and XOR2 among them, carry pins on M2)."""
        units = self.units
        for _, box in self.pin_boxes(master, orient, x, y, "M2"):
            left, right = box[0] - self.margin, box[2] + self.margin
            for track in self.tracks[bisect.bisect_left(self.tracks, box[1] - 5):
                                     bisect.bisect_right(self.tracks, box[3] + 5)]:
                for xbin in range(left // units, right // units + 1):
                    for x0, x1 in self.held.get((track, xbin), ()):
                        if x0 < right and x1 > left:
                            return False
        return True

    def access(self, master, orient, x, y):
        """Free tracks of the tightest pin, and by how many tracks the place falls short
        (a place where the cell's own M2 shapes meet a held wire falls short by 100)."""
        if not self.m2_clear(master, orient, x, y):
            return 0, 100
        counts = {}
        for name, box in self.pin_boxes(master, orient, x, y):
            total, free = self.free_tracks(box)
            old_total, old_free = counts.get(name, (0, 0))
            counts[name] = (old_total + total, old_free + free)
        if not counts:
            return self.need, 0
        return (min(free for _, free in counts.values()),
                max(min(self.need, total) - free for total, free in counts.values()))

    def place(self, inst, target, reach):
        """Places inst at the nearest good place to target (DBU) within reach; False if none."""
        master = inst.getMaster()
        tx, ty = target
        best = None
        for row in sorted(self.rows, key=lambda r: abs(r["y"] - ty)):
            dy = abs(row["y"] - ty)
            if best is not None and dy >= best[0]:
                break
            if dy > reach or master.getHeight() != row["height"]:
                continue
            width = -(-master.getWidth() // row["step"])
            sites = row["sites"]
            home = (tx - row["x"]) // row["step"]
            for offset in range(0, reach // row["step"]):
                found = False
                for index in ((home + offset, home - offset) if offset else (home,)):
                    if index - self.pad < 0 or index + width + self.pad > row["count"]:
                        continue
                    x = row["x"] + index * row["step"]
                    if x < self.win[0] or x + master.getWidth() > self.win[2]:
                        continue
                    cost = dy + abs(x - tx)
                    if best is not None and cost >= best[0]:
                        continue
                    if any(sites[index:index + width]) or 2 in sites[index - self.pad:index] \
                            or 2 in sites[index + width:index + width + self.pad]:
                        continue
                    if self.access(master, row["orient"], x, row["y"])[1] > 0:
                        continue
                    best = (cost, row, index, x)
                    found = True
                if found or (best is not None and dy + offset * row["step"] >= best[0]):
                    break
        if best is None:
            return False
        _, row, index, x = best
        inst.setOrient(row["orient"])
        inst.setLocation(x, row["y"])
        inst.setPlacementStatus("PLACED")
        for position in range(index, index - (-master.getWidth() // row["step"])):
            row["sites"][position] = 2
        self.placed[inst.getName()] = (x, row["y"])
        return True

    def remove_fills(self):
        """Takes out the fill cells under placed cells; returns how many."""
        removed = 0
        for inst, box in self.fills:
            for row in self._rows_over(box):
                first, last = self._row_span(row, box)
                if 2 in row["sites"][first:last]:
                    odb.dbInst.destroy(inst)
                    removed += 1
                    break
        self.fills = []
        return removed
