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
# held one. So each pass is followed by a check: with every net ordinary again, the
# router's checker runs over vertical strips around the routed nets, each strip in an
# OpenROAD process of its own, and a marker counts when it names two nets, one of them
# routed in the pass (as the sign-off command's routing check counts them). The nets
# that the markers name lose their wires and are routed in the next pass, at most
# ECO_ROUTE_PASSES passes. On r24's edits (run r26) the check found the same 59
# markers as sign-off, and four passes left 59, 47, 39 and 36: each net routed again
# among held wires meets a held one at about half a marker, so the passes shrink the
# count by about a fifth each and do not reach zero. A route from the guides
# (eco/eco_route.tcl) is the way to a clean route until the router checks those rules
# against special wires.
#
# Usage: openroad -python eco_held_route.py STEM
# with RESULTS_DIR, REPORTS_DIR, LOG_DIR and NUM_CORES from the flow. STEM.odb, its
# guides STEM.guide and constraints STEM.sdc are read (ECO_ROUTE_GUIDE and
# ECO_ROUTE_SDC name others), and ECO_ROUTE_OUT.odb and .sdc written (6_1_held) once a
# pass is clean; each pass writes ECO_ROUTE_OUT_pN.odb, the nets that it routed
# (.routed) and those to route again (.free), and its check's markers in REPORTS_DIR.
# With ECO_FILL_CELLS set, the rows are filled first (cells named ECO_FILL_PREFIX), as
# the flow does ahead of its router. With ECO_ROUTE_STEP=bad and a routed database in
# ECO_ROUTE_ARGS, it tests its own put-back comparison instead (make held-route-bad).

import hashlib
import os
import re
import resource
import shutil
import subprocess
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


def need_env():
    for name in ("RESULTS_DIR", "REPORTS_DIR", "LOG_DIR", "NUM_CORES"):
        if name not in os.environ:
            fail(name + " is not set; run this through the flow's rule")
    return os.environ["RESULTS_DIR"], os.environ["REPORTS_DIR"]


def find_net(block, name):
    net = block.findNet(name)
    if net is None:
        net = block.findNet(name.replace("\\", ""))
    if net is None:
        net = block.findNet(re.sub(r"([\[\]])", r"\\\1", name.replace("\\", "")))
    return net


def read_markers(path):
    """The markers of a router or check_drc report: (type, layer, bbox, net names)."""
    if not os.path.exists(path):
        fail("no report " + path)
    markers = []
    current = None
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*violation type:\s*(.*\S)", line)
            if found:
                current = [found.group(1), "", None, []]
                markers.append(current)
                continue
            if current is None:
                if line.strip():
                    fail("unparsed line in %s: %s" % (path, line.strip()))
                continue
            found = re.match(r"\s*srcs:(.*)", line)
            if found:
                current[3] = sorted(set(re.findall(r"\bnet:(\S+)", found.group(1))))
                continue
            found = re.match(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)",
                             line)
            if found:
                current[2] = tuple(float(found.group(i)) for i in range(1, 5))
                current[1] = found.group(5)
                continue
            if line.strip():
                fail("unparsed line in %s: %s" % (path, line.strip()))
    for marker in markers:
        if marker[2] is None:
            fail("a marker without a box in " + path)
    return markers


def write_names(path, names):
    with open(path, "w") as stream:
        for name in sorted(names):
            stream.write(name + "\n")


def read_names(path):
    if not os.path.exists(path):
        fail("no file " + path)
    with open(path) as stream:
        return [line.strip() for line in stream if line.strip()]


def hold_nets(nets):
    """Make each net special, with its wire's shapes as special wires."""
    shapes = 0
    for net in nets:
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
    return shapes


def put_back(held, original, sources=None):
    """Put each held net's wire back from the copy and name those that differ from it.

    sources maps a net name to the name of the net in the copy to take the wire from;
    only the comparison's own test (step 'bad') gives one, to take a wrong wire.
    """
    changed = []
    for net in held:
        for special in list(net.getSWires()):
            odb.dbSWire_destroy(special)
        net.clearSpecial()
        name = net.getName()
        source_net = original.findNet((sources or {}).get(name, name))
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        wire = odb.dbWire_create(net)
        wire.append(source_net.getWire())
        if wire_digest(wire) != wire_digest(original.findNet(name).getWire()):
            changed.append(name)
    return changed


def comparison_bad(source):
    """The put-back comparison must name a wire that came back from another net.

    The first 500 routed nets of a routed database are held and put back, one of them
    from its neighbour's wire; the comparison has to name that one net and no other.
    """
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(source)
    block = design.getBlock()
    original_db = odb.dbDatabase.create()
    odb.read_db(original_db, source)
    original = original_db.getChip().getBlock()
    nets = [net for net in block.getNets()
            if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")
            and net.getWire() is not None][:500]
    if len(nets) < 2:
        fail("the comparison's test needs a routed database")
    hold_nets(nets)
    wrong = {nets[0].getName(): nets[1].getName()}
    changed = put_back(nets, original, wrong)
    if changed != [nets[0].getName()]:
        fail("the comparison named %d nets (%s), not the one put back from a wrong wire" %
             (len(changed), " ".join(changed[:3])))
    print("ECO held route comparison: %d nets held and put back; it named the one put back "
          "from another net's wire (%s), as it should" % (len(nets), changed[0]), flush=True)
    return 0


def route_pass(source, out, fill):
    """One pass: free the listed nets, hold the rest, route, put the held wires back."""
    results, reports = need_env()
    guide = os.environ["ECO_ROUTE_GUIDE"]
    sdc = os.environ["ECO_ROUTE_SDC"]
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

    # Nets at the last pass's markers lose their wires and are routed again
    freed = 0
    if os.environ.get("ECO_ROUTE_FREE"):
        for name in read_names(os.environ["ECO_ROUTE_FREE"]):
            net = find_net(block, name)
            if net is None:
                fail("no net " + name + " to free")
            if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
                fail("net " + name + " to free is a supply or special net")
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
                freed += 1
    # The copy from which the held wires are put back
    original_db = odb.dbDatabase.create()
    odb.read_db(original_db, source)
    original = original_db.getChip().getBlock()

    if fill and os.environ.get("ECO_FILL_CELLS"):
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
    held = [net for net in block.getNets()
            if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")
            and net.getWire() is not None]
    shapes = hold_nets(held)
    print("ECO held route: %d nets held (%d shapes), %d nets to route (%d freed)" %
          (len(held), shapes, len(to_route), freed), flush=True)
    if not to_route:
        fail("no net to route")

    # Route the unrouted nets in detail among the held wires
    drc_report = os.path.join(reports, out + "_drc.rpt")
    route_start = time.time()
    tcl("read_guides %s" % guide)
    tcl("detailed_route -output_drc %s -output_maze %s -droute_end_iter %d -verbose 1" %
        (drc_report, os.path.join(results, out + "_maze.log"),
         int(os.environ.get("ECO_ROUTE_END_ITER", "64"))))
    route_minutes = (time.time() - route_start) / 60.0

    # Put the held wires back and compare each with its original
    changed = put_back(held, original)
    if changed:
        fail("%d held wires differ from their originals, first %s" % (len(changed), changed[0]))
    unrouted = [net.getName() for net in to_route if net.getWire() is None]
    if unrouted:
        fail("%d nets left unrouted, first %s" % (len(unrouted), unrouted[0]))
    markers = read_markers(drc_report)
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1048576.0
    print("ECO held route: %.1f min, %d nets routed, %d held wires put back unchanged, "
          "peak memory %.1f GB, %d violations" %
          (route_minutes, len(to_route), len(held), peak, len(markers)), flush=True)
    tcl("check_antennas -report_file %s" % os.path.join(reports, out + "_antennas.log"))
    if str(tcl("expr {[design_is_routed] ? 1 : 0}")).strip() != "1":
        fail("the design is not routed")
    tcl("global_connect")
    design.writeDb(os.path.join(results, out + ".odb"))
    write_names(os.path.join(results, out + ".routed"), [net.getName() for net in to_route])
    # The router's own violations free every signal net that they name
    free = set()
    for marker in markers:
        for name in marker[3]:
            net = find_net(block, name)
            if net is not None and not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"):
                free.add(net.getName())
    write_names(os.path.join(results, out + ".free"), free)
    if markers and not free:
        fail("%d routing violations in %s name no signal net" % (len(markers), drc_report))
    print("ECO held route pass finished in %.1f min" % ((time.time() - start) / 60.0), flush=True)
    return 3 if markers else 0


def check_pass(out, index):
    """Check the rules between the nets that the pass routed and all others, in a strip.

    Every net is ordinary again here, so the router's checker sees the corner spacing
    and end-of-line rules that it did not apply against the held wires. The die is
    checked in vertical strips around the routed nets, each in a process of its own,
    since one check of the whole block took 40 GB and the checker keeps its memory from
    one strip to the next (44 GB after six strips of run r24's held route). A marker
    counts when it lies in its strip's core and names two nets, at least one of them
    routed in the pass, as the sign-off command's routing check counts them. The strip's
    markers and the nets that they name are written for the driver.
    """
    results, reports = need_env()
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(os.path.join(results, out + ".odb"))
    block = design.getBlock()
    tcl = design.evalTclString
    tcl("set_thread_count %d" % int(os.environ["NUM_CORES"]))
    unit = block.getDbUnitsPerMicron()
    routed = set(read_names(os.path.join(results, out + ".routed")))
    boxes = []
    for name in routed:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            fail("routed net %s has no wire in %s.odb" % (name, out))
        box = wire_box(net.getWire())
        if box is None:
            fail("routed net %s has an empty wire" % name)
        boxes.append(box)
    die = block.getDieArea()
    strips = int(os.environ.get("ECO_ROUTE_CHECK_STRIPS", "12"))
    width = (die.xMax() - die.xMin() + strips - 1) // strips
    margin = 2 * unit
    counted = []
    names = set()
    x0 = die.xMin() + index * width
    x1 = min(die.xMax(), x0 + width)
    inside = [b for b in boxes if b[2] >= x0 - margin and b[0] <= x1 + margin]
    if inside:
        y0 = max(die.yMin(), min(b[1] for b in inside) - margin)
        y1 = min(die.yMax(), max(b[3] for b in inside) + margin)
        report = os.path.join(reports, "%s_check%d.rpt" % (out, index))
        if os.path.exists(report):
            os.remove(report)
        # The checker's memory follows its GCell grid: at the route's 0.57 um step one
        # 28 um strip took 26 GB. A coarser grid, as the sign-off command's routing check
        # sets, keeps it small; the database is not written here.
        step = int(float(os.environ.get("ECO_ROUTE_CHECK_GCELL_UM", "1.857")) * unit)
        grid = block.getGCellGrid()
        grid.resetGrid()
        grid.addGridPatternX(die.xMin(), (die.xMax() - die.xMin()) // step, step)
        grid.addGridPatternY(die.yMin(), (die.yMax() - die.yMin()) // step, step)
        tcl("drt::check_drc -box {%d %d %d %d} -output_file %s -marker_name held_check" %
            (max(die.xMin(), x0 - margin), y0, min(die.xMax(), x1 + margin), y1, report))
        for marker in read_markers(report):
            centre = (marker[2][0] + marker[2][2]) / 2.0 * unit
            if not x0 <= centre < x1 or len(marker[3]) < 2:
                continue
            nets = [find_net(block, name) for name in marker[3]]
            if None in nets:
                fail("a marker names an unknown net: %s" % " ".join(marker[3]))
            if not any(net.getName() in routed for net in nets):
                continue
            counted.append(marker)
            for net in nets:
                if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"):
                    names.add(net.getName())
    with open(os.path.join(reports, "%s_check%d.txt" % (out, index)), "w") as stream:
        for marker in counted:
            stream.write("%s/%s: %s at %.3f %.3f um\n" % (marker[0], marker[1], " and ".join(marker[3]),
                                                          (marker[2][0] + marker[2][2]) / 2.0,
                                                          (marker[2][1] + marker[2][3]) / 2.0))
    write_names(os.path.join(results, "%s_check%d.free" % (out, index)), names)
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1048576.0
    print("ECO held route check: strip %d of %d, %d markers between a routed net and another, "
          "peak memory %.1f GB" % (index + 1, strips, len(counted), peak), flush=True)
    return 3 if counted else 0


def check_all(out):
    """Check every strip and gather its markers and the nets to free."""
    results, reports = need_env()
    markers = []
    names = set()
    for index in range(int(os.environ.get("ECO_ROUTE_CHECK_STRIPS", "12"))):
        child("check", out, str(index))
        with open(os.path.join(reports, "%s_check%d.txt" % (out, index))) as stream:
            markers += [line for line in stream if line.strip()]
        names.update(read_names(os.path.join(results, "%s_check%d.free" % (out, index))))
    with open(os.path.join(reports, out + "_check.rpt"), "w") as stream:
        stream.writelines(markers)
    write_names(os.path.join(results, out + ".free"), names)
    print("ECO held route check: %d markers between a routed net and another, %d nets to free" %
          (len(markers), len(names)), flush=True)
    return 3 if markers else 0


def child(step, *args):
    """Run one route or check step in an OpenROAD process of its own.

    OpenROAD's Python mode turns every exit status into 1, so the step writes its
    verdict (0 clean, 3 markers left) to a file, and an exit without one is a failure.
    """
    verdict = os.path.join(os.environ["RESULTS_DIR"], "held_route_step.status")
    if os.path.exists(verdict):
        os.remove(verdict)
    environment = dict(os.environ, ECO_ROUTE_STEP=step, ECO_ROUTE_ARGS=" ".join(args))
    done = subprocess.run(["openroad", "-python", "-no_splash", os.path.abspath(__file__)],
                          env=environment)
    if done.returncode != 0 or not os.path.exists(verdict):
        fail("the %s step of %s stopped with status %d and no verdict" %
             (step, " ".join(args), done.returncode))
    with open(verdict) as stream:
        status = int(stream.read())
    os.remove(verdict)
    return status


def report_status(status):
    with open(os.path.join(os.environ["RESULTS_DIR"], "held_route_step.status"), "w") as stream:
        stream.write("%d\n" % status)


def wire_box(wire):
    box = None
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape_item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape_item):
            shape = shape_item.shape
            edges = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            box = edges if box is None else (min(box[0], edges[0]), min(box[1], edges[1]),
                                             max(box[2], edges[2]), max(box[3], edges[3]))
    return box


def main():
    step = os.environ.get("ECO_ROUTE_STEP")
    if step == "route":
        source, out, fill = os.environ["ECO_ROUTE_ARGS"].split()
        report_status(route_pass(source, out, fill == "1"))
        return
    if step == "bad":
        report_status(comparison_bad(os.environ["ECO_ROUTE_ARGS"]))
        return
    if step == "check":
        out, index = os.environ["ECO_ROUTE_ARGS"].split()
        report_status(check_pass(out, int(index)))
        return
    if len(sys.argv) != 2:
        fail("usage: eco_held_route.py STEM")
    stem = sys.argv[1]
    results, _ = need_env()
    os.environ.setdefault("ECO_ROUTE_GUIDE", os.path.join(results, stem + ".guide"))
    os.environ.setdefault("ECO_ROUTE_SDC", os.path.join(results, stem + ".sdc"))
    final = os.environ.get("ECO_ROUTE_OUT", "6_1_held")
    passes = int(os.environ.get("ECO_ROUTE_PASSES", "6"))
    start = time.time()
    source = os.path.join(results, stem + ".odb")
    os.environ.pop("ECO_ROUTE_FREE", None)
    for index in range(1, passes + 1):
        out = "%s_p%d" % (final, index)
        status = child("route", source, out, "1" if index == 1 else "0")
        if status == 0:
            status = check_all(out)
        if status == 0:
            shutil.copyfile(os.path.join(results, out + ".odb"), os.path.join(results, final + ".odb"))
            shutil.copyfile(os.environ["ECO_ROUTE_SDC"], os.path.join(results, final + ".sdc"))
            print("ECO held route finished clean in pass %d, %.1f min" %
                  (index, (time.time() - start) / 60.0), flush=True)
            return
        source = os.path.join(results, out + ".odb")
        os.environ["ECO_ROUTE_FREE"] = os.path.join(results, out + ".free")
        print("ECO held route: pass %d left markers; %d nets are freed for pass %d" %
              (index, len(read_names(os.environ["ECO_ROUTE_FREE"])), index + 1), flush=True)
    fail("markers remain after %d passes" % passes)


main()
