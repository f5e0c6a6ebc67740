#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sram_scale import CELLS, LOADS_PF, SLEWS_NS, arc_tables, block, lookup  # noqa: E402

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref")
OLD = "sram_1rw1r_32_256_8_sky130"
USED = "sky130_sram_1kbyte_1rw1r_32x256_8"
REFERENCE = "TT_1p8V_25C"
VIEWS = ["TT_1p8V_25C", "SS_1p8V_25C", "FF_1p8V_25C", "TT_1p7V_25C", "TT_1p9V_25C", "TT_1p8V_0C", "TT_1p8V_100C"]
# dout's delay at the tables' smallest and largest points and at the light load the used macro's outputs see
DOUT_POINTS = [("first", None, None), ("last", None, None), ("5fF", 0.005, 0.005)]
# standard-cell corner pairs (corner, against): what each isolates
CELL_PAIRS = [
    ("ss_100C_1v60", "tt_025C_1v80", "project's slow corner: process, -0.20 V, +75 C"),
    ("ff_n40C_1v95", "tt_025C_1v80", "project's fast corner: process, +0.15 V, -65 C"),
    ("tt_100C_1v80", "tt_025C_1v80", "temperature alone, 25 to 100 C (cf. TT_1p8V_100C)"),
    ("ss_100C_1v60", "ss_n40C_1v60", "temperature alone at ss, -40 to 100 C"),
    ("ss_n40C_1v60", "ss_n40C_1v76", "voltage alone at ss, 1.76 to 1.60 V (cf. TT_1p7V_25C)"),
    ("ff_n40C_1v95", "ff_n40C_1v76", "voltage alone at ff, 1.76 to 1.95 V (cf. TT_1p9V_25C)"),
    ("ss_n40C_1v76", "tt_025C_1v80", "nearest kit corner to SS_1p8V_25C: process, -0.04 V, -65 C"),
    ("ff_n40C_1v76", "tt_025C_1v80", "nearest kit corner to FF_1p8V_25C: process, -0.04 V, -65 C"),
]


class ViewError(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise ViewError(f"{path}: no such file")
    with open(path) as handle:
        text = handle.read()
    if text.count("{") != text.count("}"):
        raise ViewError(f"{path}: unbalanced braces ({text.count('{')} open, {text.count('}')} closed)")
    return text


def children(text, kind, where):
    """The groups of one kind directly inside a group's text (not inside its own children)."""
    body_start = text.index("{") + 1
    found = []
    index = body_start
    depth = 0
    pattern = re.compile(r"\b(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    while index < len(text) - 1:
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            match = pattern.match(text, index)
            if match:
                try:
                    group = block(text, match.start())
                except ValueError:
                    raise ViewError(f"{where}: group {match.group(1)}({match.group(2)}) is not closed")
                if match.group(1) == kind:
                    found.append((match.group(2).strip(), group))
                index = match.start() + len(group)
                continue
        index += 1
    return found


def attribute(text, name, where):
    match = re.search(r"\b%s\s*:\s*\"?([^\";\n]*)\"?\s*;" % name, text)
    if not match:
        raise ViewError(f"{where}: no {name}")
    return match.group(1).strip()


def floats(text, name, where):
    match = re.search(r"\b%s\s*\(\s*\"([^)]*)\"\s*\)" % name, text)
    if not match:
        raise ViewError(f"{where}: no {name}")
    words = re.sub(r"[\"\\\s,]", " ", match.group(1)).split()
    try:
        values = [float(word) for word in words]
    except ValueError:
        raise ViewError(f"{where}: {name} is not a list of numbers: {match.group(1)[:60]!r}")
    if not values:
        raise ViewError(f"{where}: {name} is empty")
    return values


class Table:
    def __init__(self, kind, text, templates, where):
        template = re.match(r"\w+\s*\(\s*\"?([^\")]*)\"?\s*\)", text).group(1).strip()
        self.where = where
        self.values = floats(text, "values", where)
        if template == "scalar":
            self.index_1, self.index_2 = [0.0], [0.0]
        else:
            if template not in templates:
                raise ViewError(f"{where}: template {template} is not defined")
            default_1, default_2 = templates[template]
            self.index_1 = floats(text, "index_1", where) if "index_1" in text else default_1
            self.index_2 = floats(text, "index_2", where) if "index_2" in text else default_2
        if len(self.values) != len(self.index_1) * len(self.index_2):
            raise ViewError(f"{where}: {len(self.values)} values for a {len(self.index_1)} x "
                            f"{len(self.index_2)} table")

    def at(self, point):
        name, one, two = point
        if name == "first":
            return self.values[0]
        if name == "last":
            return self.values[-1]
        table = "\n".join([f'index_1("{",".join(map(str, self.index_1))}")',
                           f'index_2("{",".join(map(str, self.index_2))}")',
                           f'values("{",".join(map(str, self.values))}")'])
        try:
            return lookup(table, one, two)
        except ValueError as error:
            raise ViewError(f"{self.where}: {error}")

    def flat_in_index_1(self):
        width = len(self.index_2)
        rows = [tuple(self.values[row * width:(row + 1) * width]) for row in range(len(self.index_1))]
        return len(set(rows)) == 1


def parse_view(path):
    """{key: Table} for every table of every pin's timing and internal power, plus cell figures."""
    text = read(path)
    templates = {}
    for name, group in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*(\{[^}]*\})", text):
        templates[name] = (floats(group, "index_1", f"{path}: template {name}"),
                           floats(group, "index_2", f"{path}: template {name}"))
    libraries = children("{" + text + "}", "library", path)
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    cells = children(libraries[0][1], "cell", path)
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cell groups, not one")
    cell_name, cell = cells[0]
    where = f"{os.path.basename(path)}: {cell_name}"
    view = {"cell": cell_name, "tables": {}, "pins": {}}
    view["area"] = float(attribute(cell, "area", where))
    view["leakage"] = float(attribute(cell, "cell_leakage_power", where))
    conditions = children(libraries[0][1], "operating_conditions", path)
    if not conditions:
        raise ViewError(f"{path}: no operating_conditions")
    view["conditions"] = tuple(float(attribute(conditions[0][1], name, path))
                               for name in ("process", "voltage", "temperature"))
    pins = []
    for bus_name, bus in children(cell, "bus", where):
        inner = children(bus, "pin", f"{where} bus {bus_name}")
        if len(inner) != 1:
            raise ViewError(f"{where}: bus {bus_name} holds {len(inner)} pin groups, not one")
        pins.append((bus_name, inner[0][0], bus, inner[0][1]))
    for pin_name, pin in children(cell, "pin", where):
        pins.append((pin_name, pin_name, pin, pin))
    for name, members, outer, pin in pins:
        pin_where = f"{where} pin {members}"
        view["pins"][name] = (attribute(outer, "direction", pin_where), members)
        for _, timing in children(pin, "timing", pin_where):
            kind = attribute(timing, "timing_type", pin_where + " timing")
            related = attribute(timing, "related_pin", pin_where + " timing " + kind)
            arc_where = f"{pin_where} {kind} from {related}"
            tables = {table_kind: group for table_kind in ("cell_rise", "cell_fall", "rise_transition",
                                                             "fall_transition", "rise_constraint",
                                                             "fall_constraint")
                      for _, group in children(timing, table_kind, arc_where)}
            wanted = ("cell_rise", "cell_fall") if kind in ("falling_edge", "rising_edge") else \
                ("rise_constraint", "fall_constraint")
            for table_kind in wanted:
                if table_kind not in tables:
                    raise ViewError(f"{arc_where}: no {table_kind} table of {name}")
            for table_kind, group in tables.items():
                key = (name, kind, related, table_kind)
                if key in view["tables"]:
                    raise ViewError(f"{arc_where}: {table_kind} given twice")
                view["tables"][key] = Table(table_kind, group[group.index(table_kind):], templates,
                                            f"{arc_where} {table_kind}")
        for _, power in children(pin, "internal_power", pin_where):
            when = attribute(power, "when", pin_where + " internal_power") if "when" in power else "always"
            for table_kind in ("rise_power", "fall_power"):
                groups = children(power, table_kind, f"{pin_where} internal_power {when}")
                if len(groups) != 1:
                    raise ViewError(f"{pin_where} internal_power when {when}: no {table_kind} table")
                key = (name, "internal_power", when, table_kind)
                view["tables"][key] = Table(table_kind, groups[0][1][groups[0][1].index(table_kind):],
                                            templates, f"{pin_where} internal_power {when} {table_kind}")
    if not any(key[1] == "falling_edge" or key[1] == "rising_edge" for key in view["tables"]):
        raise ViewError(f"{where}: no clock-to-output arc")
    return view


def ratio(value, reference, where):
    if reference == 0 or value == 0:
        raise ViewError(f"{where}: a zero figure ({value} against {reference}) gives no ratio")
    return value / reference


def view_path(directory, corner):
    return os.path.join(directory, f"{OLD}_{corner}.lib")


def compare_views(view_dir):
    views = {corner: parse_view(view_path(view_dir, corner)) for corner in VIEWS}
    reference = views[REFERENCE]
    for corner, view in views.items():
        missing = sorted(set(reference["tables"]) - set(view["tables"]))
        extra = sorted(set(view["tables"]) - set(reference["tables"]))
        if missing or extra:
            key = (missing or extra)[0]
            raise ViewError(f"{view_path(view_dir, corner)}: {'no' if missing else 'an extra'} {key[3]} table "
                            f"of {key[0]} ({key[1]} {key[2]}), against {REFERENCE}")
    rows = []
    for key in sorted(reference["tables"]):
        pin, kind, related, table_kind = key
        if kind in ("falling_edge", "rising_edge"):
            if table_kind not in ("cell_rise", "cell_fall"):
                continue
            for point in DOUT_POINTS:
                name = point[0] if point[1] is None else f"{point[1] * 1000:g}ps,{point[2] * 1000:g}fF"
                rows.append((f"{pin} {table_kind} {name}", key, point))
        else:
            rows.append((f"{pin} {kind.replace('_rising', '')} {related} {table_kind.split('_')[0]}", key, None))
    lines = []
    header = f"{'figure (ns; power in the view units)':36}" + "".join(f"{corner:>20}" for corner in VIEWS)
    lines.append(header)
    spread = {corner: [] for corner in VIEWS}
    for label, key, point in rows:
        cells = []
        for corner in VIEWS:
            table, base = views[corner]["tables"][key], reference["tables"][key]
            where = f"{view_path(view_dir, corner)}: {label}"
            if point is None:
                low, high = min(table.values), max(table.values)
                value = f"{low:g}" if low == high else f"{low:g}..{high:g}"
                ratios = [ratio(a, b, where) for a, b in zip(table.values, base.values)]
            else:
                value_at = table.at(point)
                value = f"{value_at:.4g}"
                ratios = [ratio(table.at(point), base.at(point), where)]
            spread[corner] += [ratio(a, b, where) for a, b in zip(table.values, base.values)]
            low, high = min(ratios), max(ratios)
            text = f"{low:.3f}" if round(low, 3) == round(high, 3) else f"{low:.3f}..{high:.3f}"
            cells.append(f"{value} x{text}")
        lines.append(f"{label:36}" + "".join(f"{cell:>20}" for cell in cells))
    for name, unit in (("leakage", "mW"), ("area", "um2")):
        cells = [f"{views[c][name]:g} x{ratio(views[c][name], reference[name], name):.3f}" for c in VIEWS]
        lines.append(f"{'cell ' + name + ' (' + unit + ')':36}" + "".join(f"{cell:>20}" for cell in cells))
    cells = ["P%g %gV %gC" % views[c]["conditions"] for c in VIEWS]
    lines.append(f"{'operating_conditions':36}" + "".join(f"{cell:>20}" for cell in cells))
    flat = all(table.flat_in_index_1() for view in views.values() for table in view["tables"].values())
    return views, lines, spread, flat


def by_kind(view, kinds, table_kinds):
    return [value for key, table in view["tables"].items() if key[1] in kinds and key[3] in table_kinds
            for value in table.values]


def summary(views, spread):
    reference = views[REFERENCE]
    lines = [f"{'view':14} {'dout delay':>12} {'setup':>12} {'hold':>12} {'clk power':>12} "
             f"{'min period':>12} {'all tables':>14}"]
    for corner in VIEWS:
        figures = []
        for kinds, table_kinds in (({"falling_edge", "rising_edge"}, {"cell_rise", "cell_fall"}),
                                   ({"setup_rising"}, {"rise_constraint", "fall_constraint"}),
                                   ({"hold_rising"}, {"rise_constraint", "fall_constraint"}),
                                   ({"internal_power"}, {"rise_power", "fall_power"}),
                                   ({"minimum_period"}, {"rise_constraint", "fall_constraint"})):
                ratios = [ratio(a, b, f"{corner} {sorted(kinds)}") for a, b in
                          zip(by_kind(views[corner], kinds, table_kinds), by_kind(reference, kinds, table_kinds))]
                if not ratios:
                    raise ViewError(f"{corner}: no {sorted(kinds)} table")
                figures.append(f"{min(ratios):.3f}" if round(min(ratios), 3) == round(max(ratios), 3)
                               else f"{min(ratios):.3f}..{max(ratios):.3f}")
        figures.append(f"{min(spread[corner]):.3f}..{max(spread[corner]):.3f}")
        lines.append(f"{corner:14}" + "".join(f"{figure:>13}" for figure in figures[:-1]) + f"{figures[-1]:>15}")
    return lines


def cell_ratios(lib_dir):
    corners = sorted({name for pair in CELL_PAIRS for name in pair[:2]})
    delays = {}
    for corner in corners:
        library = read(os.path.join(lib_dir, f"sky130_fd_sc_hd__{corner}.lib"))
        for cell, output, related in CELLS:
            try:
                tables = arc_tables(library, cell, output, related)
            except (ValueError, StopIteration) as error:
                raise ViewError(f"{lib_dir}/sky130_fd_sc_hd__{corner}.lib: {str(error) or 'no cell_rise or cell_fall'}")
            for edge, table in tables.items():
                for slew in SLEWS_NS:
                    for load in LOADS_PF:
                        try:
                            delays[(corner, cell, edge, slew, load)] = lookup(table, slew, load)
                        except ValueError as error:
                            raise ViewError(f"{corner} {cell} {edge}: {error}")
    lines = [f"{'corner / against':30} {'smallest':>9} {'largest':>9}  what it isolates, and where the largest is"]
    results = {}
    for corner, against, what in CELL_PAIRS:
        ratios = []
        for cell, _, _ in CELLS:
            for edge in ("cell_rise", "cell_fall"):
                for slew in SLEWS_NS:
                    for load in LOADS_PF:
                        ratios.append((ratio(delays[(corner, cell, edge, slew, load)],
                                             delays[(against, cell, edge, slew, load)], f"{corner} {cell}"),
                                       cell.replace("sky130_fd_sc_hd__", ""), edge, slew, load))
        low, high = min(ratios), max(ratios)
        results[(corner, against)] = (low[0], high[0])
        lines.append(f"{corner + ' / ' + against:30} {low[0]:9.3f} {high[0]:9.3f}  {what}; "
                     f"largest {high[1]} {high[2]} {high[3]} ns {high[4] * 1000:g} fF")
    return lines, results


def lef_size(path):
    read_lines = []
    if not os.path.isfile(path):
        raise ViewError(f"{path}: no such file")
    with open(path) as handle:
        for line in handle:
            read_lines.append(line)
            match = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", line)
            if match:
                return float(match.group(1)), float(match.group(2))
            if len(read_lines) > 200:
                break
    raise ViewError(f"{path}: no SIZE in its first 200 lines")


def compare_macros(old, used, old_lef, used_lef):
    lines = [f"{'':28} {OLD + ' TT':>32} {USED + ' TT':>36}"]
    old_pins = {name: spec for name, spec in old["pins"].items()}
    used_pins = {name: spec for name, spec in used["pins"].items()}
    for name in sorted(set(old_pins) | set(used_pins)):
        first = " ".join(old_pins[name]) if name in old_pins else "(none)"
        second = " ".join(used_pins[name]) if name in used_pins else "(none)"
        lines.append(f"{'pin ' + name:28} {first:>32} {second:>36}")
    for label, kinds, table_kinds in (("dout delay (ns)", {"falling_edge"}, {"cell_rise", "cell_fall"}),
                                      ("dout transition (ns)", {"falling_edge"},
                                       {"rise_transition", "fall_transition"}),
                                      ("setup (ns)", {"setup_rising"}, {"rise_constraint", "fall_constraint"}),
                                      ("hold (ns)", {"hold_rising"}, {"rise_constraint", "fall_constraint"}),
                                      ("clk internal power", {"internal_power"}, {"rise_power", "fall_power"}),
                                      ("min period (ns)", {"minimum_period"}, {"rise_constraint"}),
                                      ("min pulse width (ns)", {"min_pulse_width"}, {"rise_constraint"})):
        figures = []
        for view in (old, used):
            values = by_kind(view, kinds, table_kinds)
            if not values:
                raise ViewError(f"{view['cell']}: no {label} table")
            figures.append(f"{min(values):g}" if min(values) == max(values) else f"{min(values):g}..{max(values):g}")
        lines.append(f"{label:28} {figures[0]:>32} {figures[1]:>36}")
    sizes = [lef_size(old_lef), lef_size(used_lef)]
    lines.append(f"{'LEF size (um)':28} {'%g x %g' % sizes[0]:>32} {'%g x %g' % sizes[1]:>36}")
    lines.append(f"{'Liberty area (um2)':28} {old['area']:>32g} {used['area']:>36g}")
    lines.append(f"{'leakage (mW)':28} {old['leakage']:>32g} {used['leakage']:>36g}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view-dir", default=os.path.join(PDK, "sky130_sram_macros/lib"),
                        help=f"folder of the seven {OLD}_<corner>.lib views")
    parser.add_argument("--lib-dir", default=os.path.join(PDK, "sky130_fd_sc_hd/lib"))
    parser.add_argument("--used-lib", default=os.path.join(PDK, f"sky130_sram_macros/lib/{USED}_TT_1p8V_25C.lib"))
    parser.add_argument("--lef-dir", default=os.path.join(PDK, "sky130_sram_macros/lef"))
    arguments = parser.parse_args()
    try:
        # everything is read and checked before anything is printed
        views, lines, spread, flat = compare_views(arguments.view_dir)
        summary_lines = summary(views, spread)
        cell_lines, cell_results = cell_ratios(arguments.lib_dir)
        used = parse_view(arguments.used_lib)
        macro_lines = compare_macros(views[REFERENCE], used, os.path.join(arguments.lef_dir, f"{OLD}.lef"),
                                     os.path.join(arguments.lef_dir, f"{USED}.lef"))
        ratios = {corner: by_kind(views[corner], {"falling_edge"}, {"cell_rise"})[0] /
                  by_kind(views[REFERENCE], {"falling_edge"}, {"cell_rise"})[0] for corner in VIEWS}
    except ViewError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)

    print(f"{OLD}: each view against its own {REFERENCE} (value xratio; a range where a table's entries differ)")
    print("dout points: first = slew 1.25 ps, load 1.72 fF; last = slew 40 ps, load 27.56 fF; "
          "5ps,5fF interpolated")
    for line in lines:
        print(line)
    print(f"\nratio ranges over every entry of each kind of table "
          f"(every table flat along input slew: {'yes' if flat else 'no'})")
    for line in summary_lines:
        print(line)
    print(f"\nstandard cells ({len(CELLS)} arcs x 2 edges at slews {SLEWS_NS} ns and loads "
          f"{[load * 1000 for load in LOADS_PF]} fF, as scripts/sram_scale.py)")
    for line in cell_lines:
        print(line)
    slow_cells = cell_results[("ss_100C_1v60", "tt_025C_1v80")]
    fast_cells = cell_results[("ff_n40C_1v95", "tt_025C_1v80")]
    slow = ratios["SS_1p8V_25C"] * ratios["TT_1p8V_100C"] * ratios["TT_1p7V_25C"]
    fast = ratios["FF_1p8V_25C"] * ratios["TT_1p8V_0C"] * ratios["TT_1p9V_25C"]
    print(f"\ncomposed from the views' dout delay: SS x 100C x 1.7V = {slow:.3f} "
          f"(cells at ss_100C_1v60: {slow_cells[0]:.3f} to {slow_cells[1]:.3f}); "
          f"FF x 0C x 1.9V = {fast:.3f} (cells at ff_n40C_1v95: {fast_cells[0]:.3f} to {fast_cells[1]:.3f})")
    print(f"views alone: SS {ratios['SS_1p8V_25C']:.3f}, FF {ratios['FF_1p8V_25C']:.3f} against the project's "
          f"scales {slow_cells[1]:.3f} late and {fast_cells[0]:.3f} early")
    print(f"\n{OLD} against the used {USED}")
    for line in macro_lines:
        print(line)


if __name__ == "__main__":
    main()
