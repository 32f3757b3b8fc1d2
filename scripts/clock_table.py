"""Clock table page from the figures of clock_table.tcl and the scan chains of the netlists."""
import re
from pathlib import Path

from netlist import read_netlist
from rst_page import environment, fail, figure_matches, list_table, page_start, wrap

CORNERS = ("SS", "TT", "FF")
FUNC_CLOCKS = ("core_clk", "adc0_clk", "adc1_clk", "adc2_clk", "adc3_clk", "ring_clk")
SRAM_LEAD_PS = 60.0
# skew and insertion limits from the clock's pin, in ps
TARGETS = {"core_clk": (100.0, 600.0), "adc": (80.0, 350.0)}


# figures

def read_figures(path):
    """{(level, mode, corner): {name: value}} from the FIGURE lines."""
    figures = {}
    for match in figure_matches(path, r"FIGURE (\w+):(\w+):(\w+):(\S+) (\S+)$"):
        level, mode, corner, name, value = match.groups()
        figures.setdefault((level, mode, corner), {})[name] = value
    return figures


class Figures:
    def __init__(self, figures):
        self.figures = figures

    def get(self, level, mode, corner, name):
        try:
            return self.figures[(level, mode, corner)][name]
        except KeyError:
            fail(f"no figure {name} for {level} {mode} {corner}")

    def number(self, level, mode, corner, name):
        value = self.get(level, mode, corner, name)
        try:
            return float(value)
        except ValueError:
            fail(f"figure {name} for {level} {mode} {corner} is not a number: {value}")

    def names(self, level, mode, corner):
        return self.figures.get((level, mode, corner), {})


def count(value):
    return f"{int(value):,}"


def spread_cell(figures, level, mode, corner, prefix):
    values = [figures.number(level, mode, corner, f"{prefix}:{name}")
              for name in ("insertion_min_ps", "insertion_mean_ps", "insertion_max_ps", "skew_ps")]
    return "{:.1f} / {:.1f} / {:.1f} ({:.1f})".format(*values)


# scan chains

class Netlist:
    OUTPUTS = ("Y", "GCLK", "Q", "QN", "H", "L")

    def __init__(self, path):
        self.instances, self.aliases, self.inputs = read_netlist(path)
        self.loads = {}
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in self.OUTPUTS:
                    self.drivers[net] = (name, pin)
                elif not pin.startswith(("scan_out", "rdata", "rd_out")):
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in self.aliases.items():
            self.loads.setdefault(right, []).append((left, "assign"))
        self.domains = {}

    def clock_domain(self, net):
        """The input port that a clock net hangs from, through buffers, inverters and clock gates."""
        start = net
        for _ in range(200):
            if net in self.domains:
                break
            if net in self.inputs:
                self.domains[start] = net
                return net
            if net in self.aliases:
                net = self.aliases[net]
                continue
            if net not in self.drivers:
                raise ValueError(f"clock net {start} ends at {net}, which no cell drives")
            name, _ = self.drivers[net]
            master, pins = self.instances[name]
            if master.startswith("ICG"):
                net = pins["CLK"]
            elif master.startswith(("BUF", "INV", "CKINV", "HB")):
                net = pins["A"]
            else:
                raise ValueError(f"clock net {start} passes {master} {name}")
        else:
            raise ValueError(f"clock net {start} loops")
        self.domains[start] = self.domains[net]
        return self.domains[start]

    def next_element(self, net, end, blocks):
        """(kind, name, output net, segment) of the next scan element after net, or None at the end."""
        queue = [net]
        seen = {net}
        for current in queue:
            if current == end:
                return None
            for name, pin in self.loads.get(current, []):
                if pin == "assign":
                    continue
                master, pins = self.instances[name]
                if pin == "SI" and master.startswith("SDFH"):
                    return "flop", name, pins["QN"], self.clock_domain(pins["CLK"])
                if pin == "B1" and name.endswith("_scan_mux"):
                    flop = name[:-len("_scan_mux")]
                    flop_pins = self.instances[flop][1]
                    return "flop", flop, flop_pins["QN"], self.clock_domain(flop_pins["CLK"])
                if pin == "D" and master.startswith("DLL"):
                    return "latch", name, pins["Q"], self.clock_domain(pins["CLK"])
                if master in blocks and pin.startswith("scan_in"):
                    index = int(re.search(r"\[(\d+)\]", pin).group(1))
                    return "block", name, pins[f"scan_out[{index}]"], (master, index)
            for name, pin in self.loads.get(current, []):
                if pin == "assign":
                    following = name
                elif pin == "A" and self.instances[name][0].startswith(("BUF", "HB", "INV")):
                    following = self.instances[name][1]["Y"]
                else:
                    continue
                if following not in seen:
                    seen.add(following)
                    queue.append(following)
        raise ValueError(f"no scan element or chain end after net {net}")


def trace_chains(netlist, blocks):
    """Each chain as {'segments': [[domain, flops]], 'latches': [(name, domain, before, after)]}."""
    ports = sorted({int(name[len("scan_in["):-1]) for name in netlist.inputs if name.startswith("scan_in[")})
    chains = []
    for index in ports:
        segments = []
        latches = []
        pending = []
        net = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        for _ in range(len(netlist.instances) + 1):
            element = netlist.next_element(net, end, blocks)
            if element is None:
                break
            kind, name, net, detail = element
            if kind == "block":
                master, block_chain = detail
                chain = blocks[master]["chains"][block_chain]
                mapping = blocks[master]["domains"](name)
                inner = [[mapping[domain], flops] for domain, flops in chain["segments"]]
                inner_latches = [(f"{name}/{latch}", mapping[domain], mapping[before], mapping[after])
                                 for latch, domain, before, after in chain["latches"]]
            elif kind == "latch":
                pending.append((name, detail, segments[-1][0] if segments else ""))
                continue
            else:
                inner = [[detail, 1]]
                inner_latches = []
            for latch, domain, before in pending:
                latches.append((latch, domain, before, inner[0][0]))
            pending = []
            latches.extend(inner_latches)
            for domain, flops in inner:
                if segments and segments[-1][0] == domain:
                    segments[-1][1] += flops
                else:
                    segments.append([domain, flops])
        else:
            raise ValueError(f"chain {index} loops")
        for latch, domain, before in pending:
            latches.append((latch, domain, before, "scan_out"))
        chains.append({"index": index, "segments": segments, "latches": latches})
    return chains


def lane_domains(netlist):
    """For a lane instance of the top, its clock pins' top ports."""
    def mapping(instance):
        pins = netlist.instances[instance][1]
        return {port: netlist.clock_domain(pins[port]) for port in ("core_clk", "adc_clk", "ring_clk")}
    return mapping


def chain_rows(chains):
    rows = []
    for chain in chains:
        length = sum(flops for _, flops in chain["segments"])
        domains = ", then ".join(f"``{domain}`` {flops:,}" for domain, flops in chain["segments"])
        if chain["latches"]:
            latches = "; ".join(f"``{name}`` on ``{domain}``, ``{before}`` to ``{after}``"
                                for name, domain, before, after in chain["latches"])
        else:
            latches = "none"
        rows.append([f"``scan_in[{chain['index']}]``", f"{length:,}", domains, latches])
    return rows


# page

def structure_rows(figures, level, mode, clocks):
    rows = []
    for clock in clocks:
        names = figures.names(level, mode, "SS")
        depths = sorted((int(name.rsplit("_", 1)[1]), int(value)) for name, value in names.items()
                        if name.startswith(f"{clock}:gating_depth_"))
        if not depths:
            fail(f"no gating depth for {clock} ({level} {mode})")
        gated = ", ".join(f"{depth}: {registers:,}" for depth, registers in depths)
        sources = figures.get(level, mode, "SS", f"{clock}:sources").replace(",", ", ")
        macros = names.get(f"{clock}:macro_pins", "0")
        buffers = count(figures.number(level, mode, "SS", f"{clock}:tree_buffers"))
        gates = count(figures.number(level, mode, "SS", f"{clock}:clock_gates"))
        if level == "flat":
            buffers += " + " + count(figures.number(level, mode, "SS", f"{clock}:lane_tree_buffers"))
            gates += " + " + count(figures.number(level, mode, "SS", f"{clock}:lane_clock_gates"))
        period = figures.number(level, mode, "SS", f"{clock}:period_ps") / 1000
        rows.append([f"``{clock}``", sources, f"{period:g}",
                     count(figures.number(level, mode, "SS", f"{clock}:port:registers")), macros,
                     buffers, gates, gated])
    return rows


def shift_sentence(figures, level):
    """The count of registers without a rising edge in shift, checked against the scan_clk row."""
    registers = {int(figures.number(level, "scan", corner, "shift:registers")) for corner in CORNERS}
    unclocked = max(int(figures.number(level, "scan", corner, "shift:registers_without_rising_edge"))
                    for corner in CORNERS)
    sinks = {int(figures.number(level, "scan", corner, "scan_clk:port:registers"))
             + int(figures.names(level, "scan", corner).get("scan_clk:macro_pins", "0")) for corner in CORNERS}
    if len(registers) != 1 or registers != sinks:
        fail(f"{level} registers in shift {sorted(registers)} against scan_clk sinks {sorted(sinks)}")
    if unclocked:
        fail(f"{unclocked} {level} registers have no rising clock edge under the scan SDC")
    where = "lane's" if level == "lane" else "flat top's"
    kind = "registers" if level == "lane" else "register and SRAM clock pins"
    return (f"Under the scan SDC, {unclocked:,} of the {where} {registers.pop():,} {kind} lack a rising "
            "clock edge in OpenSTA.")


def reference_rows(figures, clocks):
    rows = []
    for clock in clocks:
        pins = [figures.get("flat", "func", corner, f"port_reference:{clock}:pin") for corner in CORNERS]
        if len(set(pins)) == 1:
            pin = f"``{pins[0]}``"
        else:
            pin = ", ".join(f"{corner}: ``{name}``" for corner, name in zip(CORNERS, pins))
        row = [f"``{clock}``", pin]
        for key in ("arrival_ps", "top_mean_ps", "flat_mean_ps"):
            row.append(" / ".join(f"{figures.number('flat', 'func', corner, f'port_reference:{clock}:{key}'):.1f}"
                                  for corner in CORNERS))
        rows.append(row)
    return rows


def insertion_rows(figures, level, mode, clock, prefix, label):
    return [label] + [spread_cell(figures, level, mode, corner, f"{clock}:{prefix}") for corner in CORNERS]


def verdict(figures, level, clock, prefix):
    limits = TARGETS["core_clk" if clock == "core_clk" else "adc"]
    worst_skew = max(figures.number(level, "func", corner, f"{clock}:{prefix}:skew_ps") for corner in CORNERS)
    worst_insertion = max(figures.number(level, "func", corner, f"{clock}:{prefix}:insertion_max_ps")
                          for corner in CORNERS)
    misses = []
    if worst_skew > limits[0]:
        misses.append(f"skew {worst_skew:.1f} ps over {limits[0]:.0f}")
    if worst_insertion > limits[1]:
        misses.append(f"insertion {worst_insertion:.1f} ps over {limits[1]:.0f}")
    return f"missed ({', '.join(misses)})" if misses else "met"


def main():
    figures_path = environment("FIGURES")
    out = Path(environment("OUT"))
    lane_netlist = environment("LANE_NETLIST")
    top_netlist = environment("TOP_NETLIST", required=False)
    lane_run = environment("LANE_RUN")
    top_run = environment("TOP_RUN", required=bool(top_netlist))
    lane_db = environment("LANE_DB", required=False)
    top_db = environment("TOP_DB", required=False)
    figures = Figures(read_figures(figures_path))

    # chains
    try:
        lane = Netlist(lane_netlist)
        lane_chains = trace_chains(lane, {})
        top_chains = []
        if top_netlist:
            top = Netlist(top_netlist)
            top_chains = trace_chains(top, {"str_lane": {"chains": lane_chains, "domains": lane_domains(top)}})
    except (ValueError, KeyError) as error:
        fail(f"scan chain trace: {error}")
    if not lane_chains or (top_netlist and not top_chains):
        fail("no scan_in ports")

    sources = [(lane_run, lane_db or lane_netlist)]
    if top_netlist:
        sources.append((top_run, top_db or top_netlist))
    runs, lines = page_start("clock_table", "Clock table", sources)
    lines += [
        "Amethyst-STR runs its core clock and the four forwarded converter clocks at 1.042 GHz (0.96 ns) "
        "and the register ring at 10 ns. In scan shift the tester drives every clock pin from one 10 ns "
        "scan clock, and the clock gates are held open by ``scan_en``. Each lane has its own tree behind "
        "each of its three clock pins, and the top adds its own trees and the feeds to the lane pins.",
        "",
        f"Every figure below was taken from {runs}. The top is timed flat, with the lane's netlist and "
        "SPEF in each lane instance. Clock figures are nominal: OCV derates are off, and each port has "
        "the SDC's ``BUFx4`` driver. Insertion is the latest rising arrival at a flop or latch, counted "
        "from the clock's port, and skew is the spread between the earliest and latest of these. "
        "Clock gates are not counted as sinks, and the SRAM clock pins are listed apart, because the "
        "SRAMs are clocked early on purpose. Each cell gives min / mean / max insertion and, in "
        "parentheses, the skew, all in ps.",
        "",
        "The scan figures are taken under the scan SDC as the sign-off reads it. It selects shift at the "
        "scan flops' SE pins and at the reset synchronizers' scan muxes and leaves the clock gates' SE "
        "and enable pins free, so both edges of ``scan_clk`` pass every gate, as they do in shift.",
        "",
    ]

    levels = [("lane", f"Lane (run {lane_run})", ("core_clk", "adc_clk", "ring_clk"))]
    if top_netlist:
        levels.append(("flat", f"Top, flat (runs {top_run} and {lane_run})", FUNC_CLOCKS))

    lines += ["Clocks", "------", ""]
    lines += ["Tree buffers include inverters and delay cells on the clock paths. At the top, buffers and "
              "gates are given as the top's own plus those inside the four lanes. The last column "
              "counts the registers behind 0, 1 or more clock gates.", ""]
    for level, title, clocks in levels:
        rows = structure_rows(figures, level, "func", clocks) + structure_rows(figures, level, "scan", ("scan_clk",))
        lines += list_table(f"{title}: clocks", ["clock", "source ports", "period (ns)", "registers",
                                                 "SRAM clock pins", "tree buffers", "clock gates",
                                                 "registers by gating depth"],
                            rows, [10, 18, 8, 9, 8, 10, 8, 14])
        lines += [shift_sentence(figures, level), ""]

    lines += ["Insertion and skew", "------------------", ""]
    lines += [f"The specification's limits are a skew of {TARGETS['core_clk'][0]:.0f} ps and an insertion of "
              f"{TARGETS['core_clk'][1]:.0f} ps for ``core_clk`` from the top pin, and "
              f"{TARGETS['adc'][0]:.0f} ps and {TARGETS['adc'][1]:.0f} ps for each forwarded clock from "
              "the lane pin, at every corner.", ""]

    rows = []
    for clock in ("core_clk", "adc_clk", "ring_clk"):
        rows.append(insertion_rows(figures, "lane", "func", clock, "port", f"``{clock}``"))
    rows.append(insertion_rows(figures, "lane", "scan", "scan_clk", "port", "``scan_clk``, every port"))
    for port in ("core_clk", "adc_clk", "ring_clk"):
        rows.append(insertion_rows(figures, "lane", "scan", "scan_clk", f"port:{port}", f"``scan_clk`` at ``{port}``"))
    lines += list_table(f"Lane from its own pins (run {lane_run})", ["clock", "SS", "TT", "FF"], rows, [25, 25, 25, 25])
    lane_verdicts = [f"``{clock}`` {verdict(figures, 'lane', clock, 'port')}" for clock in ("core_clk", "adc_clk")]
    lines += [f"Against the limits at the lane alone: {', '.join(lane_verdicts)}.", ""]

    if top_netlist:
        rows = []
        for clock in FUNC_CLOCKS:
            rows.append(insertion_rows(figures, "flat", "func", clock, "port", f"``{clock}``"))
        rows.append(insertion_rows(figures, "flat", "scan", "scan_clk", "port", "``scan_clk``, every port"))
        for port in ("core_clk", "adc0_clk", "adc1_clk", "adc2_clk", "adc3_clk", "ring_clk"):
            rows.append(insertion_rows(figures, "flat", "scan", "scan_clk", f"port:{port}",
                                       f"``scan_clk`` at ``{port}``"))
        lines += list_table(f"Top, flat from the top pins (runs {top_run} and {lane_run})",
                            ["clock", "SS", "TT", "FF"], rows, [25, 25, 25, 25])
        lines += [f"``core_clk`` from the top pin against its limits: {verdict(figures, 'flat', 'core_clk', 'port')}.", ""]

        lines += ["A lane pin has no timing node of its own in the flat netlist, so each lane is measured from "
                  "the top-side cell or port that drives its pin (named in the first column), and the wire "
                  "from there to the pin is counted into the lane.", ""]
        rows = []
        for clock in FUNC_CLOCKS:
            keys = sorted({name.rsplit(":", 1)[0] for name in figures.names("flat", "func", "SS")
                           if name.startswith(f"{clock}:lane:")})
            if not keys:
                fail(f"no lane pin figures for {clock}")
            for key in keys:
                _, _, lane_name, driver = key.split(":", 3)
                rows.append(insertion_rows(figures, "flat", "func", clock, key.split(":", 1)[1],
                                           f"``{clock}``, ``{lane_name}`` from ``{driver}``"))
        lines += list_table(f"Lanes in the top, from their pins (runs {top_run} and {lane_run})",
                            ["clock, lane and reference", "SS", "TT", "FF"], rows, [34, 22, 22, 22])
        adc_verdicts = []
        for lane_index in range(4):
            clock = f"adc{lane_index}_clk"
            key = sorted({name.rsplit(":", 1)[0].split(":", 1)[1] for name in figures.names("flat", "func", "SS")
                          if name.startswith(f"{clock}:lane:")})[0]
            adc_verdicts.append(f"``{clock}`` {verdict(figures, 'flat', clock, key)}")
        lines += [f"Forwarded clocks from the lane pins against their limits: {', '.join(adc_verdicts)}.", ""]

        lines += ["SRAM clocks", "-----------", ""]
        lines += ["Each SRAM is to be clocked at least "
                  f"{SRAM_LEAD_PS:.0f} ps at FF ahead of the earliest register in its input cone (R14), "
                  "which covers the SRAMs' flat 50 ps hold and the 10 ps hold uncertainty without hold "
                  "buffers. The lead is that register's earliest clock arrival less the SRAM's latest, so "
                  "a negative lead means the SRAM is clocked after its input registers. The SRAMs have only "
                  "a typical view, so these figures are estimates.", ""]
        srams = sorted({name.split(":")[1] for name in figures.names("flat", "func", "SS") if name.startswith("sram:")})
        if not srams:
            fail("no SRAM figures")
        rows = []
        for sram in srams:
            clocks = [f"{figures.number('flat', 'func', corner, f'sram:{sram}:clock_ps'):.1f}" for corner in CORNERS]
            leads = [figures.number("flat", "func", corner, f"sram:{sram}:lead_ps") for corner in CORNERS]
            state = "met" if leads[2] >= SRAM_LEAD_PS else "missed"
            rows.append([f"``{sram}``", " / ".join(clocks), " / ".join(f"{lead:.1f}" for lead in leads), state])
        lines += list_table(f"SRAM clock pins (runs {top_run} and {lane_run})",
                            ["SRAM", "clock at SS / TT / FF (ps)", "lead at SS / TT / FF (ps)", "R14 at FF"],
                            rows, [40, 22, 22, 16])

        lines += ["Port references", "---------------", ""]
        lines += ["The top's functional SDC times its core and ring ports against the clock arrival at a "
                  "reference register, the one nearest the mean arrival over the top's own registers at "
                  "each corner. The sign-off picks it in the top's own session, where the lanes and SRAMs "
                  "are macros and so fall outside the mean. Here it is picked the same way, over the same "
                  "registers and with the OCV derates on, as the flat timing picks it. Its arrival and the "
                  "means are nominal like the rest of this page, but each register's arrival is taken as the "
                  "SDC takes it, midway between its earliest and latest rising arrival, so these figures lie "
                  "below the latest arrivals that the insertion above is made of. The last column gives "
                  "the mean over every register of the flat top, lanes and SRAM clock pins included, for "
                  "comparison.", ""]
        lines += list_table(f"Port references in func (runs {top_run} and {lane_run})",
                            ["clock", "reference pin", "its arrival at SS / TT / FF (ps)",
                             "top registers' mean at SS / TT / FF (ps)",
                             "every register's mean at SS / TT / FF (ps)"],
                            reference_rows(figures, ("core_clk", "ring_clk")), [10, 36, 18, 18, 18])

    lines += ["Scan chains", "-----------", ""]
    lines += ["Chains were traced in the netlists from ``scan_in`` to ``scan_out`` through buffers, "
              "inverters, the reset synchronizers' scan muxes and the lockup latches, and each flop's "
              "clock domain is the clock port its clock pin hangs from, through the tree and its gates. "
              "A lockup latch is listed with its own clock and the domains before and after it. At the "
              "top a lane's chain is the lane's own, with the lane's clock pins mapped to the top ports "
              "that feed them.", ""]
    lines += list_table(f"Lane chains (run {lane_run})", ["chain", "flops", "clock domains in shift order",
                                                          "lockup latches"],
                        chain_rows(lane_chains), [12, 10, 38, 40])
    if top_netlist:
        lines += list_table(f"Top chains (runs {top_run} and {lane_run})",
                            ["chain", "flops", "clock domains in shift order", "lockup latches"],
                            chain_rows(top_chains), [12, 10, 38, 40])

    out.mkdir(parents=True, exist_ok=True)
    page = out / "clock_table.rst"
    page.write_text("\n".join(wrap(lines)).rstrip() + "\n")
    for chain in (top_chains or lane_chains):
        length = sum(flops for _, flops in chain["segments"])
        print(f"chain {chain['index']}: {length} flops, {len(chain['latches'])} lockup latches")
    print(f"wrote {page}")


if __name__ == "__main__":
    main()
