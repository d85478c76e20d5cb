#!/usr/bin/env python3
"""Compares two GDS files of one top cell layer by layer, for a metal-only revision.

Exit status 0 passes, 1 fails and 2 means the files could not be compared.
"""

import argparse
import collections
import concurrent.futures
import itertools
import multiprocessing
import os
import re
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

FIRST_METAL = "M1"
SHOWN_CELLS = 20


class NotCompared(Exception):
    pass


class Kit:
    """Layer names and the metal stack, read from the KLayout technology."""

    def __init__(self, tech_path):
        if not os.path.isfile(tech_path):
            raise NotCompared(f"no technology file {tech_path}")
        technology = db.Technology()
        technology.load(tech_path)
        self.options = technology.load_layout_options
        self.config = self.options.lefdef_config
        self.tech_name = os.path.basename(tech_path)

        # the technology's paths are relative to the folder that holds its base path
        folder = os.path.dirname(os.path.abspath(tech_path))
        base = os.path.normpath(technology.base_path())
        root = folder[:-len(base)] if folder.endswith(os.sep + base) else folder
        self.lef_files = [os.path.normpath(os.path.join(root, path)) for path in self.config.lef_files]
        for path in self.lef_files:
            if not os.path.isfile(path):
                raise NotCompared(f"no LEF file {path}, named by {self.tech_name}")

        # names: the DEF mapping first, then the layer properties, then the
        # layers that the DEF reader numbers itself
        self.names = {}
        self.mapped = {}
        for line in self.config.layer_map.to_string().splitlines():
            match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", line)
            if match:
                key = (int(match.group(2)), int(match.group(3)))
                self.mapped[match.group(1)] = key
                self.names.setdefault(key, match.group(1))
        properties = os.path.join(os.path.dirname(tech_path), technology.layer_properties_file)
        for key, name in layer_properties(properties):
            self.names.setdefault(key, name)
        for key, names in self.reader_layers().items():
            self.names.setdefault(key, "|".join(sorted(names)))

        self.stack, self.below = connectivity(tech_path, self.mapped)
        self.metal_numbers = {}
        for position, (name, numbers) in enumerate(self.stack):
            for number in numbers:
                self.metal_numbers.setdefault(number, position)
        if not self.metal_numbers:
            raise NotCompared(f"{self.tech_name} has no metal stack from {FIRST_METAL} up")
        self.instance_property = self.config.instance_property_name

    def is_metal(self, key):
        return key[0] in self.metal_numbers

    def name(self, key):
        return self.names.get(key)

    def reader_layers(self):
        # The DEF reader numbers unmapped layers (placement blockages,
        # regions) itself, in the order it meets them and after the layers of
        # the technology LEF, so a number can stand for more than one of them.
        # Every mix is read once here, with the LEF as the GDS writer reads it.
        kinds = []
        if self.config.produce_cell_outlines and self.config.cell_outline_layer not in self.mapped:
            kinds.append((self.config.cell_outline_layer, "DIEAREA ( 0 0 ) ( 40000 40000 ) ;\n"))
        if self.config.produce_regions and self.config.region_layer not in self.mapped:
            kinds.append((self.config.region_layer,
                          "REGIONS 1 ;\n - probe ( 0 0 ) ( 4000 4000 ) + TYPE FENCE ;\nEND REGIONS\n"))
        if self.config.produce_placement_blockages and self.config.placement_blockage_layer not in self.mapped:
            kinds.append((self.config.placement_blockage_layer,
                          "BLOCKAGES 1 ;\n - PLACEMENT RECT ( 0 0 ) ( 4000 4000 ) ;\nEND BLOCKAGES\n"))

        options = db.LoadLayoutOptions()
        options.assign(self.options)
        config = options.lefdef_config
        config.lef_files = self.lef_files
        config.read_lef_with_def = False
        units = round(1 / config.dbu)
        options.lefdef_config = config

        numbered = collections.defaultdict(set)
        with tempfile.TemporaryDirectory() as folder:
            for count in range(1, len(kinds) + 1):
                for mix in itertools.combinations(kinds, count):
                    path = os.path.join(folder, "probe.def")
                    with open(path, "w") as handle:
                        handle.write(f'VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN probe ;\n'
                                     f"UNITS DISTANCE MICRONS {units} ;\n")
                        handle.write("".join(section for name, section in mix))
                        handle.write("END DESIGN\n")
                    layout = db.Layout()
                    layout.read(path, options)
                    wanted = {name for name, section in mix}
                    for index in layout.layer_indexes():
                        info = layout.get_info(index)
                        if info.name in wanted:
                            numbered[(info.layer, info.datatype)].add(info.name)
        return numbered

    def resolve(self, token):
        """Layer keys, or whole layer numbers, that a --frozen entry stands for."""
        match = re.fullmatch(r"(\d+)/(\d+)", token)
        if match:
            return {(int(match.group(1)), int(match.group(2)))}, set()
        wanted = token.casefold()
        exact = {key for key, name in self.names.items()
                 if wanted in name.casefold().split("|")}
        if exact and "." in token:
            return exact, set()
        numbers = {key[0] for key, name in self.names.items()
                   if wanted in [part.split(".")[0] for part in name.casefold().split("|")]}
        return exact, numbers


def layer_properties(path):
    if not os.path.isfile(path):
        raise NotCompared(f"no layer properties file {path}")
    purposes = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = (entry.findtext("source") or "").strip()
        text = (entry.findtext("name") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
        if not match or not text:
            continue
        words = re.sub(r"^\d+\s*/\s*\d+\s*", "", text).split()
        if not words:
            continue
        if len(words) == 2 and words[1].lower() in purposes:
            name = words[0] + purposes[words[1].lower()]
        else:
            name = "_".join(words)
        yield (int(match.group(1)), int(match.group(2))), name


def connectivity(tech_path, mapped):
    """The metal stack from FIRST_METAL up, and the layers below it."""
    root = ElementTree.parse(tech_path).getroot()
    symbols = {}
    for entry in root.iter("symbols"):
        match = re.fullmatch(r"\s*(\w+)\s*=\s*'([^']*)'\s*", entry.text or "")
        if not match:
            continue
        numbers = set()
        for part in match.group(2).split(","):
            bounds = re.findall(r"(\d+)/\d+", part)
            if len(bounds) == 2:
                numbers.update(range(int(bounds[0]), int(bounds[1]) + 1))
            elif len(bounds) == 1:
                numbers.add(int(bounds[0]))
        symbols[match.group(1)] = numbers
    connections = []
    for entry in root.iter("connection"):
        parts = [part.strip() for part in (entry.text or "").split(",")]
        if len(parts) == 3:
            connections.append(parts)

    def numbers(name):
        if name in symbols:
            return symbols[name]
        if name in mapped:
            return {mapped[name][0]}
        return set()

    stack = [(FIRST_METAL, numbers(FIRST_METAL))]
    current = FIRST_METAL
    while True:
        step = [(via, upper) for lower, via, upper in connections if lower == current]
        if not step or step[0][1] in dict(stack):
            break
        via, upper = step[0]
        stack += [(via, numbers(via)), (upper, numbers(upper))]
        current = upper
    lowers = [lower for lower, via, upper in connections if upper == FIRST_METAL]
    vias = [via for lower, via, upper in connections if upper == FIRST_METAL]
    below = list(dict.fromkeys(lowers + vias))
    return stack, below


class Side:
    """One GDS file, its top cell and the layers that hold shapes under it."""

    def __init__(self, path, top_name):
        if not os.path.isfile(path):
            raise NotCompared(f"no file {path}")
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise NotCompared(f"{path} can't be read: {str(error).splitlines()[0]}")
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise NotCompared(f"{path} has no cell {top_name}")
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if not self.top.bbox(index).empty():
                self.layers[(info.layer, info.datatype)] = index

    def region(self, key, store):
        index = self.layers.get(key)
        if index is None:
            return None
        return db.Region(self.top.begin_shapes_rec(index), store)

    def texts(self, key):
        counts = collections.Counter()
        index = self.layers.get(key)
        if index is None:
            return counts
        cells = [self.top.cell_index()] + list(self.top.called_cells())
        if not any(any(True for _ in self.layout.cell(cell).each_shape(index, db.Shapes.STexts)) for cell in cells):
            return counts
        shapes = self.top.begin_shapes_rec(index)
        shapes.shape_flags = db.Shapes.STexts
        while not shapes.at_end():
            text = shapes.shape().text.transformed(shapes.trans())
            counts[(text.string, text.x, text.y)] += 1
            shapes.next()
        return counts

    def placements(self, kit):
        """Named and unnamed placements of every cell that is not routing alone."""
        base = [index for key, index in self.layers.items() if not kit.is_metal(key)]
        routing = set()
        for cell_index in self.top.called_cells():
            cell = self.layout.cell(cell_index)
            if not cell.bbox().empty() and all(cell.bbox(index).empty() for index in base):
                routing.add(cell_index)
        named = {}
        unnamed = collections.Counter()
        for instance in self.top.each_inst():
            if instance.cell_index in routing:
                continue
            master = instance.cell.name
            name = instance.property(kit.instance_property)
            placements = list(instance.cell_inst.each_cplx_trans()) if instance.is_regular_array() \
                else [instance.cplx_trans]
            for number, trans in enumerate(placements):
                if name is None:
                    unnamed[(master, str(trans))] += 1
                else:
                    label = str(name) if len(placements) == 1 else f"{name}[{number}]"
                    named[label] = (master, trans)
        return named, unnamed


def plural(count, word):
    return word if count == 1 else word + "s"


OLD = NEW = KIT = None
STORE = None


def compare_layer(key):
    global STORE
    if STORE is None:
        STORE = db.DeepShapeStore()
        STORE.threads = 1
    old = OLD.region(key, STORE)
    new = NEW.region(key, STORE)
    if old is None and new is None:
        difference = None
    elif old is None:
        difference = new
    elif new is None:
        difference = old
    else:
        difference = old ^ new
    polygons = 0
    if difference is not None and not difference.is_empty():
        polygons = difference.flatten().merged().count()
    old_texts = OLD.texts(key)
    new_texts = NEW.texts(key)
    texts = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
    return key, polygons, texts


def compare_cells(_):
    old_named, old_unnamed = OLD.placements(KIT)
    new_named, new_unnamed = NEW.placements(KIT)
    dbu = OLD.layout.dbu
    findings = []
    for name in sorted(old_named.keys() - new_named.keys()):
        findings.append(("removed", f"cell {name} ({old_named[name][0]}) removed"))
    for name in sorted(new_named.keys() - old_named.keys()):
        findings.append(("added", f"cell {name} ({new_named[name][0]}) added"))
    for name in sorted(old_named.keys() & new_named.keys()):
        (old_master, old_trans), (new_master, new_trans) = old_named[name], new_named[name]
        if old_master != new_master:
            findings.append(("swapped", f"cell {name} changed from {old_master} to {new_master}"))
        if old_trans != new_trans:
            shift = new_trans.disp - old_trans.disp
            findings.append(("moved", f"cell {name} ({new_master}) moved by ({shift.x * dbu:.3f}, "
                                      f"{shift.y * dbu:.3f}) um, from {old_trans.to_itrans(dbu)} "
                                      f"to {new_trans.to_itrans(dbu)}"))
    for (master, trans), count in sorted((old_unnamed - new_unnamed).items()):
        findings.append(("removed", f"unnamed {master} at {trans} removed ({count})"))
    for (master, trans), count in sorted((new_unnamed - old_unnamed).items()):
        findings.append(("added", f"unnamed {master} at {trans} added ({count})"))
    placed = (len(old_named) + sum(old_unnamed.values()), len(new_named) + sum(new_unnamed.values()))
    return placed, findings


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("old", help="GDS of the release")
    parser.add_argument("new", help="GDS of the revision")
    parser.add_argument("--top", default="meerane_bse_1g2")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/asap7/KLayout/asap7.lyt"))
    parser.add_argument("--frozen", default="", help="further layers that must not change, comma-separated "
                        "names (M8, M8.PIN) or GDS layer/datatype pairs")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    global OLD, NEW, KIT
    start = time.time()
    try:
        KIT = Kit(args.tech)
        frozen_keys, frozen_numbers = set(), set()
        for token in filter(None, (part.strip() for part in args.frozen.split(","))):
            keys, numbers = KIT.resolve(token)
            if not keys and not numbers:
                raise NotCompared(f"--frozen {token} names no layer of {KIT.tech_name}")
            frozen_keys |= keys
            frozen_numbers |= numbers
        OLD = Side(args.old, args.top)
        NEW = Side(args.new, args.top)
        if OLD.layout.dbu != NEW.layout.dbu:
            raise NotCompared(f"database units differ, {OLD.layout.dbu} and {NEW.layout.dbu}")
        keys = sorted(OLD.layers.keys() | NEW.layers.keys())
        unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if KIT.name((layer, datatype)) is None]
        if unnamed:
            raise NotCompared(f"layers without a name in {KIT.tech_name}: {', '.join(unnamed)}")
    except NotCompared as error:
        print(f"ERROR: {error}")
        print(f"mask list: FAIL (not compared), {error}")
        return 2

    stack = " ".join(name for name, numbers in KIT.stack if numbers)
    print(f"mask list of {args.top}: {args.old} (old) and {args.new} (new)")
    print(f"metal stack from the connectivity of {KIT.tech_name}: {stack}")
    print(f"below {FIRST_METAL}: {' '.join(KIT.below)}; every layer outside the metal stack is a base layer")
    read_time = time.time() - start

    # Layers and cells are compared in processes forked after both files are
    # read, because one deep XOR kept to one core even with the store's threads set.
    threads = max(1, min(args.threads, len(keys) + 1))
    if threads > 1:
        context = multiprocessing.get_context("fork")
        with concurrent.futures.ProcessPoolExecutor(threads, mp_context=context) as pool:
            cells = pool.submit(compare_cells, None)
            layers = list(pool.map(compare_layer, keys))
            placed, cell_findings = cells.result()
    else:
        layers = [compare_layer(key) for key in keys]
        placed, cell_findings = compare_cells(None)

    def order(result):
        key = result[0]
        return (KIT.is_metal(key), KIT.metal_numbers.get(key[0], key[0]), key[1])

    # layers by class and stack position
    rows = []
    changed = []
    findings = []
    for key, polygons, texts in sorted(layers, key=order):
        name = KIT.name(key)
        metal = KIT.is_metal(key)
        frozen = key in frozen_keys or key[0] in frozen_numbers
        if key not in OLD.layers:
            status = "only new"
        elif key not in NEW.layers:
            status = "only old"
        elif polygons or texts:
            status = "changed"
        else:
            status = "equal"
        kind = ("metal" if metal else "base") + (", frozen" if frozen else "")
        rows.append((name, f"{key[0]}/{key[1]}", kind, status, str(polygons), str(texts)))
        if status == "equal":
            continue
        changed.append((name, polygons + texts))
        if not metal:
            findings.append(f"base layer {name} ({key[0]}/{key[1]}) {status}, "
                            f"{polygons} {plural(polygons, 'polygon')}, {texts} {plural(texts, 'text')}")
        elif frozen:
            findings.append(f"frozen layer {name} ({key[0]}/{key[1]}) {status}, "
                            f"{polygons} {plural(polygons, 'polygon')}, {texts} {plural(texts, 'text')}")

    # table
    header = ("layer", "gds", "class", "status", "polygons", "texts")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    print()
    for row in [header] + rows:
        print("  ".join(value.ljust(width) if column < 4 else value.rjust(width)
                        for column, (value, width) in enumerate(zip(row, widths))))
    print()

    # placed cells
    counts = collections.Counter(kind for kind, text in cell_findings)
    print(f"placed cells: {placed[0]} old, {placed[1]} new, " +
          ", ".join(f"{counts[kind]} {kind}" for kind in ("moved", "added", "removed", "swapped")))
    for kind, text in cell_findings[:SHOWN_CELLS]:
        findings.append(text)
    if len(cell_findings) > SHOWN_CELLS:
        findings.append(f"{len(cell_findings) - SHOWN_CELLS} further cell changes")
    for finding in findings:
        print(f"FAIL: {finding}")
    print(f"time: {read_time:.1f} s reading, {time.time() - start:.1f} s in all, {threads} processes")

    # verdict
    if changed:
        parts = [f"{name} {count}" + (f" {plural(count, 'shape')}" if number == 0 else "")
                 for number, (name, count) in enumerate(changed)]
        summary = f"{len(changed)} {plural(len(changed), 'layer')} changed ({', '.join(parts)})"
    else:
        summary = "no layer changed"
    if cell_findings:
        summary += ", " + ", ".join(f"{counts[kind]} {plural(counts[kind], 'cell')} {kind}" for kind in counts)
    base_failed = sum(1 for finding in findings if finding.startswith("base layer"))
    frozen_failed = sum(1 for finding in findings if finding.startswith("frozen layer"))
    if base_failed or frozen_failed or cell_findings:
        reasons = []
        if base_failed:
            reasons.append(f"{base_failed} base {plural(base_failed, 'layer')}")
        if frozen_failed:
            reasons.append(f"{frozen_failed} frozen {plural(frozen_failed, 'layer')}")
        if cell_findings:
            reasons.append(f"{len(cell_findings)} {plural(len(cell_findings), 'cell')} moved, added, removed or swapped")
        print(f"mask list: FAIL, {' and '.join(reasons)}; {summary}")
        return 1
    print(f"mask list: PASS, {summary}")
    return 0


def run():
    # a crash must not read as a finding
    try:
        return main()
    except Exception as error:
        print(f"ERROR: {type(error).__name__}: {error}")
        print("mask list: FAIL (not compared), the comparison stopped")
        return 2


if __name__ == "__main__":
    sys.exit(run())
