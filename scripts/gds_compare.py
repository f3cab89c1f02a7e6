#!/usr/bin/env python3
# GDS comparison without dates

import argparse
import os
import struct
import sys
import time
from collections import Counter

import klayout.db as db

BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
STRNAME = 0x06
ENDSTR = 0x07
RECORD_NAMES = {
    0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS", 0x04: "ENDLIB", 0x05: "BGNSTR",
    0x06: "STRNAME", 0x07: "ENDSTR", 0x08: "BOUNDARY", 0x09: "PATH", 0x0a: "SREF", 0x0b: "AREF", 0x0c: "TEXT",
    0x0d: "LAYER", 0x0e: "DATATYPE", 0x0f: "WIDTH", 0x10: "XY", 0x11: "ENDEL", 0x12: "SNAME", 0x13: "COLROW",
    0x16: "TEXTTYPE", 0x17: "PRESENTATION", 0x19: "STRING", 0x1a: "STRANS", 0x1b: "MAG", 0x1c: "ANGLE",
    0x21: "PATHTYPE", 0x2b: "PROPATTR", 0x2c: "PROPVALUE", 0x2d: "BOX", 0x2e: "BOXTYPE",
}
LISTED = 5


def say(text):
    print(f"gds_compare: {text}", flush=True)


def plural(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


class StreamError(Exception):
    pass


def each_record(data):
    """Offset, type and length of every record, up to ENDLIB or the end of the data."""
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            raise StreamError(f"record of length {length} at byte {position}")
        yield position, record, length
        if record == ENDLIB:
            return
        position += length


class Stream:
    """A GDS file with the dates of its BGNLIB and BGNSTR records zeroed."""

    def __init__(self, path):
        with open(path, "rb") as file:
            data = bytearray(file.read())
        self.records = 0
        self.dated = 0
        self.order = []
        self.structures = {}
        self.header = b""
        start = None
        name = None
        end = 0
        last = None
        for position, record, length in each_record(data):
            self.records += 1
            end = position + length
            last = record

            # Zero the dates
            if record in (BGNLIB, BGNSTR) and any(data[position + 4:end]):
                self.dated += 1
                data[position + 4:end] = bytes(length - 4)

            # Mark the structures
            if record == BGNSTR:
                start = position
                if not self.order:
                    self.header = bytes(data[:position])
            elif record == STRNAME:
                name = data[position + 4:end].rstrip(b"\0").decode(errors="replace")
            elif record == ENDSTR:
                if name in self.structures:
                    raise StreamError(f"structure {name} twice")
                self.structures[name] = bytes(data[start:end])
                self.order.append(name)
        if last != ENDLIB:
            raise StreamError("no ENDLIB record")

        # Allow zero padding after ENDLIB, which some writers add to fill a tape block
        if any(data[end:]):
            raise StreamError(f"{len(data) - end} bytes other than padding after ENDLIB")
        self.data = bytes(data[:end])


def describe(data, position, record, length):
    return f"{RECORD_NAMES.get(record, hex(record))} {data[position + 4:position + length][:24].hex()}"


def first_difference(data_a, data_b):
    """The first record that differs between two runs of records, as text for each side."""
    for (position_a, record_a, length_a), (position_b, record_b, length_b) in zip(each_record(data_a),
                                                                                     each_record(data_b)):
        if data_a[position_a:position_a + length_a] != data_b[position_b:position_b + length_b]:
            return describe(data_a, position_a, record_a, length_a), describe(data_b, position_b, record_b, length_b)
    return f"{len(data_a)} bytes", f"{len(data_b)} bytes"


def compare_records(path_a, path_b):
    """Compare the two streams record by record with their dates zeroed."""
    say("reading the records of both streams")
    try:
        stream_a = Stream(path_a)
        stream_b = Stream(path_b)
    except StreamError as error:
        say(f"FAIL  records: not a readable GDS stream ({error})")
        return False
    for path, stream in ((path_a, stream_a), (path_b, stream_b)):
        say(f"{path}: {stream.records} records, {len(stream.order)} structures, "
            f"{stream.dated} dated headers zeroed")
    if stream_a.data == stream_b.data:
        say(f"PASS  records: {stream_a.records} records equal with the dates zeroed")
        return True

    # Find where the streams part, structure by structure
    faults = []
    if stream_a.header != stream_b.header:
        faults.append(("library header",) + first_difference(stream_a.header, stream_b.header))
    for name in stream_a.order:
        if name not in stream_b.structures:
            faults.append((f"structure {name}", "present", "missing"))
        elif stream_a.structures[name] != stream_b.structures[name]:
            difference = first_difference(stream_a.structures[name], stream_b.structures[name])
            faults.append((f"structure {name}",) + difference)
    for name in stream_b.order:
        if name not in stream_a.structures:
            faults.append((f"structure {name}", "missing", "present"))
    if not faults:
        moved = sum(name_a != name_b for name_a, name_b in zip(stream_a.order, stream_b.order))
        faults.append(("structure order", f"{moved} structures stand elsewhere", "with equal records"))
    say(f"FAIL  records: {plural(len(faults), 'difference')} beyond the dates")
    for where, text_a, text_b in faults[:LISTED]:
        say(f"  {where}: A {text_a}, B {text_b}")
    if len(faults) > LISTED:
        say(f"  and {len(faults) - LISTED} more")
    return False


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    shapes = sum(cell.shapes(index).size() for cell in layout.each_cell() for index in layout.layer_indexes())
    tops = ", ".join(sorted(cell.name for cell in layout.top_cells()))
    say(f"{path}: {layout.cells()} cells, {len(layout.layer_indexes())} layers, {shapes} shapes, "
        f"top {tops}, unit {layout.dbu} um")
    return layout


def compare_layouts(path_a, path_b):
    """Compare the cell tree and the shapes of every cell on every layer."""
    say("reading both layouts")
    try:
        layout_a = read_layout(path_a)
        layout_b = read_layout(path_b)
    except RuntimeError as error:
        say(f"FAIL  layout: not readable ({error})")
        return False

    # Collect the differences per cell and layer
    differences = Counter()
    where = {"cell": "", "layer": ""}
    diff = db.LayoutDiff()

    def count(kind):
        def handler(*arguments):
            differences[(where["cell"], where["layer"], kind)] += 1
        return handler

    def begin_cell(cell_a, cell_b):
        where["cell"] = (cell_a or cell_b).name
        where["layer"] = ""

    def begin_layer(info, index_a, index_b):
        where["layer"] = f" layer {info.layer}/{info.datatype}"

    def whole(kind):
        def handler(*arguments):
            names = [argument.name for argument in arguments if isinstance(argument, db.Cell)]
            layers = [f"{argument.layer}/{argument.datatype}" for argument in arguments
                      if isinstance(argument, db.LayerInfo)]
            differences[(" ".join(names + layers), "", kind)] += 1
        return handler

    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    diff.on_dbu_differs = whole("database unit differs")
    diff.on_layer_in_a_only = whole("layer only in A")
    diff.on_layer_in_b_only = whole("layer only in B")
    diff.on_cell_in_a_only = whole("cell only in A")
    diff.on_cell_in_b_only = whole("cell only in B")
    diff.on_cell_name_differs = whole("cell name differs")
    diff.on_bbox_differs = count("bounding box differs")
    diff.on_per_layer_bbox_differs = count("layer bounding box differs")
    diff.on_instance_in_a_only = count("instance only in A")
    diff.on_instance_in_b_only = count("instance only in B")
    for kind in ("polygon", "path", "box", "edge", "edge_pair", "text"):
        setattr(diff, f"on_{kind}_in_a_only", count(f"{kind.replace('_', ' ')} only in A"))
        setattr(diff, f"on_{kind}_in_b_only", count(f"{kind.replace('_', ' ')} only in B"))

    # Compare in verbose mode, because the layout diff names the shapes that differ only in that mode
    say("comparing cells, instances and shapes")
    equal = diff.compare(layout_a, layout_b, db.LayoutDiff.Verbose)
    if equal and not differences:
        say(f"PASS  layout: {layout_a.cells()} cells equal in instances and shapes on every layer")
        return True
    cells = len({key[0] for key in differences})
    say(f"FAIL  layout: {plural(sum(differences.values()), 'difference')} in {plural(cells, 'cell')}")
    for (cell, layer, kind), number in sorted(differences.items())[:LISTED]:
        say(f"  {cell}{layer}: {number} {kind}")
    if len(differences) > LISTED:
        say(f"  and {len(differences) - LISTED} more")
    return False


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files as layouts and as records, ignoring dates.")
    parser.add_argument("first", help="GDS file A")
    parser.add_argument("second", help="GDS file B")
    arguments = parser.parse_args()

    start = time.time()
    say(f"A {arguments.first}")
    say(f"B {arguments.second}")
    missing = [path for path in (arguments.first, arguments.second) if not os.path.isfile(path)]
    for path in missing:
        say(f"FAIL  no file {path}")
    if missing:
        say("FAIL, nothing was compared")
        return 1

    records_equal = compare_records(arguments.first, arguments.second)
    layouts_equal = compare_layouts(arguments.first, arguments.second)

    seconds = time.time() - start
    if records_equal and layouts_equal:
        say(f"PASS, the two files differ at most in their dates ({seconds:.0f} s)")
        return 0
    failed = [name for name, passed in (("records", records_equal), ("layout", layouts_equal)) if not passed]
    say(f"FAIL, the two files differ in {' and '.join(failed)} ({seconds:.0f} s)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
