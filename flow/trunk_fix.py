"""Mark the wires of one round of clock trunk nets FIXED, so that later routing keeps them.

Run by OpenROAD's Python after a round of flow/trunk_route.tcl, from the project's root:
    IN=<.odb> OUT=<.odb> NETS=<round's net list> DRC=<round's router report> openroad -python -exit flow/trunk_fix.py

The detailed router rips up and routes again any net whose wires are ROUTED where it repairs a violation next to
them, on any layer (run conformance-4); it keeps a net whose wires are FIXED and routes the others round it. A net
that the round's own router report names in a violation stays ROUTED, so that the full route can still repair it;
violations between one net and the step's own blockages on M2 to M5 don't count, since the step takes those off.
Each net's wire is encoded again path by path with the FIXED wire type, and its shapes are compared before and
after: a net whose shapes would change stops the step.
"""
import os
import re
import sys

import odb

DEC = odb.dbWireDecoder
WOP_RECT = 14


def shapes_of(wire):
    """Sorted (layer or via name, box) of every shape of a wire."""
    out = []
    itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    pshape = odb.dbWirePathShape()
    itr.begin(wire)
    while itr.getNextPath(path):
        while itr.getNextShape(pshape):
            shape = pshape.shape
            if shape.isVia():
                name = shape.getTechVia().getName() if shape.getTechVia() else shape.getVia().getName()
            else:
                name = shape.getTechLayer().getName()
            out.append((name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    # patches: their offsets are read from the wire's own opcodes below
    return sorted(out)


def rect_operands(wire):
    """Offsets of every RECT patch, in order; the decoder cannot return them to a script."""
    rects = []
    for i in range(wire.length()):
        if wire.getOpcode(i) & 0x1F == WOP_RECT:
            rects.append(tuple(wire.getData(i + k) for k in range(4)))
    return rects


def read_ops(wire):
    rects = rect_operands(wire)
    dec = DEC()
    dec.begin(wire)
    ops = []
    used = 0
    while True:
        op = dec.next()
        if op == DEC.END_DECODE:
            break
        if op == DEC.PATH:
            ops.append(['PATH', dec.getLayer(), None, None])
        elif op == DEC.JUNCTION:
            ops.append(['JUNCTION', dec.getLayer(), dec.getJunctionValue(), None])
        elif op == DEC.POINT:
            ops.append(['POINT', tuple(dec.getPoint()), dec.getJunctionId()])
        elif op == DEC.POINT_EXT:
            ops.append(['POINT_EXT', tuple(dec.getPoint_ext()), dec.getJunctionId()])
        elif op == DEC.VIA:
            ops.append(['VIA', dec.getVia(), dec.getJunctionId()])
        elif op == DEC.TECH_VIA:
            ops.append(['TECH_VIA', dec.getTechVia(), dec.getJunctionId()])
        elif op == DEC.RECT:
            ops.append(['RECT', rects[used]])
            used += 1
        elif op == DEC.ITERM:
            ops.append(['ITERM', dec.getITerm()])
        elif op == DEC.BTERM:
            ops.append(['BTERM', dec.getBTerm()])
        elif op == DEC.RULE:
            if not ops or ops[-1][0] not in ('PATH', 'JUNCTION'):
                raise RuntimeError('RULE outside a path start')
            ops[-1][3] = dec.getRule()
        else:
            raise RuntimeError('wire opcode %s is not handled' % op)
    if used != len(rects):
        raise RuntimeError('%d patches decoded against %d in the wire' % (used, len(rects)))
    return ops, len(rects)


def rewrite(net, wire_type):
    wire = net.getWire()
    before = shapes_of(wire)
    ops, patches = read_ops(wire)
    enc = odb.dbWireEncoder()
    enc.begin(wire)
    junctions = {}
    at_junction = False
    for op in ops:
        kind = op[0]
        if kind == 'PATH':
            if op[3] is not None:
                enc.newPath(op[1], wire_type, op[3])
            else:
                enc.newPath(op[1], wire_type)
            at_junction = False
        elif kind == 'JUNCTION':
            if op[3] is not None:
                enc.newPath(junctions[op[2]], wire_type, op[3])
            else:
                enc.newPath(junctions[op[2]], wire_type)
            at_junction = True
        elif kind in ('POINT', 'POINT_EXT'):
            if at_junction:
                # the decoder repeats the junction's point; the encoder starts the path there already
                if kind == 'POINT_EXT':
                    raise RuntimeError('a junction with an extension is not handled')
                at_junction = False
                continue
            junctions[op[2]] = enc.addPoint(*op[1])
        elif kind == 'VIA':
            junctions[op[2]] = enc.addVia(op[1])
        elif kind == 'TECH_VIA':
            junctions[op[2]] = enc.addTechVia(op[1])
        elif kind == 'RECT':
            enc.addRect(*op[1])
        elif kind == 'ITERM':
            enc.addITerm(op[1])
        elif kind == 'BTERM':
            enc.addBTerm(op[1])
    enc.end()
    net.setWireType(wire_type)
    after = shapes_of(net.getWire())
    if before != after or rect_operands(net.getWire()) != rect_operands_saved(ops):
        raise RuntimeError('%s: shapes changed in the rewrite' % net.getName())
    return len(after), patches


def rect_operands_saved(ops):
    return [op[1] for op in ops if op[0] == 'RECT']


def first_wire_type(net):
    dec = DEC()
    dec.begin(net.getWire())
    dec.next()
    return str(dec.getWireType())


def blockage_only(layer, sources, box, fixed_boxes):
    """A violation between one net and the step's own blockages, which the step takes off after routing: on M2 to
    M5, every other source an obstruction, and no obstruction left in the database or macro over its box."""
    if layer not in ('M2', 'M3', 'M4', 'M5'):
        return False
    nets = [s for s in sources if s.startswith('net:')]
    others = [s for s in sources if not s.startswith('net:') and s != 'obstruction:']
    if len(nets) != 1 or others or nets[0] in ('net:VDD', 'net:VSS'):
        return False
    return not any(overlaps(shape, box) for shape_layer, shape in fixed_boxes if shape_layer in (layer, None))


def kept_obstacles(block):
    """Obstructions left in the database, by layer, and macro boxes (every layer)."""
    boxes = []
    for obstruction in block.getObstructions():
        bbox = obstruction.getBBox()
        boxes.append((bbox.getTechLayer().getName() if bbox.getTechLayer() else None, bbox))
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            boxes.append((None, inst.getBBox()))
    return boxes


def overlaps(shape, box):
    return not (shape.xMax() < box[0] or shape.xMin() > box[2] or shape.yMax() < box[1] or shape.yMin() > box[3])


def marked_nets(report, block):
    """Names of the nets in the router report's violations, as the database spells them, leaving out violations with
    the step's own blockages only. Returns the names and the counts of violations kept and left out."""
    names = set()
    kept = dropped = 0
    dbu = block.getDbUnitsPerMicron()
    fixed_boxes = kept_obstacles(block)
    with open(report) as text:
        entries = text.read().split('violation type:')[1:]
    for entry in entries:
        sources = re.search(r'srcs:(.*)', entry)
        where = re.search(r'bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)', entry)
        if sources is None or where is None:
            raise RuntimeError('router report entry not read: %r' % entry[:200])
        sources = sources.group(1).replace('obstruction:', ' obstruction: ').split()
        box = [round(float(where.group(k)) * dbu) for k in range(1, 5)]
        if blockage_only(where.group(5), sources, box, fixed_boxes):
            dropped += 1
            continue
        kept += 1
        for source in sources:
            if source.startswith('net:'):
                names.add(source[4:])
                names.add(source[4:].replace('\\', ''))
    return names, kept, dropped


def main():
    db = odb.dbDatabase.create()
    db = odb.read_db(db, os.environ['IN'])
    block = db.getChip().getBlock()
    with open(os.environ['NETS']) as listing:
        names = [line.strip() for line in listing if line.strip()]
    if not os.path.exists(os.environ['DRC']):
        raise RuntimeError('router report %s is missing' % os.environ['DRC'])
    marked, kept_markers, dropped_markers = marked_nets(os.environ['DRC'], block)
    print('trunk_fix: %d violations of the round read, %d with the step\'s blockages only left out'
          % (kept_markers + dropped_markers, dropped_markers))
    fixed = kept = shapes = patches = 0
    for name in names:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            raise RuntimeError('trunk net %s is missing or has no wires' % name)
        if name in marked or name.replace('\\', '') in marked:
            kept += 1
            print('trunk_fix: %s stays ROUTED (in a violation of the round)' % name)
            continue
        count, rects = rewrite(net, 'FIXED')
        if first_wire_type(net) != 'FIXED':
            raise RuntimeError('%s: wire type did not change' % name)
        fixed += 1
        shapes += count
        patches += rects
    print('trunk_fix: %d of %d nets FIXED (%d shapes, %d patches), %d left ROUTED by violations'
          % (fixed, len(names), shapes, patches, kept))
    odb.write_db(db, os.environ['OUT'])


if __name__ == '__main__':
    try:
        main()
    except Exception as error:  # any failure stops the make recipe
        print('trunk_fix: ERROR %s' % error)
        sys.exit(1)
