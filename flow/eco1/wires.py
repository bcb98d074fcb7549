# Wire decoding, copying and comparison shared by the ECO routing scripts

import odb

Decoder = odb.dbWireDecoder

PATH_OPCODES = (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE)


def raw(wire):
    """Opcode and data streams, exact down to object ids."""
    if wire is None:
        return None
    return tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length()))


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                shape = ("via", via.getName(), *box.getViaXY())
            else:
                shape = ("wire", box.getTechLayer().getName(), box.xMin(), box.yMin(),
                         box.xMax(), box.yMax(), box.getDirection())
            shapes.append((swire.getWireType(), box.getWireShapeType(), *shape))
    return shapes


def decode(wire):
    """The wire as a list of steps named by layer, via and rule, for use across databases."""
    steps = []
    decoder = Decoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            return steps
        index = decoder.getJunctionId()
        if opcode in PATH_OPCODES:
            rule = None
            if decoder.peek() == Decoder.RULE:
                decoder.next()
                layer_rule = decoder.getRule()
                rule = layer_rule.getNonDefaultRule().getName()
            junction = None if opcode == Decoder.PATH else decoder.getJunctionValue()
            steps.append((opcode, index, decoder.getLayer().getName(), decoder.getWireType(),
                          rule, junction))
        elif opcode == Decoder.POINT:
            steps.append((opcode, index, *decoder.getPoint()))
        elif opcode == Decoder.POINT_EXT:
            steps.append((opcode, index, *decoder.getPoint_ext()))
        elif opcode == Decoder.TECH_VIA:
            steps.append((opcode, index, decoder.getTechVia().getName()))
        elif opcode == Decoder.VIA:
            steps.append((opcode, index, decoder.getVia().getName()))
        elif opcode == Decoder.RECT:
            # getRect takes output references, which the Python wrapper cannot pass, so the
            # four offsets are read from the data stream, where they follow the opcode.
            steps.append((opcode, index, *(wire.getData(index + k) for k in range(4))))
        elif opcode == Decoder.ITERM:
            iterm = decoder.getITerm()
            steps.append((opcode, index, iterm.getInst().getName(), iterm.getMTerm().getName()))
        elif opcode == Decoder.BTERM:
            steps.append((opcode, index, decoder.getBTerm().getName()))
        else:
            raise RuntimeError(f"{wire.getNet().getName()}: opcode {opcode} at {index} not handled")


def without_indices(steps):
    """Steps with the opcode positions dropped, as two encodings may number them apart."""
    return [step[:1] + step[2:] for step in steps]


def copy_via(source, block):
    """A block via of another database, created again in block with the same name and boxes."""
    tech = block.getDb().getTech()
    via = odb.dbVia.create(block, source.getName())
    if source.hasParams():
        params = source.getViaParams()
        params.setBottomLayer(tech.findLayer(params.getBottomLayer().getName()))
        params.setCutLayer(tech.findLayer(params.getCutLayer().getName()))
        params.setTopLayer(tech.findLayer(params.getTopLayer().getName()))
        via.setViaParams(params)
    else:
        for box in source.getBoxes():
            odb.dbBox.create(via, tech.findLayer(box.getTechLayer().getName()),
                             box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return via


def via_boxes(via):
    return sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for box in via.getBoxes())


def encode(steps, net):
    """Writes decoded steps as the wire of net, mapping names onto net's own database."""
    block = net.getBlock()
    tech = block.getDb().getTech()
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}

    def layer_rule(rule, layer):
        if rule is None:
            return None
        ndr = block.findNonDefaultRule(rule) or tech.findNonDefaultRule(rule)
        return ndr.getLayerRule(layer)

    for step in steps:
        opcode, index = step[0], step[1]
        if opcode in PATH_OPCODES:
            layer_name, wire_type, rule, junction = step[2:]
            layer = tech.findLayer(layer_name)
            extra = [] if rule is None else [layer_rule(rule, layer)]
            if opcode == Decoder.PATH:
                encoder.newPath(layer, wire_type, *extra)
            elif opcode == Decoder.JUNCTION:
                encoder.newPath(junctions[junction], wire_type, *extra)
            elif opcode == Decoder.SHORT:
                encoder.newPathShort(junctions[junction], layer, wire_type, *extra)
            else:
                encoder.newPathVirtualWire(junctions[junction], layer, wire_type, *extra)
        elif opcode == Decoder.POINT:
            junctions[index] = encoder.addPoint(step[2], step[3])
        elif opcode == Decoder.POINT_EXT:
            # The three-argument form would be taken for (x, y, property).
            junctions[index] = encoder.addPoint(step[2], step[3], step[4], 0)
        elif opcode == Decoder.TECH_VIA:
            junctions[index] = encoder.addTechVia(tech.findVia(step[2]))
        elif opcode == Decoder.VIA:
            junctions[index] = encoder.addVia(block.findVia(step[2]))
        elif opcode == Decoder.RECT:
            encoder.addRect(*step[2:6])
        elif opcode == Decoder.ITERM:
            encoder.addITerm(block.findInst(step[2]).findITerm(step[3]))
        elif opcode == Decoder.BTERM:
            encoder.addBTerm(block.findBTerm(step[2]))
    encoder.end()
    return wire


def patches(wire):
    """Patch rectangles of a wire as (layer, x1, y1, x2, y2), which the path iterator leaves out."""
    rects = []
    layer = None
    point = None
    decoder = Decoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            return rects
        if opcode in PATH_OPCODES:
            layer = decoder.getLayer()
        elif opcode in (Decoder.POINT, Decoder.POINT_EXT):
            point = decoder.getPoint()
        elif opcode in (Decoder.TECH_VIA, Decoder.VIA):
            via = decoder.getTechVia() if opcode == Decoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer == bottom else bottom
        elif opcode == Decoder.RECT:
            index = decoder.getJunctionId()
            x1, y1, x2, y2 = (wire.getData(index + k) for k in range(4))
            rects.append((layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))


def shape_set(net):
    """The net's wire shapes (segments, vias, patches) as a set, whatever their encoding."""
    wire = net.getWire()
    if wire is None:
        return frozenset()
    shapes = set()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.add(("via", via.getName(), *shape.getViaXY()))
            else:
                shapes.add((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                            shape.xMax(), shape.yMax()))
    for layer, x1, y1, x2, y2 in patches(wire):
        shapes.add(("patch", layer.getName(), min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return frozenset(shapes)


def make_special(net):
    """Moves the net's wire shapes into a special wire and marks the net special."""
    wire = net.getWire()
    count = 0
    if wire is not None:
        swire = odb.dbSWire.create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    x, y = shape.getViaXY()
                    via = shape.getTechVia() or shape.getVia()
                    odb.dbSBox.create(swire, via, x, y, "NONE")
                else:
                    odb.dbSBox.create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                      shape.xMax(), shape.yMax(), "NONE")
                count += 1
        for layer, x1, y1, x2, y2 in patches(wire):
            odb.dbSBox.create(swire, layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2),
                              "NONE")
            count += 1
        odb.dbWire.destroy(wire)
    net.setSpecial()
    return count
