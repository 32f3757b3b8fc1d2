"""Hold closure page from the figures of hold_report.tcl."""
from pathlib import Path

from rst_page import environment, fail, figure_matches, list_table, page_start, wrap

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "scan")
CLASSES = [("converter", "converter inputs"), ("shift", "scan shift paths"),
           ("sram_pins", "SRAM pins"), ("lane_pins", "lane pins"), ("other", "other")]
HOLD_SHARE_PCT = 8.0
SDC_READ = {"lane": "the lane's",
            "top": "the top's, with the lanes' timing views",
            "flat": "the top's, read flat with the lane's exceptions under each lane"}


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
    failing = sum(int(figures.number(f"{level}:{mode}:{corner}:sdc:hold_violations"))
                  for level, _ in levels for mode in MODES for corner in CORNERS)
    lines += [
        f"Hold is {'closed' if not failing else 'timed'} at SS, TT and FF in the functional and the "
        "scan-shift mode, with the SDCs' 5% OCV "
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

    lines += ["In scan mode each level is timed under its scan SDC as the sign-off reads it. Shift is held "
              "at the scan flops' SE pins and at the reset synchronizers' scan muxes, and the clock gates' "
              "SE and enable pins are left free, so both clock edges pass every gate. The scan flops' D "
              "inputs are false paths in shift, because their next state is SI while SE is held at 1, "
              "although the Liberty keeps an unconditional hold arc on D.", ""]
    rows = []
    for level, label in levels:
        registers = {int(figures.number(f"{level}:scan:{corner}:registers")) for corner in CORNERS}
        if len(registers) != 1:
            fail(f"{level} register count differs between corners: {sorted(registers)}")
        unclocked = max(int(figures.number(f"{level}:scan:{corner}:registers_without_rising_edge"))
                        for corner in CORNERS)
        rows.append([label, SDC_READ[level], f"{registers.pop():,}", f"{unclocked:,}"])
    lines += list_table("Register clock pins in shift", ["level (run)", "scan SDC as read", "clock pins",
                                                         "without a rising edge"], rows, [24, 46, 15, 15])
    missing = [f"{row[3]} of the {row[0]}" for row in rows if row[3] != "0"]
    lines += ["The pins are those of every register that OpenSTA finds in the scan sessions above (flops, "
              "latches and SRAMs, clock gates left out), counted at each corner. "
              + ("Every one of them gets a rising edge, so the scan rows time hold into every register."
                 if not missing else
                 f"The scan rows time no hold path into the pins without a rising edge ({', '.join(missing)})."),
              ""]

    if top:
        lines += ["The worst flat paths of each mode, at the corner where the mode is worst, are these. A "
                  "start named by a clock port is a path launched straight from the clock tree, and the "
                  "start otherwise is the first pin after the clock network.", ""]
        for mode in MODES:
            corner = worst_corner(figures, "flat", mode, "sdc")
            lines += list_table(f"Worst flat hold paths, {mode} at {corner}", ["slack (ps)", "endpoint", "start"],
                                worst_rows(figures, f"flat:{mode}:{corner}:sdc"), [12, 50, 38])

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
