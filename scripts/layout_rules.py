#!/usr/bin/env python3
"""Whole-die layout check of two rule classes on a GDS of the block (run with a Python that has the
klayout module, such as $PYTHON_EXE).

- Cuts: every V1 to V8 cut lies inside the metal below and the metal above it (rules V1.AUX.1 to
  V8.AUX.1 of the ASAP7 design rule manual, sections 3.12 to 3.19).
- Feature length: no M8 or M9 edge shorter than 40 nm (M8-M9 rule L.1).
- Gaps at short edges: the tip-to-side and tip-to-tip spacings of M1, M2 and M3 (M1-M3 rules S.2 to
  S.5) and of M8 and M9 (M8-M9 rules S.2 and S.3). An edge is short at 36 nm or less on M1 to M3 and
  under 80 nm on M8 and M9; gaps are measured between facing edges (projection metric), on every
  polygon of the whole die, after the layer is merged. A gap that lies wholly inside one of the kit's
  cells is the kit's own layout: it is printed apart and not counted.

Sign-off's DRC reads a sample of windows on a die of this size, and its deck's tip-to-side rules
leave out every gap whose long edge is at least the rule's edge length; this check stands in for
those two gaps of its own. It prints one line for each rule, PASS or FAIL with the count, the
smallest gap and up to five places, then LAYOUT RULES PASSED or LAYOUT RULES FAILED. It exits 1 on a
failed rule and 2 when it can't run (no file, no top cell, no shape on a layer that must have some).

Run by KLayout as a DRC script (klayout -b -r layout_rules.py -rd input=GDS -rd top_cell=TOP
-rd report=LYRDB), as sign-off's drc does with the entries of decks.own, it also writes each rule as a
category of a report database, with a marker for each gap, cut or edge that breaks it; it then raises
an error instead of exiting 2 when it can't run, so that no report is written.
"""
import argparse
import sys

try:
    import klayout.db as db
    import klayout.rdb as rdb
except ImportError as error:
    print(f"ERROR layout_rules: the klayout module can't be imported ({error})")
    sys.exit(2)

# GDS layer numbers of the platform's stream layer map.
METAL = {1: 19, 2: 20, 3: 30, 4: 40, 5: 50, 6: 60, 7: 70, 8: 80, 9: 90}
CUT = {1: 21, 2: 25, 3: 35, 4: 45, 5: 55, 6: 65, 7: 75, 8: 85}
PIN_DATATYPE = 251

# Gaps at short edges: M1-M3 rules S.2 to S.5 and M8-M9 rules S.2 and S.3.
LOWER = (1, 2, 3)
UPPER = (8, 9)


def region(layout, cell, layer, datatypes):
    result = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            result += db.Region(cell.begin_shapes_rec(index))
    result.merge()
    return result


def places(pairs, dbu, limit=5):
    found = []
    for pair in pairs.each():
        box = pair.bbox()
        found.append(f"({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f})")
        if len(found) == limit:
            break
    return ", ".join(found)


def smallest(pairs, dbu):
    return min(pair.distance() for pair in pairs.each()) * dbu * 1000.0


class Report:
    """Prints one line for each rule; with a report database, adds each rule as a category and each
    marker as an item of it."""

    def __init__(self, database=None, top=None, dbu=None):
        self.failed = 0
        self.database = database
        self.dbu = dbu
        if database is not None:
            self.top = database.create_cell(top).rdb_id()

    def markers(self, name, text, shapes):
        if self.database is None:
            return
        category = self.database.create_category(name)
        category.description = text
        for shape in shapes.each():
            item = self.database.create_item(self.top, category.rdb_id())
            item.add_value(shape.to_dtype(self.dbu))

    def rule(self, name, text, pairs, total, dbu):
        self.markers(name, text, pairs)
        count = pairs.count()
        if count == 0:
            print(f"PASS {name}: {text}: 0 in {total}")
            return
        self.failed += 1
        print(f"FAIL {name}: {text}: {count} in {total}, smallest {smallest(pairs, dbu):.1f} nm, "
              f"at {places(pairs, dbu)} um")

    def cuts(self, name, text, outside, total, dbu):
        self.markers(name, text, outside)
        count = outside.count()
        if count == 0:
            print(f"PASS {name}: {text}: 0 of {total} cuts outside")
            return
        self.failed += 1
        where = []
        for polygon in outside.each():
            centre = polygon.bbox().center()
            where.append(f"({centre.x * dbu:.3f}, {centre.y * dbu:.3f})")
            if len(where) == 5:
                break
        print(f"FAIL {name}: {text}: {count} of {total} cuts outside, at {', '.join(where)} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="lilyturf_fec")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    return check(args.gds, args.top, args.threads)


def check(gds, top, threads, database=None):
    """Runs every rule on the top cell of a GDS: 0 when all hold, 1 when one fails, 2 when it can't run."""
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        print(f"ERROR layout_rules: {gds} can't be read ({error})")
        return 2
    cell = layout.cell(top)
    if cell is None:
        print(f"ERROR layout_rules: no cell {top} in {gds}")
        return 2
    dbu = layout.dbu
    nm = lambda value: int(round(value / 1000.0 / dbu))
    report = Report(database, top, dbu)

    metals = {}
    for number, layer in METAL.items():
        metals[number] = region(layout, cell, layer, (0, PIN_DATATYPE))
        metals[number].threads = threads
    for number in (1, 2, 3, 8, 9):
        if metals[number].is_empty():
            print(f"ERROR layout_rules: no shape on M{number} in {gds}")
            return 2

    # CUTS IN THEIR METALS
    for number, layer in CUT.items():
        cuts = region(layout, cell, layer, (0,))
        if cuts.is_empty():
            report.markers(f"V{number}.AUX.1", f"V{number} inside M{number} and M{number + 1}", cuts)
            print(f"PASS V{number}.AUX.1: V{number} inside M{number} and M{number + 1}: no V{number} cut")
            continue
        outside = (cuts - metals[number]) + (cuts - metals[number + 1])
        outside.merge()
        total = cuts.count()
        report.cuts(f"V{number}.AUX.1", f"V{number} inside M{number} and M{number + 1}", outside, total, dbu)

    # GAPS AT SHORT EDGES
    # A gap that lies wholly inside one of the kit's cells (any cell below the top) is the kit's own
    # layout and is counted apart: each rule runs on every cell by itself too, and a gap of the whole
    # die that matches one of those is left out of the rule's count.
    projection = db.Metrics.Projection

    def lower_rules(short_limit):
        def split(region):
            edges = region.edges()
            short = edges.with_length(0, short_limit + 1, False)
            return (edges, short, short.with_length(nm(24), short_limit + 1, False),
                    short.with_length(0, nm(24), False))
        return [
            ("S.2", "tip-to-side gap >= 25 nm", lambda r: (lambda e, s, m, n: s.separation_check(
                e.with_length(short_limit + 1, None, False), nm(25), False, projection))(*split(r))),
            ("S.3", "tip-to-tip gap >= 27 nm, both edges 24-36 nm", lambda r: (lambda e, s, m, n:
                m.space_check(nm(27), False, projection))(*split(r))),
            ("S.4", "tip-to-tip gap >= 31 nm, both edges under 24 nm", lambda r: (lambda e, s, m, n:
                n.space_check(nm(31), False, projection))(*split(r))),
            ("S.5", "tip-to-tip gap >= 31 nm, one edge 24-36 nm and one under 24 nm",
                lambda r: (lambda e, s, m, n: m.separation_check(n, nm(31), False, projection))(*split(r))),
        ]

    def upper_rules(short_limit):
        return [
            ("S.2", "tip-to-side gap >= 43 nm", lambda r: r.edges().with_length(0, short_limit, False)
                .separation_check(r.edges().with_length(short_limit, None, False), nm(43), False, projection)),
            ("S.3", "tip-to-tip gap >= 46 nm", lambda r: r.edges().with_length(0, short_limit, False)
                .space_check(nm(46), False, projection)),
        ]

    scratch = layout.insert_layer(db.LayerInfo())
    children = [layout.cell(index) for index in cell.called_cells()]
    for number, rules, short_limit in [(n, lower_rules, nm(36)) for n in LOWER] + \
                                      [(n, upper_rules, nm(80)) for n in UPPER]:
        short_count = metals[number].edges().with_length(0, short_limit + (1 if number in LOWER else 0),
                                                         False).count()
        for rule, text, check in rules(short_limit):
            pairs = check(metals[number])
            layout.clear_layer(scratch)
            for child in children:
                local = region(layout, child, METAL[number], (0, PIN_DATATYPE))
                if not local.is_empty():
                    child.shapes(scratch).insert(check(local).polygons(1))
            kit = db.Region(cell.begin_shapes_rec(scratch))
            reported = pairs.not_inside(kit) if not kit.is_empty() else pairs
            inside_kit = pairs.count() - reported.count()
            total = f"{short_count} short edges"
            if inside_kit:
                total += f" ({inside_kit} more inside the kit's cells, not counted)"
            report.rule(f"M{number}.{rule}", text, reported, total, dbu)
    layout.delete_layer(scratch)

    # FEATURE LENGTH
    for number in UPPER:
        edges = metals[number].edges()
        tiny = edges.with_length(0, nm(40), False)
        report.markers(f"M{number}.L.1", "edges >= 40 nm", tiny)
        count = tiny.count()
        if count == 0:
            print(f"PASS M{number}.L.1: edges >= 40 nm: 0 of {edges.count()} edges shorter")
        else:
            report.failed += 1
            where = []
            for edge in tiny.each():
                where.append(f"({edge.bbox().center().x * dbu:.3f}, {edge.bbox().center().y * dbu:.3f})")
                if len(where) == 5:
                    break
            shortest = min(edge.length() for edge in tiny.each()) * dbu * 1000.0
            print(f"FAIL M{number}.L.1: edges >= 40 nm: {count} of {edges.count()} edges shorter, "
                  f"shortest {shortest:.1f} nm, at {', '.join(where)} um")

    if report.failed:
        print(f"LAYOUT RULES FAILED: {report.failed} rules")
        return 1
    print("LAYOUT RULES PASSED")
    return 0


def deck(gds, top, path):
    """As a KLayout DRC script: the same rules on the whole die, written to a report database. Sign-off
    gives such a script one thread; the rules run on four."""
    database = rdb.ReportDatabase("layout_rules")
    database.top_cell_name = top
    database.description = "Whole-die check: cuts in their metals, M8/M9 feature length, gaps at short edges"
    status = check(gds, top, 4, database)
    if status == 2:
        raise RuntimeError("layout_rules can't run; no report written")
    database.save(path)
    print(f"layout_rules: report in {path}")


if "input" in globals() and "report" in globals():
    # Run by KLayout with -rd input=GDS -rd report=LYRDB (and top_cell=TOP).
    deck(str(globals()["input"]), str(globals().get("top_cell", "lilyturf_fec")), str(globals()["report"]))
elif __name__ == "__main__":
    sys.exit(main())
