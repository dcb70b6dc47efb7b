# Pins where an incremental detailed route can stop with DRT-1231
#
# The router sometimes cuts a wire at a worker box's edge and writes the end with no extension, on the
# upper-layer metal of a pin of the same net (the M2 bar of a scan flop's SE, for example). A later
# route whose box edge runs along that global-route cell line takes the pin as a terminal, finds none of
# its access points inside the box and stops. Such a pin is listed when a global-route cell that holds
# the truncated end holds none of the pin's stored access points. The listed nets can be unrouted before
# an ECO route.
#
# usage: openroad -python -no_init -no_splash -exit scripts/route_hazards.py DATABASE [NET_LIST]
# Exits 1 when a hazard is found.
import collections
import sys

import odb

database = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Global-route cell size
grid = block.getGCellGrid()
if grid is None or len(grid.getGridX()) < 2:
    sys.exit("no global-route cell grid in %s" % database)
gcell = grid.getGridX()[1] - grid.getGridX()[0]


def cells(v):
    # A point on a cell line belongs to the cells on both sides
    k = v // gcell
    return {k, k - 1} if v % gcell == 0 else {k}


# Signal pins with metal above M1
upper_pins = set()
for lib in db.getLibs():
    for master in lib.getMasters():
        if not master.isCore():
            continue
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                if any(g.getTechLayer().getType() == "ROUTING" and g.getTechLayer().getRoutingLevel() >= 2
                       for g in mpin.getGeometry()):
                    upper_pins.add((master.getName(), mterm.getName()))

# Stored access points, by master pin
m1_origin, m1_pitch = 0, 1
for track_grid in block.getTrackGrids():
    if track_grid.getTechLayer().getName() == "M1" and track_grid.getNumGridPatternsX():
        m1_origin, _, m1_pitch = track_grid.getGridPatternX(0)
access_points = collections.defaultdict(list)
for point in block.getAccessPoints():
    mpin = point.getMPin()
    if mpin is None:
        continue
    key = (mpin.getMaster().getName(), mpin.getMTerm().getName())
    if key in upper_pins:
        x, y = point.getPoint()[:2]
        access_points[key].append((x, y, point.getLayer().getName()))


def inside(x, y, rect):
    return rect.xMin() <= x <= rect.xMax() and rect.yMin() <= y <= rect.yMax()


def truncated_ends(net):
    ends = []
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer().getName()
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            if extension == 0:
                ends.append((x, y, layer))
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
            layer = top if layer == bottom else bottom
    return ends


# Truncated ends on pin metal, away from every access point of the instance
hazards = []
checked = 0
ends_of_net = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    origin_x, origin_y = inst.getLocation()
    for iterm in inst.getITerms():
        key = (master, iterm.getMTerm().getName())
        net = iterm.getNet()
        if key not in upper_pins or net is None or net.getWire() is None:
            continue
        checked += 1
        shapes = [(layer.getName(), rect) for layer, rect in iterm.getGeometries()]

        # The router keeps one set of points per orientation and track offset: take those on this pin
        points = []
        for x, y, layer in access_points.get(key, []):
            x, y = x + origin_x, y + origin_y
            if (x - m1_origin) % m1_pitch == 0 and any(l == layer and inside(x, y, r) for l, r in shapes):
                points.append((x, y))
        for point in iterm.getPrefAccessPoints():
            points.append((point.getPoint()[0] + origin_x, point.getPoint()[1] + origin_y))

        if net.getName() not in ends_of_net:
            ends_of_net[net.getName()] = truncated_ends(net)
        for x, y, layer in ends_of_net[net.getName()]:
            if layer == "M1" or (x, y) in points:
                continue
            if not any(l == layer and inside(x, y, r) for l, r in shapes if r is not None):
                continue
            # An end on a cell line is cut off from the points on the line's other side
            lonely = any(not any(cx in cells(px) and cy in cells(py) for px, py in points)
                         for cx in cells(x) for cy in cells(y))
            if lonely:
                hazards.append((inst.getName() + "/" + iterm.getMTerm().getName(), net.getName(), layer, x, y))

print("%s: %d pins with metal above M1 on routed nets, global-route cell %.3f um" %
      (database, checked, gcell / dbu))
print("%d pins hold a truncated wire end of their own net in a cell without an access point" % len(hazards))
for pin, net, layer, x, y in sorted(hazards):
    print("  %s net %s %s at (%.3f %.3f)" % (pin, net, layer, x / dbu, y / dbu))
if len(sys.argv) > 2:
    with open(sys.argv[2], "w") as net_list:
        for name in sorted({hazard[1] for hazard in hazards}):
            net_list.write(name + "\n")
sys.exit(1 if hazards else 0)
