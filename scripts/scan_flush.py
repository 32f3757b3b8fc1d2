"""Scan shift through every chain of a level, in Icarus on the gate-level netlists."""
import os
import random
import re
import subprocess
import sys
from pathlib import Path

from netlist import read_netlist

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
EXTRA_CLOCKS = 64


def fail(reason):
    print(f"FAIL: {reason}")
    sys.exit(1)


def loads_of(instances, aliases):
    """For each net, the input pins it drives."""
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in ("QN", "Q", "Y", "GCLK", "H", "L") and not pin.startswith(("scan_out", "rdata", "rd_out")):
                loads.setdefault(net, []).append((name, pin))
    for left, right in aliases.items():
        loads.setdefault(right, []).append((left, "assign"))
    return loads


def next_element(instances, loads, net, end, blocks):
    """The next scan element after net, searched breadth-first through buffers and inverters."""
    queue = [(net, 0)]
    seen = {net}
    for current, inversions in queue:
        if current == end:
            return None, 0, inversions
        for name, pin in loads.get(current, []):
            if pin == "assign":
                continue
            master, pins = instances[name]
            if pin == "SI" and master.startswith("SDFH"):
                return pins["QN"], 1, inversions + 1
            if pin == "B1" and name.endswith("_scan_mux"):
                return instances[name[:-len("_scan_mux")]][1]["QN"], 1, inversions + 1
            if pin == "D" and master.startswith("DLL"):
                return pins["Q"], 0, inversions
            if master in blocks and pin.startswith("scan_in"):
                index = int(re.search(r"\[(\d+)\]", pin).group(1))
                length, inverted = blocks[master][index]
                return pins[f"scan_out[{index}]"], length, inversions + inverted
        for name, pin in loads.get(current, []):
            if pin == "assign":
                following = (name, inversions)
            elif pin == "A" and instances[name][0].startswith(("BUF", "HB", "INV")):
                following = (instances[name][1]["Y"], inversions + instances[name][0].startswith("INV"))
            else:
                continue
            if following[0] not in seen:
                seen.add(following[0])
                queue.append(following)
    raise ValueError(f"no scan element or chain end after net {net}")


def trace(instances, aliases, start, end, blocks):
    """Flop count and inversion of the chain from net start to net end."""
    loads = loads_of(instances, aliases)
    net = start
    flops = 0
    inversions = 0
    for _ in range(len(instances) + 1):
        net, length, inverted = next_element(instances, loads, net, end, blocks)
        flops += length
        inversions += inverted
        if net is None:
            return flops, inversions % 2
    raise ValueError(f"chain from {start} loops")


def chains_of(path, blocks):
    instances, aliases, _ = read_netlist(path)
    ports = sorted({int(m) for m in re.findall(r"scan_in\[(\d+)\]", Path(path).read_text())})
    return [trace(instances, aliases, f"scan_in[{i}]", f"scan_out[{i}]", blocks) for i in ports]


build = Path(os.environ.get("OUT", "build/targets/scan"))
lane_netlist = os.environ.get("LANE_NETLIST", "")
top_netlist = os.environ.get("TOP_NETLIST", "")
for path in [lane_netlist] + ([top_netlist] if top_netlist else []):
    if not Path(path).is_file():
        fail(f"cannot read netlist '{path}'")

# chains from the netlists
try:
    lane_chains = chains_of(lane_netlist, {})
    chains = chains_of(top_netlist, {"str_lane": lane_chains}) if top_netlist else lane_chains
except (ValueError, KeyError) as error:
    fail(f"scan chain trace: {error}")
if not chains:
    fail("no scan_in ports")
design = "amethyst_str" if top_netlist else "str_lane"
for index, (length, inverted) in enumerate(chains):
    print(f"chain {index}: {length} flops, {'inverting' if inverted else 'not inverting'}")

# cell models
# The kit ships RVT models only, so LVT and SLVT copies are made under their own names. Flop and
# latch outputs get 20 ps in every copy: with zero-delay models a flop on a deeper branch of the
# clock tree would take its predecessor's new value at the same edge.
build.mkdir(parents=True, exist_ok=True)
models = [str(KIT / "verilog/stdcell/empty.v")]
for vt in ("R", "L", "SL"):
    copy = build / f"cells_{vt}.v"
    with copy.open("w") as out:
        for name in CELL_FILES:
            text = (KIT / "verilog/stdcell" / name).read_text()
            text = re.sub(r"\bbuf \((QN?),", r"buf #(0.02) (\1,", text)
            if vt != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
                text = text.replace("altos_", f"altos_{vt}_")
            out.write(text)
    models.append(str(copy))
if top_netlist:
    # The SRAMs are on no chain, so the table's port-only model serves.
    models += ["tb/models/fakeregfile_64x64.sv", str(KIT / "verilog/fakeram7_256x32.sv")]

# bench
# Every clock pin takes the scan clock, resets are held inactive and the pattern is random.
clocks = ["core_clk", "ring_clk"] + ([f"adc{l}_clk" for l in range(4)] if top_netlist else ["adc_clk"])
resets = ["core_rst_n", "ring_rst_n"] + ([f"adc{l}_rst_n" for l in range(4)] if top_netlist else ["adc_rst_n"])
shift = max(length for length, _ in chains) + EXTRA_CLOCKS
random.seed(7)
pattern = [[random.getrandbits(1) for _ in range(shift)] for _ in chains]
with (build / "patterns.hex").open("w") as out:
    for cycle in range(shift):
        word = sum(pattern[c][cycle] << c for c in range(len(chains)))
        out.write(f"{word:x}\n")
width = len(chains)
connections = ",\n".join(
    [f"    .{clock}(clk)" for clock in clocks] + [f"    .{reset}(1'b1)" for reset in resets]
    + ["    .scan_en(1'b1)", "    .scan_in(scan_in)", "    .scan_out(scan_out)"])
(build / "scan_flush_tb.v").write_text(f"""`timescale 1ns/10ps
module scan_flush_tb;
  reg clk = 1'b0;
  reg [{width - 1}:0] scan_in = 0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] patterns [0:{shift - 1}];
  integer cycle;
  {design} dut (
{connections}
  );
  always #5 clk = ~clk;
  initial begin
    $readmemh("{build / 'patterns.hex'}", patterns);
    for (cycle = 0; cycle < {shift}; cycle = cycle + 1) begin
      scan_in = patterns[cycle];
      @(posedge clk);
      #4 $display("OUT %0d %b", cycle, scan_out);
    end
    $finish;
  end
endmodule
""")
netlists = [lane_netlist] + ([top_netlist] if top_netlist else [])
compile_command = ["iverilog", "-g2012", "-o", str(build / "scan_flush.vvp"), str(build / "scan_flush_tb.v")] + netlists + models
result = subprocess.run(compile_command, capture_output=True, text=True)
if result.returncode:
    print(result.stderr[-3000:])
    fail("iverilog could not build the bench")
result = subprocess.run(["vvp", "-n", str(build / "scan_flush.vvp")], capture_output=True, text=True)
outputs = {}
for line in result.stdout.splitlines():
    match = re.match(r"OUT (\d+) ([01xz]+)$", line)
    if match:
        outputs[int(match.group(1))] = match.group(2)[::-1]
if result.returncode or len(outputs) != shift:
    print(result.stdout[-2000:], result.stderr[-2000:])
    fail(f"simulation gave {len(outputs)} of {shift} shift cycles")

# comparison
# After clock k the chain's output holds the bit shifted in at clock k - length + 1.
failures = []
for index, (length, inverted) in enumerate(chains):
    wrong = 0
    for cycle in range(length - 1, shift):
        wanted = pattern[index][cycle - length + 1] ^ inverted
        if outputs[cycle][index] != str(wanted):
            wrong += 1
    compared = shift - length + 1
    print(f"FIGURE scan_chain_{index}_errors {wrong}")
    if wrong:
        failures.append(f"chain {index}: {wrong} of {compared} bits wrong")
print(f"FIGURE scan_chains {len(chains)}")
if failures:
    fail("; ".join(failures))
print("PASS")
