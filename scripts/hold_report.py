"""Hold closure page from the figures of hold_report.tcl."""
from pathlib import Path

from rst_page import environment, fail, figure_matches, list_table, page_start, wrap

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "scan")
CLASSES = [("converter", "converter inputs"), ("shift", "scan shift paths"),
           ("sram_pins", "SRAM pins"), ("lane_pins", "lane pins"), ("other", "other")]
HOLD_SHARE_PCT = 8.0


def read_figures(path):
    return {match.group(1): match.group(2) for match in figure_matches(path, r"FIGURE (\S+) (\S+)$")}


class Figures:
    def __init__(self, figures):
        self.figures = figures

    def get(self, name):
        if name not in self.figures:
            fail(f"no figure {name}")
        return self.figures[name]

    def number(self, name):
        value = self.get(name)
        try:
            return float(value)
        except ValueError:
            fail(f"figure {name} is not a number: {value}")


def slack_cell(figures, prefix):
    slack = figures.number(f"{prefix}:hold_slack_ps")
    violations = int(figures.number(f"{prefix}:hold_violations"))
    return f"{slack:+.1f} ({violations:,})"


def worst_rows(figures, prefix):
    rows = []
    for rank in range(1, 6):
        name = f"{prefix}:worst_{rank}"
        if name not in figures.figures:
            break
        slack, endpoint, start = figures.get(name).split(",", 2)
        rows.append([f"{float(slack):+.1f}", f"``{endpoint}``", f"``{start}``"])
    if not rows:
        fail(f"no worst paths for {prefix}")
    return rows


def worst_corner(figures, level, mode, prefix):
    return min(CORNERS, key=lambda corner: figures.number(f"{level}:{mode}:{corner}:{prefix}:hold_slack_ps"))


def main():
    figures = Figures(read_figures(environment("FIGURES")))
    out = Path(environment("OUT"))
    lane_run = environment("LANE_RUN")
    top = bool(environment("TOP_NETLIST", required=False))
    top_run = environment("TOP_RUN", required=top)
    lane_db = environment("LANE_DB")
    top_db = environment("TOP_DB", required=top)

    levels = [("lane", f"lane ({lane_run})")]
    if top:
        levels += [("top", f"top ({top_run})"), ("flat", f"flat ({top_run}, {lane_run})")]

    # the sdc figures of the lane and flat sessions are flat_timing.tcl's own
    for level, _ in levels:
        if level == "top":
            continue
        for mode in MODES:
            for corner in CORNERS:
                ours = figures.number(f"{level}:{mode}:{corner}:sdc:hold_slack_ps")
                theirs = figures.number(f"{level}:{mode}:{corner}:flat_timing_hold_{mode}_{corner}_slack_ps")
                if abs(ours - theirs) > 0.05:
                    fail(f"{level} {mode} {corner}: hold slack {ours} ps against flat_timing.tcl's {theirs} ps")

    sources = [(lane_run, lane_db)]
    if top:
        sources.append((top_run, top_db))
    runs, lines = page_start("hold_report", "Hold closure", sources)
    lines += [
        "Hold is closed at SS, TT and FF in the functional and the scan-shift mode, with the SDCs' 5% OCV "
        "on cells and nets, a hold uncertainty of 10 ps and a 10% derate on the SRAMs, whose only view is "
        "typical. Each level is timed on its own extracted netlist and SPEF: the lane alone with its own "
        "SDC, and the top alone over the lane's timing views. The flat figures time the top with the lane's "
        "netlist and SPEF in each instance, as ``flat_timing.tcl`` does, with the lane SDC's crossing "
        "exceptions applied again under each lane.",
        "",
        f"Every figure below was taken from {runs}.",
        "",
    ]

    lines += ["Slack by level, mode and corner", "-------------------------------", ""]
    lines += ["Each cell gives the worst hold slack in ps and, in parentheses, the number of endpoints "
              "with negative hold slack.", ""]
    rows = []
    for level, label in levels:
        for mode in MODES:
            rows.append([label, mode] + [slack_cell(figures, f"{level}:{mode}:{corner}:sdc") for corner in CORNERS])
    lines += list_table("Hold slack", ["level (run)", "mode", "SS", "TT", "FF"], rows, [28, 9, 21, 21, 21])

    # The lane and flat scan rows time the shift endpoints that flat_timing.tcl chooses, and the
    # top's row every endpoint, so the D-input misses are counted apart and said where they fall.
    shares = []
    for level, label in levels:
        corner = worst_corner(figures, level, "scan", "sdc")
        data = int(figures.number(f"{level}:scan:{corner}:sdc:data_pin_violations"))
        where = "counted in its row" if level == "top" else "outside its row"
        shares.append(f"{data:,} at {corner} for the {level} ({where})")
    lines += ["In scan mode the lane and flat rows time the shift endpoints that ``flat_timing.tcl`` "
              "chooses, and the top's row every endpoint. The Liberty also checks hold at the scan flops' "
              "D inputs, with an unconditional arc beside the ones conditioned on SE low, which stays "
              "active while SE is held at 1, although shift captures SI and not D. Counted apart, hold "
              f"misses on D inputs number {', '.join(shares[:-1])}{' and ' if len(shares) > 1 else ''}{shares[-1]}. "
              "These are paths that shift never makes, and the shift paths proper are timed in the next "
              "section.", ""]

    if top:
        lines += ["The worst flat paths of each mode, at the corner where the mode is worst, are these. A "
                  "start named by a clock port is a path launched straight from the clock tree, and the "
                  "start otherwise is the first pin after the clock network.", ""]
        for mode in MODES:
            corner = worst_corner(figures, "flat", mode, "sdc")
            lines += list_table(f"Worst flat hold paths, {mode} at {corner}", ["slack (ps)", "endpoint", "start"],
                                worst_rows(figures, f"flat:{mode}:{corner}:sdc"), [12, 50, 38])

    lines += ["Shift paths into gated registers", "--------------------------------", ""]
    lines += [
        "Under the scan SDC, ``scan_en`` holds the SE pin of every clock gate at 1. OpenSTA then takes the "
        "gate's conditional falling arc from CLK to GCLK and drops its unconditional rising arc, so the "
        "registers behind a gate get no rising edge and no shift path into them is timed. The scan rows "
        "above therefore cover the ungated registers only.",
        "",
        "To time the rest, the case is moved from ``scan_en`` to the SE pins of the scan flops, which "
        "selects shift as before and leaves the gates' SE unknown, so both edges pass. ``scan_en`` itself "
        "is not timed, because it is held through shift. Only the shift endpoints are counted: the scan "
        "inputs of the flops, the D pins of the lockup latches and reset synchronizers, ``scan_out`` and, "
        "at the top alone, the lanes' ``scan_in`` pins.",
        "",
    ]
    rows = []
    for level, label in levels:
        unclocked = int(figures.number(f"{level}:scan:SS:registers_without_rising_edge"))
        endpoints = int(figures.number(f"{level}:scan:SS:shift_endpoints"))
        rows.append([label, f"{unclocked:,}", f"{endpoints:,}"]
                    + [slack_cell(figures, f"{level}:scan:{corner}:gates_open") for corner in CORNERS])
    lines += list_table("Shift hold with the gates passing both edges",
                        ["level (run)", "registers without a rising edge under the SDC", "shift endpoints",
                         "SS", "TT", "FF"], rows, [20, 18, 12, 16, 16, 16])
    for level, label in levels:
        corner = worst_corner(figures, level, "scan", "gates_open")
        lines += list_table(f"Worst shift paths, {label} at {corner}", ["slack (ps)", "endpoint", "start"],
                            worst_rows(figures, f"{level}:scan:{corner}:gates_open"), [12, 50, 38])

    lines += ["Hold buffers", "------------", ""]
    lines += [
        f"Hold buffers may take at most {HOLD_SHARE_PCT:.0f}% of the standard-cell area of each level. A hold "
        "buffer is an HB delay cell or a buffer that ``repair_timing -hold`` named ``hold<N>``, as "
        "``hold_buffer_share.tcl`` counts them, and taps, fill and decap count in neither area. Each "
        "buffer is classed by the run of buffers it sits in: converter inputs when the run starts at a "
        "converter data port, scan shift when it ends on a scan input (a flop's SI, a reset "
        "synchronizer's scan mux, a lockup latch, a lane's ``scan_in`` or ``scan_out``), SRAM or lane "
        "pins when it starts at or ends on one, and other for the rest, which are functional paths "
        "between registers. "
        "The design column is the top with its four lanes.",
        "",
    ]
    buffer_levels = [("lane", f"lane ({lane_run})")]
    if top:
        buffer_levels.append(("top", f"top ({top_run})"))
    areas = {level: figures.number(f"{level}:buffers:cell_area_um2") for level, _ in buffer_levels}
    if top:
        areas["design"] = areas["top"] + 4 * areas["lane"]

    def level_values(level, key):
        if level == "design":
            return tuple(level_values("top", key)[i] + 4 * level_values("lane", key)[i] for i in range(2))
        return (figures.number(f"{level}:buffers:{key}:cells"), figures.number(f"{level}:buffers:{key}:area_um2"))

    columns = [level for level, _ in buffer_levels] + (["design"] if top else [])
    rows = []
    totals = {level: [0.0, 0.0] for level in columns}
    for key, label in CLASSES:
        row = [label]
        for level in columns:
            cells, area = level_values(level, key)
            totals[level][0] += cells
            totals[level][1] += area
            row.append(f"{int(cells):,}, {area:.2f} um2, {100 * area / areas[level]:.2f}%")
        rows.append(row)
    rows.append(["all hold buffers"] + [f"{int(totals[level][0]):,}, {totals[level][1]:.2f} um2, "
                                        f"{100 * totals[level][1] / areas[level]:.2f}%" for level in columns])
    rows.append(["standard-cell area"] + [f"{areas[level]:,.2f} um2" for level in columns])
    headers = {"lane": f"lane ({lane_run})", "top": f"top ({top_run})", "design": "design"}
    lines += list_table("Hold buffers: cells, area and share of the level's standard-cell area",
                        ["class"] + [headers[level] for level in columns], rows,
                        [22] + [78 // len(columns)] * len(columns))
    over = [level for level in columns if 100 * totals[level][1] / areas[level] > HOLD_SHARE_PCT]
    lines += [("Every level stays within the share." if not over else
               f"Over the share: {', '.join(over)}."), ""]

    out.mkdir(parents=True, exist_ok=True)
    page = out / "hold_closure.rst"
    page.write_text("\n".join(wrap(lines)).rstrip() + "\n")
    print(f"wrote {page}")


if __name__ == "__main__":
    main()
