#!/usr/bin/env python3
"""Hand-off model figures for doc/integration.rst

Reads the three Liberty models that make views writes (gaillac_rtr_ss.lib,
_tt.lib and _ff.lib in the folder given) and prints the reStructuredText
table of the section "Hand-off views" in doc/integration.rst: each figure is
the larger of the rising and falling values, a delay at an output load of
5 fF (linear between the table's points), and the insertion delay that of a
rising clk. It stops with an error when a model, a pin or an arc is missing.

Usage: scripts/views_figures.py build/views
"""

import re
import sys
from pathlib import Path

LOAD_FF = 5.0
CORNERS = ("ss", "tt", "ff")


def pin_block(text, pin):
    """The text of one pin's group"""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"views_figures: pin {pin} is not in the model")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    raise SystemExit(f"views_figures: pin {pin} has no end")


def arcs(block):
    """Each timing group of a pin: (related pin, timing type, its text)"""
    found = []
    for match in re.finditer(r"timing\(\)\s*\{", block):
        depth = 0
        for index in range(match.end() - 1, len(block)):
            if block[index] == "{":
                depth += 1
            elif block[index] == "}":
                depth -= 1
                if depth == 0:
                    body = block[match.end():index]
                    break
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        found.append((related.group(1) if related else None, kind.group(1), body))
    return found


def table_value(body, name):
    """A table of the arc at the 5 fF load (or its scalar value)"""
    match = re.search(name + r"\((\w+)\)\s*\{(.*?)\}", body, re.S)
    if not match:
        raise SystemExit(f"views_figures: no {name} table")
    values = [float(v) for v in re.search(r'values\("([^"]+)"\)', match.group(2)).group(1).split(",")]
    if match.group(1) == "scalar":
        return values[0]
    index = re.search(r'index_1\("([^"]+)"\)', match.group(2))
    if not index:
        raise SystemExit(f"views_figures: {name} table without index_1")
    loads = [float(v) for v in index.group(1).split(",")]
    if len(loads) != len(values) or not loads[0] <= LOAD_FF <= loads[-1]:
        raise SystemExit(f"views_figures: {name} table does not span {LOAD_FF} fF")
    for low in range(len(loads) - 1):
        if loads[low] <= LOAD_FF <= loads[low + 1]:
            share = (LOAD_FF - loads[low]) / (loads[low + 1] - loads[low])
            return values[low] + share * (values[low + 1] - values[low])
    raise SystemExit(f"views_figures: {name} table has no point for {LOAD_FF} fF")


def arc_value(text, pin, related, kind, tables):
    """The larger of an arc's tables"""
    chosen = [body for rel, typ, body in arcs(pin_block(text, pin)) if rel == related and typ == kind]
    if len(chosen) != 1:
        raise SystemExit(f"views_figures: {len(chosen)} arcs {kind} from {related} at {pin}")
    return max(table_value(chosen[0], name) for name in tables)


def insertion(text):
    """Least and greatest insertion delay of a rising clk"""
    block = pin_block(text, "clk")
    least = [body for _, typ, body in arcs(block) if typ == "min_clock_tree_path"]
    most = [body for _, typ, body in arcs(block) if typ == "max_clock_tree_path"]
    if len(least) != 1 or len(most) != 1:
        raise SystemExit("views_figures: clk has no single pair of clock tree arcs")
    return f"{table_value(least[0], 'cell_rise'):.1f} to {table_value(most[0], 'cell_rise'):.1f}"


ROWS = (
    ("``clk`` insertion delay, least to greatest", insertion),
    ("``tx0_flit[0]`` clock-to-output",
     lambda t: arc_value(t, "tx0_flit[0]", "clk", "rising_edge", ("cell_rise", "cell_fall"))),
    ("``rx0_flit[0]`` setup",
     lambda t: arc_value(t, "rx0_flit[0]", "clk", "setup_rising", ("rise_constraint", "fall_constraint"))),
    ("``rx0_flit[0]`` hold",
     lambda t: arc_value(t, "rx0_flit[0]", "clk", "hold_rising", ("rise_constraint", "fall_constraint"))),
    ("``axi_rdata[0]`` clock-to-output",
     lambda t: arc_value(t, "axi_rdata[0]", "clk", "rising_edge", ("cell_rise", "cell_fall"))),
    ("``axi_rst_n`` to ``axi_bvalid``",
     lambda t: arc_value(t, "axi_bvalid", "axi_rst_n", "combinational", ("cell_rise", "cell_fall"))),
    ("``rst_n`` to ``vault_in_ready``, the later bit",
     lambda t: max(arc_value(t, f"vault_in_ready[{bit}]", "rst_n", "combinational", ("cell_rise", "cell_fall"))
                   for bit in (0, 1))),
)


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    folder = Path(sys.argv[1])
    texts = {}
    for corner in CORNERS:
        path = folder / f"gaillac_rtr_{corner}.lib"
        if not path.is_file():
            raise SystemExit(f"views_figures: {path} is missing")
        texts[corner] = path.read_text()
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 40 20 20 20", "",
             "   * - Arc (ps)", "     - SS", "     - TT", "     - FF"]
    for label, measure in ROWS:
        lines.append(f"   * - {label}")
        for corner in CORNERS:
            value = measure(texts[corner])
            lines.append(f"     - {value if isinstance(value, str) else f'{value:.1f}'}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
