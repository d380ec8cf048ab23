#!/usr/bin/env python3
"""Compares two layouts of the design layer by layer and lists the masks that differ."""

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db

VIA_PREFIX = "VIA_"
LISTED = 5

# The GDS merge writes the DEF's region boxes on a layer that the kit's map names but gives no
# number, and KLayout picks 31/0 for it in both grades. It is named here so that any other
# unmapped layer still stops the compare.
REGION_NUMBER = (31, 0)


class InputError(Exception):
    pass


# Layer map

def read_layer_map(platform):
    technology = os.path.join(platform, "KLayout", "asap7.lyt")
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    for path in (technology, properties):
        if not os.path.isfile(path):
            raise InputError("no layer map file %s" % path)

    names = {}
    with open(properties) as handle:
        for title, layer, datatype in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)@\d+</source>",
                                                  handle.read()):
            words = title.split()[3:]
            if not words:
                raise InputError("cannot read layer %s/%s in %s" % (layer, datatype, properties))
            purpose = "_".join(words[1:]).upper()
            names[(int(layer), int(datatype))] = words[0] if purpose == "DRAWING" else "%s.%s" % (words[0], purpose)

    # The merge's own names take precedence over the display names
    with open(technology) as handle:
        text = handle.read()
    lefdef = re.search(r"<lefdef>(.*?)</lefdef>", text, re.S)
    if lefdef is None:
        raise InputError("%s has no LEF/DEF reader options" % technology)
    mapping = re.search(r"<layer-map>layer_map\((.*?)\)</layer-map>", lefdef.group(1), re.S)
    region = re.search(r"<region-layer>\s*(\S+?)\s*</region-layer>", lefdef.group(1))
    if mapping is None or region is None:
        raise InputError("%s has no DEF layer map or region layer" % technology)
    for entry in re.findall(r"'([^']*)'", mapping.group(1)):
        match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if match is None:
            raise InputError("cannot read layer map entry %r in %s" % (entry, technology))
        names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    if REGION_NUMBER in names:
        raise InputError("layer %d/%d is %s in the map, not the region layer" % (*REGION_NUMBER, names[REGION_NUMBER]))
    names[REGION_NUMBER] = region.group(1)
    return names


def mask(name):
    return name.split(".")[0].upper()


def stack_order(name):
    match = re.fullmatch(r"([MV])(\d+)", mask(name))
    if match:
        return (0, 2 * int(match.group(2)) + (1 if match.group(1) == "V" else 0), name)
    return (1, 0, name)


# Layouts

def instance_key(instance):
    key = (instance.cell.name, str(instance.dcplx_trans))
    if instance.is_regular_array():
        key += (str(instance.da), str(instance.db), instance.na, instance.nb)
    return key


def copies(key):
    return key[4] * key[5] if len(key) > 2 else 1


def shapes_of(layout, cell, index, depth):
    """Polygons and labels of a cell on one layer, flattened to the given depth."""
    polygons = db.Region()
    labels = collections.Counter()
    if index is not None and not cell.bbox(index).empty():
        scope = cell.begin_shapes_rec(index)
        if depth is not None:
            scope.max_depth = depth
        scope.shape_flags = db.Shapes.SAll & ~db.Shapes.STexts
        polygons.insert(scope)
        scope = cell.begin_shapes_rec(index)
        if depth is not None:
            scope.max_depth = depth
        scope.shape_flags = db.Shapes.STexts
        while not scope.at_end():
            labels[str(scope.shape().text.transformed(scope.trans()))] += 1
            scope.next()
    polygons.merged_semantics = False
    return polygons, labels


class Design:
    def __init__(self, path, names):
        if not os.path.isfile(path):
            raise InputError("no such layout: %s" % path)
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise InputError("cannot read %s: %s" % (path, error))
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise InputError("%s has %d top cells" % (path, len(tops)))
        self.top = tops[0]
        if self.top.is_empty():
            raise InputError("top cell %s of %s is empty" % (self.top.name, path))

        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            key = (info.layer, info.datatype)
            if key not in names:
                raise InputError("%s uses layer %d/%d, which the platform's layer map lacks" % (path, *key))
            self.layers[key] = index

        # The router's vias are cells of their own in the stream, so they are held apart from the
        # placed cells and count on the layers that they draw.
        self.instances = collections.Counter()
        self.vias = collections.Counter()
        self.children = {}
        for instance in self.top.each_inst():
            cell = instance.cell
            self.children[cell.name] = cell
            (self.vias if cell.name.startswith(VIA_PREFIX) else self.instances)[instance_key(instance)] += 1
        self.via_copies = collections.Counter()
        for via, number in self.vias.items():
            self.via_copies[via[0]] += number * copies(via)
        self.contents = {}

    def own_shapes(self, key):
        return shapes_of(self.layout, self.top, self.layers.get(key), 0)

    def content(self, name, key):
        if (name, key) not in self.contents:
            self.contents[(name, key)] = shapes_of(self.layout, self.children[name], self.layers.get(key), None)
        return self.contents[(name, key)]

    def shape_count(self, key):
        polygons, labels = self.own_shapes(key)
        total = polygons.count() + sum(labels.values())
        for name, number in self.via_copies.items():
            via_polygons, via_labels = self.content(name, key)
            total += number * (via_polygons.count() + sum(via_labels.values()))
        return total


def difference(start, final):
    """Shapes only in start and only in final, polygons and labels compared exactly."""
    start_polygons, start_labels = start
    final_polygons, final_labels = final
    only_start = list(start_polygons.not_in(final_polygons).each())
    only_final = list(final_polygons.not_in(start_polygons).each())
    only_start += list((start_labels - final_labels).elements())
    only_final += list((final_labels - start_labels).elements())
    # Exact duplicates pass the set compare, so the counts are held equal as well
    same_count = (start_polygons.count() == final_polygons.count()
                  and sum(start_labels.values()) == sum(final_labels.values()))
    return only_start, only_final, same_count


def shown(shape, dbu):
    if isinstance(shape, str):
        return shape
    box = shape.bbox()
    return "(%.3f, %.3f) to (%.3f, %.3f) um" % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


# Compare

def via_changes(start, final, changed_views):
    """Via instances only in start and only in final, all of them for a via whose view changed."""
    result = []
    for this, other in ((start, final), (final, start)):
        extra = this.vias - other.vias
        for via, number in this.vias.items():
            if via[0] in changed_views:
                extra[via] = number
        result.append(sorted(extra.items()))
    return result


def via_shapes(design, changes, key):
    entries = []
    for via, number in changes:
        polygons, labels = design.content(via[0], key)
        shapes = polygons.count() + sum(labels.values())
        if shapes:
            entries.extend(["via %s %s" % (via[0], " ".join(str(part) for part in via[1:]))]
                           * (number * shapes * copies(via)))
    return entries


def view_differs(start, final, name, keys):
    for key in keys:
        only_start, only_final, same_count = difference(start.content(name, key), final.content(name, key))
        if only_start or only_final or not same_count:
            return key
    return None


def compare(start, final, names, allowed, lines):
    if start.layout.dbu != final.layout.dbu:
        raise InputError("database units differ: %g and %g um" % (start.layout.dbu, final.layout.dbu))
    dbu = start.layout.dbu
    failures = []
    if start.top.name != final.top.name:
        failures.append("top cells differ: %s and %s" % (start.top.name, final.top.name))
    keys = sorted(set(start.layers) | set(final.layers), key=lambda key: stack_order(names[key]))

    # Views of the placed cells and vias
    common = sorted(set(start.children) & set(final.children))
    differing = {}
    for name in common:
        key = view_differs(start, final, name, keys)
        if key is not None:
            differing[name] = key
    changed_vias = {name for name in differing if name.startswith(VIA_PREFIX)}
    changed_cells = ["%s on %s" % (name, names[key]) for name, key in differing.items()
                     if not name.startswith(VIA_PREFIX)]

    via_start, via_final = via_changes(start, final, changed_vias)

    lines.append("layer compare of top cell %s: %s against %s" % (start.top.name, final.path, start.path))
    lines.append("  %-14s %-8s %10s %10s %12s %12s" % ("layer", "gds", "start", "final", "only start", "only final"))
    changed = []
    for key in keys:
        counts = [start.shape_count(key), final.shape_count(key)]
        if not any(counts):
            continue
        only_start, only_final, same_count = difference(start.own_shapes(key), final.own_shapes(key))
        only_start += via_shapes(start, via_start, key)
        only_final += via_shapes(final, via_final, key)
        name = names[key]
        lines.append("  %-14s %-8s %10d %10d %12d %12d" % (name, "%d/%d" % key, counts[0], counts[1],
                                                          len(only_start), len(only_final)))
        if only_start or only_final or not same_count:
            changed.append(name)
            for label, shapes in (("only in start", only_start), ("only in final", only_final)):
                for shape in shapes[:LISTED]:
                    lines.append("      %s %s" % (label, shown(shape, dbu)))
                if len(shapes) > LISTED:
                    lines.append("      %d more %s" % (len(shapes) - LISTED, label))

    # Placed cells by master and transformation
    only_start = start.instances - final.instances
    only_final = final.instances - start.instances
    lines.append("  instances: %d in start, %d in final, %d only in start, %d only in final" % (
        sum(start.instances.values()), sum(final.instances.values()),
        sum(only_start.values()), sum(only_final.values())))
    for label, difference_keys in (("only in start", only_start), ("only in final", only_final)):
        for key in sorted(difference_keys.elements())[:LISTED]:
            lines.append("      %s %s %s" % (label, key[0], " ".join(str(part) for part in key[1:])))
    if only_start or only_final:
        failures.append("instances of the top cell differ")
    lines.append("  vias: %d in start, %d in final" % (sum(start.vias.values()), sum(final.vias.values())))
    lines.append("  cell views: %d compared, %d differ%s" % (
        len(common), len(changed_cells), (" (%s)" % ", ".join(changed_cells[:LISTED])) if changed_cells else ""))
    if changed_cells:
        failures.append("views of placed cells differ")

    masks = []
    for name in changed:
        if mask(name) not in masks:
            masks.append(mask(name))
    outside = [name for name in masks if allowed is not None and name not in allowed]
    lines.append("  changed layers: %s" % (" ".join(changed) or "none"))
    lines.append("  mask list: %s" % (" ".join(masks) or "none"))
    if allowed is not None:
        lines.append("  allowed: %s" % " ".join(sorted(allowed, key=stack_order)))
        if outside:
            failures.append("layers outside the allowed list changed: %s" % " ".join(outside))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", metavar="START.gds")
    parser.add_argument("final", metavar="FINAL.gds")
    parser.add_argument("--allow", help="comma-separated layers that may change, such as M1,V1,M2")
    parser.add_argument("--report")
    try:
        arguments = parser.parse_args()
    except SystemExit as stop:
        return 0 if stop.code == 0 else 1
    started = time.time()

    lines = []
    try:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        names = read_layer_map(os.path.join(flow_home, "platforms", "asap7"))
        allowed = None
        if arguments.allow is not None:
            allowed = {item.strip().upper() for item in arguments.allow.split(",") if item.strip()}
            unknown = sorted(allowed - {mask(name) for name in names.values()})
            if unknown:
                raise InputError("--allow names layers the map lacks: %s" % " ".join(unknown))
        start = Design(arguments.start, names)
        final = Design(arguments.final, names)
        failures = compare(start, final, names, allowed, lines)
    except (InputError, OSError, RuntimeError) as error:
        print("layer compare: cannot run: %s" % error, file=sys.stderr)
        lines = ["layer compare: cannot run: %s" % error]
        failures = [error]
    else:
        for failure in failures:
            lines.append("MISS %s" % failure)
        lines.append("  run time: %.1f s" % (time.time() - started))
        lines.append("layer compare: %s" % ("FAIL" if failures else "PASS"))
        print("\n".join(lines))

    # A report is written on every outcome, so that an earlier pass never stands in for this run
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("# Generated by checks/layer_compare.py\n")
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
