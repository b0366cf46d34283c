# Timing ECO detailed route that holds every untouched wire
#
# A route that kept the untouched nets' wires as ordinary wires stopped on DRT-1231 in
# every ECO round so far (runs r17 and r19), and a route from the guides moved slack by
# about 20 ps against the session that made the edits (runs r18 and r20) and took up to
# 2.5 hours. Here every net that keeps its wire is made a special net for the route,
# with its shapes as special wires, so that the router treats it as a fixed obstacle
# and routes only the nets that the round unrouted, as 'signoff help closing' describes
# for ECOs. The held wires are then put back as they were, from a second copy of the
# database read before the route, and each is compared shape by shape with its
# original. The route's stored pin access is cleared first, because the router reads
# it and then frees it when it writes its own (a crash in updateDbAccessPoints).
#
# The router does not hold its new wires to corner spacing and end-of-line rules
# against special wires: in run r24 it read no violation, and sign-off then found 59
# routing and 27 drc markers of those rules, 56 of the 59 between a rerouted net and a
# held one. So the result is written as STEM's held route, and a route of the whole
# block with every wire kept (flow/eco_clean_route.tcl) repairs those markers.
#
# Usage: openroad -python eco_held_route.py STEM
# with RESULTS_DIR, REPORTS_DIR, LOG_DIR and NUM_CORES from the flow. STEM.odb, its
# guides STEM.guide and constraints STEM.sdc are read (ECO_ROUTE_GUIDE and
# ECO_ROUTE_SDC name others), and ECO_ROUTE_OUT.odb and .sdc written (6_1_held). With
# ECO_FILL_CELLS set, the rows are filled first (cells named ECO_FILL_PREFIX), as the
# flow does ahead of its router.

import hashlib
import os
import re
import resource
import shutil
import sys
import time

import odb
import openroad


def fail(message):
    print("ECO held route: FAILED: " + message, flush=True)
    sys.exit(1)


def wire_digest(wire):
    digest = hashlib.sha1()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape_item = odb.dbWirePathShape()
    count = 0
    while paths.getNextPath(path):
        while paths.getNextShape(shape_item):
            shape = shape_item.shape
            digest.update(("%d %d %d %d %d;" % (shape.xMin(), shape.yMin(), shape.xMax(),
                                                shape.yMax(), shape.isVia())).encode())
            count += 1
    return digest.hexdigest(), count


def main():
    if len(sys.argv) != 2:
        fail("usage: eco_held_route.py STEM")
    stem = sys.argv[1]
    for name in ("RESULTS_DIR", "REPORTS_DIR", "LOG_DIR", "NUM_CORES"):
        if name not in os.environ:
            fail(name + " is not set; run this through the flow's rule")
    results = os.environ["RESULTS_DIR"]
    reports = os.environ["REPORTS_DIR"]
    source = os.path.join(results, stem + ".odb")
    guide = os.environ.get("ECO_ROUTE_GUIDE", os.path.join(results, stem + ".guide"))
    sdc = os.environ.get("ECO_ROUTE_SDC", os.path.join(results, stem + ".sdc"))
    for path in (source, guide, sdc):
        if not os.path.exists(path):
            fail("no file " + path)
    start = time.time()

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(source)
    block = design.getBlock()
    tcl = design.evalTclString
    tcl("set_thread_count %d" % int(os.environ["NUM_CORES"]))
    # The copy from which the held wires are put back
    original_db = odb.dbDatabase.create()
    odb.read_db(original_db, source)
    original = original_db.getChip().getBlock()

    if os.environ.get("ECO_FILL_CELLS"):
        tcl("filler_placement -prefix %s {%s}" % (os.environ.get("ECO_FILL_PREFIX", "ECO_FILL_"),
                                                   os.environ["ECO_FILL_CELLS"]))
        tcl("check_placement")

    # Clear the stored pin access
    for iterm in block.getITerms():
        iterm.clearPrefAccessPoints()
    masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}
    for master in masters.values():
        for index in range(8):
            master.clearPinAccess(index)
    for point in list(block.getAccessPoints()):
        odb.dbAccessPoint_destroy(point)

    to_route = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) >= 2:
            to_route.append(net)

    # Hold the other routed nets as special nets with their shapes as special wires
    held = []
    shapes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        held.append(net)
        special = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        shape_item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape_item):
                shape = shape_item.shape
                if shape.isVia():
                    via = shape.getTechVia()
                    if via is None:
                        via = shape.getVia()
                    point = shape_item.point
                    odb.dbSBox_create(special, via, point.getX(), point.getY(), "NONE")
                else:
                    odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                      shape.xMax(), shape.yMax(), "NONE")
                shapes += 1
        net.setSpecial()
    print("ECO held route: %d nets held (%d shapes), %d nets to route" %
          (len(held), shapes, len(to_route)), flush=True)
    if not to_route:
        fail("no net to route")

    # Route the unrouted nets in detail among the held wires
    drc_report = os.path.join(reports, "6_0_eco_route_drc.rpt")
    route_start = time.time()
    tcl("read_guides %s" % guide)
    tcl("detailed_route -output_drc %s -output_maze %s -droute_end_iter 64 -verbose 1" %
        (drc_report, os.path.join(results, "eco_maze.log")))
    route_minutes = (time.time() - route_start) / 60.0

    # Put the held wires back and compare each with its original
    changed = []
    for net in held:
        for special in list(net.getSWires()):
            odb.dbSWire_destroy(special)
        net.clearSpecial()
        source_net = original.findNet(net.getName())
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        wire = odb.dbWire_create(net)
        wire.append(source_net.getWire())
        if wire_digest(wire) != wire_digest(source_net.getWire()):
            changed.append(net.getName())
    if changed:
        fail("%d held wires differ from their originals, first %s" % (len(changed), changed[0]))
    unrouted = [net.getName() for net in to_route if net.getWire() is None]
    if unrouted:
        fail("%d nets left unrouted, first %s" % (len(unrouted), unrouted[0]))
    with open(drc_report) as stream:
        violations = len(re.findall(r"^\s*violation type:", stream.read(), re.M))
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1048576.0
    print("ECO held route: %.1f min, %d nets routed, %d held wires put back unchanged, "
          "peak memory %.1f GB, %d violations" %
          (route_minutes, len(to_route), len(held), peak, violations), flush=True)
    if violations:
        fail("%d routing violations in %s" % (violations, drc_report))

    tcl("check_antennas -report_file %s" % os.path.join(reports, "6_0_eco_antennas.log"))
    if str(tcl("expr {[design_is_routed] ? 1 : 0}")).strip() != "1":
        fail("the design is not routed")
    tcl("global_connect")
    out = os.environ.get("ECO_ROUTE_OUT", "6_1_held")
    design.writeDb(os.path.join(results, out + ".odb"))
    shutil.copyfile(sdc, os.path.join(results, out + ".sdc"))
    print("ECO held route finished in %.1f min" % ((time.time() - start) / 60.0), flush=True)


main()
