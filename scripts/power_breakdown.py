#!/usr/bin/env python3
"""Power breakdown and register load conditions"""

import argparse
import collections
import csv
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("tarpon_tile", "tarpon_sf")
TOP = "tarpon_sf"
STDCELL_LIB = "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CLOCK_PORTS = {"tarpon_tile": ("clk",), "tarpon_sf": ("clk", "hclk")}
WORKLOAD = ["+test=workload", "+seed=1", "+period_ns=8.3167"]

# The tile is read from the top's RTL, and its own sign-off activity comes from u_tile0.
TILE_PREFIX = "u_tile0."

TILE_UNITS = (
    ("history", ("u_history.",)),
    ("lanes", ("g_lane[",)),
    ("fit", ("u_fit.",)),
    ("best", ("u_best.",)),
    ("tracker", ("u_tracker.",)),
    ("output", ("u_output.",)),
)
TOP_UNITS = tuple((f"fifo{n}", (f"u_fifo{n}.",)) for n in range(4)) + tuple(
    (f"hist{n}", (f"u_hist{n}.",)) for n in range(4)) + (
    ("segment path", ("u_seg",)),
    ("control and slave", ("u_control.", "u_reset_sync.")),
)

EXCLUDED = (
    (re.compile(r"^u_reset_sync\."), "reset synchronizer"),
    (re.compile(r"_sync\.sync_stage\d_q"), "synchronizer"),
    (re.compile(r"^u_tracker\.timing_q\b"), "tracked time T"),
    (re.compile(r"^u_fifo\d\.capture_data_q\b"), "SRAM read data"),
    (re.compile(r"^u_hist\d\.sram_data_q\b"), "SRAM read data"),
)


def fail(message):
    print(f"power_breakdown: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def say(message):
    print(f"power_breakdown: {message}", flush=True)


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    return path


def run(command, log):
    say(f"running {command[0]}, log in {log}")
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"{command[0]} ended with status {status}, see {log}")


def read_tsv(path, header):
    rows = []
    with open(need(path)) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if header and first != header:
            fail(f"{path} starts with {first}, expected {header}")
        if not header:
            handle.seek(0)
        for number, line in enumerate(handle, 2 if header else 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number} has {len(fields)} fields: {line.strip()}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number} is not numeric: {line.strip()}")
            rows.append((fields[0], fields[1], *values))
    return rows


# OpenSTA session with the sign-off setup

SPLIT_TCL = """\
foreach library {@LIBS@} { read_liberty $library }
read_db @ODB@
sta::set_path_divider [lindex [exec grep -m1 DIVIDER @SPEF@] 1]
read_spef @SPEF@
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source @PORTS@
namespace eval ::so {}
source @ACTIVITY@
puts "split: activity read"

# Write every instance with the workload activity
set registers {}
set table [open instances.tsv w]
foreach instance [sta::network_leaf_instances] {
    set cell [get_property $instance ref_name]
    if {[regexp {^sg13g2_s?df} $cell]} { lappend registers $instance }
    puts $table [join [list [string map {\\\\ {}} [get_full_name $instance]] $cell \\
        {*}[sta::instance_power $instance [sta::cmd_scene]]] \\t]
}
close $table
puts "split: [llength $registers] registers"

# Stop the data pins of every register
foreach instance $registers {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin lib_pin_name] in {D SCD Q}} { sta::set_power_pin_activity $pin 0 0 }
    }
}

# Write the registers with their clock pins alone toggling
set table [open registers_clock_only.tsv w]
foreach instance $registers {
    puts $table [join [list [string map {\\\\ {}} [get_full_name $instance]] [get_property $instance ref_name] \\
        {*}[sta::instance_power $instance [sta::cmd_scene]]] \\t]
}
close $table
puts "split: done"
"""


def signoff_dir(build, level):
    return Path(build) / "signoff" / level


def run_split(build, out, level):
    source = signoff_dir(build, level)
    libraries = [STDCELL_LIB] + sorted(str(path) for path in (source / "power").glob("macro*.lib"))
    inputs = {
        "@ODB@": need(source / "layout" / "final.odb"),
        "@SPEF@": need(source / "parasitics" / "typ_1p20V_25C.spef"),
        "@PORTS@": need(source / "power" / "ports.sdc"),
        "@ACTIVITY@": need(source / "activity" / "activity.tcl"),
    }
    for library in libraries:
        need(library)
    folder = out / level
    folder.mkdir(parents=True, exist_ok=True)
    script = SPLIT_TCL.replace("@LIBS@", " ".join(libraries))
    for key, value in inputs.items():
        script = script.replace(key, str(Path(value).resolve()))
    (folder / "split.tcl").write_text(script)
    return subprocess.Popen(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", "split.tcl"],
                            cwd=folder, stdout=open(folder / "split.log", "w"), stderr=subprocess.STDOUT)


def step_sta(build, out):
    processes = {level: run_split(build, out, level) for level in LEVELS}
    say("OpenSTA sessions started for " + " and ".join(LEVELS))
    for level, process in processes.items():
        status = process.wait()
        log = out / level / "split.log"
        if status != 0 or "split: done" not in log.read_text():
            fail(f"OpenSTA session of {level} failed, see {log}")
        say(f"{level}: clock-only register power written")


# RTL registers, their clocks and enables

FLOP_TYPES = {"$adff", "$adffe", "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr",
              "$dffsre"}

STUBS = """\
(* blackbox *)
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
endmodule
"""
MACRO_STUB = """\
(* blackbox *)
module {name} (
  input A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input [{top}:0] A_ADDR, A_BIST_ADDR, input [31:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM, output [31:0] A_DOUT,
  input B_CLK, B_MEN, B_WEN, B_REN, B_DLY, B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
  input [{top}:0] B_ADDR, B_BIST_ADDR, input [31:0] B_DIN, B_BM, B_BIST_DIN, B_BIST_BM, output [31:0] B_DOUT);
endmodule
"""

COUNTER = """\
module enable_count #(parameter int CLK_PROBES = 1, parameter int HCLK_PROBES = 1) (
  input logic clk,
  input logic hclk,
  input logic [CLK_PROBES-1:0] on_clk,
  input logic [HCLK_PROBES-1:0] on_hclk
);
  longint clk_cycles = 0;
  longint hclk_cycles = 0;
  longint clk_count [CLK_PROBES];
  longint hclk_count [HCLK_PROBES];

  initial begin
    foreach (clk_count[i]) clk_count[i] = 0;
    foreach (hclk_count[i]) hclk_count[i] = 0;
  end

  always @(posedge clk) begin
    clk_cycles++;
    foreach (clk_count[i]) if (on_clk[i] === 1'b1) clk_count[i]++;
  end

  always @(posedge hclk) begin
    hclk_cycles++;
    foreach (hclk_count[i]) if (on_hclk[i] === 1'b1) hclk_count[i]++;
  end

  final begin
    $display("ENABLE CYCLES clk %0d hclk %0d", clk_cycles, hclk_cycles);
    foreach (clk_count[i]) $display("ENABLE clk %0d %0d", i, clk_count[i]);
    foreach (hclk_count[i]) $display("ENABLE hclk %0d %0d", i, hclk_count[i]);
  end
endmodule
"""


def rtl_files():
    design = json.loads(need(ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    for path in files:
        need(path)
    if not files:
        fail("design.json lists no files")
    return design, files


def read_rtl(out):
    folder = out / "rtl"
    folder.mkdir(parents=True, exist_ok=True)
    stubs = folder / "stubs.sv"
    stubs.write_text(STUBS + MACRO_STUB.format(name="RM_IHPSG13_2P_512x32_c2_bm_bist", top=8)
                     + MACRO_STUB.format(name="RM_IHPSG13_2P_256x32_c2_bm_bist", top=7))
    design, files = rtl_files()

    # Flatten and fold the hold muxes into register enables
    script = (f"read_slang --top {design['top']} {stubs} {' '.join(str(path) for path in files)}; "
              f"hierarchy -top {design['top']}; proc; flatten; opt_expr; opt_clean; opt_dff; opt_clean; "
              f"chformal -remove; opt_clean; write_json {folder / 'rtl.json'}")
    run(["yosys", "-q", "-p", script], folder / "yosys.log")
    return json.loads(need(folder / "rtl.json").read_text())


class Rtl:
    def __init__(self, netlist):
        self.json = netlist
        self.module = netlist["modules"][TOP]
        module = self.module
        self.names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            if net["hide_name"]:
                continue
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 and offset == 0 else f"{name}[{index + offset}]"
                    self.names[bit].append(label)
        self.driver = {}
        for cell_name, cell in module["cells"].items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (cell_name, cell)
        self.ports = {net["bits"][0]: name for name, net in module["ports"].items() if len(net["bits"]) == 1}

        # Find each register bit's clock source and load condition
        self.gates = {}
        for cell_name, cell in module["cells"].items():
            if cell["type"] == "sg13g2_slgcp_1":
                self.gates[cell_name] = cell
        self.bits = {}
        for cell_name, cell in module["cells"].items():
            if cell["type"] not in FLOP_TYPES:
                continue
            if cell["type"] not in ("$adff", "$adffe", "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"):
                fail(f"RTL register {cell_name} is a {cell['type']}, which is not handled")
            clock = self.clock_source(cell["connections"]["CLK"][0])
            enable = None
            if "EN" in cell["connections"]:
                polarity = int(cell["parameters"]["EN_POLARITY"], 2)
                enable = (cell["connections"]["EN"][0], polarity)
            for bit in cell["connections"]["Q"]:
                self.bits[bit] = (clock, enable)
        self.alias = {}
        for bit in self.bits:
            for label in self.names.get(bit, []):
                self.alias[label] = bit

    def clock_source(self, bit):
        if bit in self.ports:
            return self.ports[bit]
        if bit in self.driver and self.driver[bit][1]["type"] == "sg13g2_slgcp_1":
            return self.driver[bit][0]
        fail(f"RTL clock bit {bit} comes from neither a port nor a clock gate")

    def root(self, clock):
        while clock in self.gates:
            clock = self.clock_source(self.gates[clock]["connections"]["CLK"][0])
        return clock

    def label(self, bit):
        labels = self.names.get(bit) if isinstance(bit, int) else None
        if not labels:
            return f"(internal net {bit})"
        return max(labels, key=lambda label: (label.count("."), -len(label)))


def probe_enables(rtl, out, simulate):
    folder = out / "rtl"

    # Name every enable and every clock gate input as a probe
    # Synthesis folds each hold mux into the gates after it, so the enables are counted in the RTL instead.
    probes = {"clk": [], "hclk": []}
    index = {}
    for clock, enable in set(rtl.bits.values()):
        if enable is None or enable in index:
            continue
        domain = rtl.root(clock)
        index[enable] = (domain, len(probes[domain]))
        probes[domain].append(enable)
    for gate_name, gate in rtl.gates.items():
        enable = (gate["connections"]["GATE"][0], 1)
        if enable not in index:
            domain = rtl.root(gate_name)
            index[enable] = (domain, len(probes[domain]))
            probes[domain].append(enable)
    netlist = json.loads(json.dumps(rtl.json))
    module = netlist["modules"][TOP]
    for domain, enables in probes.items():
        for number, (bit, _) in enumerate(enables):
            module["netnames"][f"probe_{domain}_{number}"] = {"hide_name": 0, "bits": [bit], "attributes": {}}
    (folder / "probed.json").write_text(json.dumps(netlist))
    script = (f"read_json {folder / 'probed.json'}; bwmuxmap; demuxmap; bmuxmap; "
              f"write_verilog -noattr {folder / 'probed.v'}")
    run(["yosys", "-q", "-p", script], folder / "probed.log")

    # Count the cycles with each probe true
    text = need(folder / "probed.v").read_text()
    start = text.find(f"module {TOP}(")
    end = text.find("endmodule", start)
    if start < 0 or end < 0:
        fail(f"{folder / 'probed.v'} holds no module {TOP}")
    terms = {}
    for domain, enables in probes.items():
        terms[domain] = ", ".join(
            (f"probe_{domain}_{number}" if polarity else f"~probe_{domain}_{number}")
            for number, (_, polarity) in reversed(list(enumerate(enables)))) or "1'b0"
    counter = (f"  enable_count #(.CLK_PROBES({max(1, len(probes['clk']))}), "
               f".HCLK_PROBES({max(1, len(probes['hclk']))})) u_enable_count (\n"
               f"    .clk(clk), .hclk(hclk), .on_clk({{{terms['clk']}}}), .on_hclk({{{terms['hclk']}}}));\n")
    (folder / "probed.v").write_text(text[:end] + counter + text[end:])
    (folder / "enable_count.sv").write_text(COUNTER)
    design = json.loads((ROOT / "design.json").read_text())
    files = [PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
             PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
             PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
             PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
             PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
             folder / "probed.v", folder / "enable_count.sv"] + [ROOT / name for name in design["bench"]["files"]]
    for path in files:
        need(path)
    (folder / "files.f").write_text("".join(f"{path}\n" for path in files))
    command = simulate.replace("{files}", str(folder / "files.f")).replace("{top}", design["bench"]["top"])
    command += " " + " ".join(WORKLOAD)
    say(f"simulating the workload with {sum(len(value) for value in probes.values())} probes")
    log = folder / "sim.log"
    with open(log, "w") as handle:
        status = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"the simulator ended with status {status}, see {log}")
    cycles = {}
    counts = {}
    for line in log.read_text().splitlines():
        words = line.split()
        if line.startswith("ENABLE CYCLES"):
            cycles = {"clk": int(words[3]), "hclk": int(words[5])}
        elif line.startswith("ENABLE "):
            if len(words) != 4:
                fail(f"{log}: unparsed line {line}")
            counts[(words[1], int(words[2]))] = int(words[3])
    if not cycles or "BENCH PASS" not in log.read_text():
        fail(f"{log} holds no cycle count or no BENCH PASS")
    fractions = {}
    for enable, (domain, number) in index.items():
        if (domain, number) not in counts:
            fail(f"{log} holds no count for probe {domain} {number}")
        fractions[enable] = counts[(domain, number)] / cycles[domain]
    with open(folder / "enables.tsv", "w") as handle:
        handle.write("domain\tprobe\tnet\tpolarity\tcycles_true\tcycles\tfraction\n")
        for enable, (domain, number) in sorted(index.items(), key=lambda item: item[1]):
            handle.write(f"{domain}\t{number}\t{rtl.label(enable[0])}\t{enable[1]}\t{counts[(domain, number)]}\t"
                         f"{cycles[domain]}\t{fractions[enable]:.6f}\n")
    say(f"workload: {cycles['clk']} clk and {cycles['hclk']} hclk cycles")
    return fractions


# Sign-off activity

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = {
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] "
    "sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
}


def read_activity(build, level):
    path = need(signoff_dir(build, level) / "activity" / "activity.tcl")
    activity = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        match = ACTIVITY_LINE.match(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
        elif line not in ACTIVITY_TAIL:
            fail(f"{path}:{number} is not understood: {line}")
    return activity


# Register groups and load conditions

OPERATORS = {"$and": "&", "$or": "|", "$logic_and": "&&", "$logic_or": "||", "$xor": "^", "$eq": "==",
             "$ne": "!=", "$lt": "<", "$le": "<=", "$gt": ">", "$ge": ">="}


def describe(rtl, bit, depth=3):
    if not isinstance(bit, int):
        return f"1'b{bit}"
    labels = rtl.names.get(bit)
    if labels:
        return rtl.label(bit)
    if bit not in rtl.driver or depth == 0:
        return "..."
    _, cell = rtl.driver[bit]
    kind = cell["type"]
    connections = cell["connections"]

    def term(port):
        bits = connections[port]
        if len(bits) == 1:
            return describe(rtl, bits[0], depth - 1)
        labels = {rtl.label(item).split("[")[0] for item in bits if isinstance(item, int)}
        return labels.pop() if len(labels) == 1 else "{...}"

    if kind in OPERATORS:
        return f"({term('A')} {OPERATORS[kind]} {term('B')})"
    if kind in ("$not", "$logic_not"):
        return f"!{term('A')}"
    if kind in ("$reduce_or", "$reduce_bool"):
        return f"|{term('A')}"
    if kind == "$reduce_and":
        return f"&{term('A')}"
    if kind == "$mux":
        return f"({term('S')} ? {term('B')} : {term('A')})"
    return f"{kind[1:]}(...)"


def unit_of(name, level):
    for unit, prefixes in (TILE_UNITS if level == "tarpon_tile" else TOP_UNITS):
        if name.startswith(prefixes):
            return unit
    return "pipeline" if level == "tarpon_tile" else "top"


def register_name(instance):
    return instance.split("$")[0]


def base_name(name):
    return re.sub(r"(\[\d+\])+$", "", name)


def load_table(build, out, level, rtl, fractions):
    activity = read_activity(build, level)
    instances = {row[0]: row for row in read_tsv(out / level / "instances.tsv", None)}
    clock_only = {row[0]: row for row in read_tsv(out / level / "registers_clock_only.tsv", None)}
    prefix = TILE_PREFIX if level == "tarpon_tile" else ""
    by_base = collections.defaultdict(set)
    for label, bit in rtl.alias.items():
        by_base[base_name(label)].add(rtl.bits[bit])

    # Join every layout register to its RTL register
    groups = {}
    layout_bases = collections.Counter()
    for instance, row in clock_only.items():
        name = register_name(instance)
        bit = rtl.alias.get(prefix + name)
        if bit is not None:
            clock, enable = rtl.bits[bit]
        else:
            keys = by_base.get(prefix + base_name(name), set())
            if len(keys) != 1:
                fail(f"{level}: layout register {instance} matches {len(keys)} RTL clock and enable pairs")
            clock, enable = next(iter(keys))
        rule = next((reason for pattern, reason in EXCLUDED if pattern.search(name)), "")
        if clock in rtl.gates:
            key = ("gate", clock)
        elif enable is not None:
            key = ("enable", enable, clock)
        else:
            key = ("every cycle", clock)
        key = (unit_of(name, level),) + key + (rule,)
        group = groups.setdefault(key, {"registers": collections.defaultdict(list), "flops": 0, "clock_pin": 0.0,
                                        "internal": 0.0, "q_toggles": 0.0, "inner_enable": False})
        group["registers"][base_name(name)].append(name)
        layout_bases[base_name(name)] += 1
        group["flops"] += 1
        group["clock_pin"] += row[2]
        group["internal"] += instances[instance][2]
        group["inner_enable"] |= clock in rtl.gates and enable is not None
        q_pin = f"{instance}.Q"
        if q_pin not in activity:
            fail(f"{level}: no activity for {q_pin}")
        group["q_toggles"] += activity[q_pin][0]

    # Work out each group's load fraction
    rows = []
    for key, group in groups.items():
        unit, kind, rule = key[0], key[1], key[-1]
        key = key[1:]
        root = rtl.root(key[1]) if kind != "enable" else rtl.root(key[2])
        root_rate = activity[root][0]
        check = ""
        if kind == "gate":
            gate = key[1]
            gate_pin = gate[len(prefix):] + ".GCLK"
            if gate_pin not in activity:
                fail(f"{level}: no activity for {gate_pin}")
            fraction = activity[gate_pin][0] / root_rate
            gate_cell = rtl.gates[gate]
            check = f"{fractions[(gate_cell['connections']['GATE'][0], 1)]:.4f}"
            condition = describe(rtl, gate_cell["connections"]["GATE"][0])
            label = gate[len(prefix):].removesuffix(".u_cell")
        elif kind == "enable":
            bit, polarity = key[1]
            fraction = fractions[key[1]]
            condition = ("" if polarity else "!") + describe(rtl, bit)
            label = "hold mux"
        else:
            fraction = 1.0
            condition = "every cycle"
            label = "every cycle"
        gated = kind == "gate"
        saving = 0.0 if gated or rule else group["clock_pin"] * (1.0 - fraction)
        condition = condition.replace(prefix, "") if prefix else condition
        rows.append({
            "unit": unit, "group": label, "domain": root,
            "registers": " ".join(register_list(group["registers"], layout_bases)), "flops": group["flops"],
            "gated": "yes" if gated else "no", "load_fraction": fraction, "probe_fraction": check,
            "data_toggles_per_cycle": group["q_toggles"] / group["flops"] / (root_rate / 2),
            "clock_pin_mw": group["clock_pin"] * 1e3, "saving_mw": saving * 1e3,
            "excluded": rule, "enable_inside_gate": "yes" if group["inner_enable"] else "",
            "condition": condition,
        })
    rows.sort(key=lambda row: (row["unit"], row["gated"], -row["saving_mw"], row["group"], row["registers"]))

    # Hold the two fraction methods and the data rate against each other
    for row in rows:
        if row["gated"] == "yes" and abs(row["load_fraction"] - float(row["probe_fraction"])) > 1e-3:
            fail(f"{level}: {row['group']} opens in {row['load_fraction']:.4f} of cycles by its clock pin but "
                 f"{row['probe_fraction']} by the simulated enable")
        if row["data_toggles_per_cycle"] > row["load_fraction"] + 1e-6:
            fail(f"{level}: {row['registers']} change more often than they load, so the enable is wrong")
    return rows


def register_list(registers, layout_bases):
    listed = []
    for base, names in sorted(registers.items()):
        if len(names) == layout_bases[base]:
            listed.append(base)
            continue
        indices = sorted(int(re.match(r"\[(\d+)\]", name[len(base):]).group(1)) for name in names)
        listed.append(f"{base}[{indices[-1]}:{indices[0]}]" if indices[-1] - indices[0] + 1 == len(indices)
                      else f"{base}[{','.join(str(index) for index in indices)}]")
    return listed


LOAD_COLUMNS = ("unit", "group", "domain", "gated", "flops", "load_fraction", "probe_fraction",
                "data_toggles_per_cycle", "clock_pin_mw", "saving_mw", "excluded", "enable_inside_gate",
                "registers", "condition")


def write_rows(path, columns, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(columns)
        for row in rows:
            writer.writerow([f"{row[column]:.6f}" if isinstance(row[column], float) else row[column]
                             for column in columns])


# Layout netlist

def read_directions(libraries):
    directions = collections.defaultdict(dict)
    cell = pin = None
    for library in libraries:
        for line in open(need(library)):
            match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match and cell:
                if match.group(1) == "bus" or pin is None or "[" not in match.group(2):
                    pin = match.group(2)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?\s*;', line)
            if match and cell and pin:
                directions[cell].setdefault(pin, match.group(1))
    return directions


STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
SKIPPED = {"module", "input", "output", "wire", "inout", "endmodule"}


def net_list(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    nets = [item.strip().lstrip("\\").strip() for item in text.split(",")]
    return [net for net in nets if net and not re.match(r"^\d+'[bh]", net)]


def read_netlist(path, directions):
    text = need(path).read_text()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    for match in STATEMENT.finditer(body):
        cell, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if cell in SKIPPED:
            continue
        if cell not in directions:
            fail(f"{path}: cell {cell} of {name} is in no Liberty file")
        outputs, inputs = {}, {}
        for pin, nets in CONNECTION.findall(pins):
            direction = directions[cell].get(pin)
            if direction is None:
                fail(f"{path}: pin {pin} of cell {cell} ({name}) is not in its Liberty file")
            (outputs if direction == "output" else inputs)[pin] = net_list(nets)
        instances[name] = (cell, inputs, outputs)
    return instances


def is_register(cell):
    return re.match(r"^sg13g2_s?df", cell) is not None


def is_buffer(cell):
    return re.match(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)", cell) is not None


def is_passive(cell):
    return re.match(r"^sg13g2_(fill|decap|tiehi|tielo|antenna)", cell) is not None


def classify(level, instances, netlist):
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (cell, inputs, outputs) in netlist.items():
        for pin, nets in inputs.items():
            for net in nets:
                loads[net].append((name, pin))
        for nets in outputs.values():
            for net in nets:
                drivers[net] = name

    # Trace each clock through buffers and clock gates
    kinds = {}
    for port in CLOCK_PORTS[level]:
        pending = [port]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads[net]:
                cell = netlist[name][0]
                if is_buffer(cell) or (cell == "sg13g2_slgcp_1" and pin == "CLK"):
                    kinds[name] = f"{port} tree"
                    for nets in netlist[name][2].values():
                        pending.extend(nets)

    # Trace the reset and scan enable buffer trees
    for port in ("rst_n", "hresetn", "scan_en"):
        pending = [port]
        while pending:
            net = pending.pop()
            for name, _ in loads[net]:
                if name not in kinds and is_buffer(netlist[name][0]):
                    kinds[name] = "reset and scan buffers"
                    for nets in netlist[name][2].values():
                        pending.extend(nets)

    def owner(name):
        cell = netlist[name][0]
        if is_register(cell):
            return unit_of(register_name(name), level)
        if cell.startswith("RM_"):
            return unit_of(name, level)
        return None

    # Give each cell the units of the registers it feeds
    reach = {}

    def forward(name):
        if name in reach:
            return reach[name]
        reach[name] = frozenset()
        units = set()
        for nets in netlist[name][2].values():
            for net in nets:
                for load, _ in loads[net]:
                    unit = owner(load)
                    if unit:
                        units.add(unit)
                    elif load not in kinds and not netlist[load][0] == "tarpon_tile":
                        units |= forward(load)
        reach[name] = frozenset(units)
        return reach[name]

    behind = {}

    def backward(name):
        if name in behind:
            return behind[name]
        behind[name] = frozenset()
        units = set()
        for nets in netlist[name][1].values():
            for net in nets:
                source = drivers.get(net)
                if source is None or source in kinds:
                    continue
                unit = owner(source)
                if unit:
                    units.add(unit)
                elif netlist[source][0] != "tarpon_tile":
                    units |= backward(source)
        behind[name] = frozenset(units)
        return behind[name]

    sys.setrecursionlimit(100000)
    shares = {}
    for name, cell, *_ in instances:
        if name not in netlist:
            if not is_passive(cell):
                fail(f"{level}: {name} ({cell}) has power but is not in the netlist")
            shares[name] = {"other": 1.0}
            continue
        if name in kinds:
            shares[name] = {kinds[name]: 1.0}
        elif is_passive(cell):
            shares[name] = {"other": 1.0}
        elif cell == "tarpon_tile":
            shares[name] = {"tiles": 1.0}
        elif cell.startswith("RM_"):
            shares[name] = {f"{unit_of(name, level)} SRAM {name.split('.')[1]}": 1.0}
        elif is_register(cell):
            shares[name] = {unit_of(register_name(name), level): 1.0}
        else:
            units = forward(name) or backward(name) or frozenset({"unattributed"})
            shares[name] = {unit: 1.0 / len(units) for unit in units}
    return kinds, shares


def power_tables(build, out, level):
    source = signoff_dir(build, level)
    report = json.loads(need(source / "report.json").read_text())["figures"]
    libraries = [STDCELL_LIB] + sorted(str(path) for path in (source / "power").glob("macro*.lib"))
    netlist = read_netlist(source / "layout" / "final.v", read_directions(libraries))
    instances = read_tsv(out / level / "instances.tsv", None)
    clock_only = {row[0]: row for row in read_tsv(out / level / "registers_clock_only.tsv", None)}
    kinds, shares = classify(level, instances, netlist)
    tile_mw = 0.0
    if level == "tarpon_sf":
        tile_mw = json.loads(need(signoff_dir(build, "tarpon_tile") / "report.json").read_text())["figures"]["power_mw"]
    tiles = sum(1 for row in instances if row[1] == "tarpon_tile")

    # Sum by unit
    units = collections.defaultdict(lambda: collections.Counter())
    by_kind = collections.Counter()
    for name, cell, internal, switching, leakage, total in instances:
        if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
            fail(f"{level}: {name} has a total that is not the sum of its parts")
        for unit, share in shares[name].items():
            part = "registers" if is_register(cell) else "cells"
            units[unit][part] += share * (internal + switching) * 1e3
            units[unit]["leakage"] += share * leakage * 1e3
        by_kind["leakage"] += leakage * 1e3
        if name in kinds and kinds[name].endswith("tree"):
            by_kind["clock tree"] += (internal + switching) * 1e3
        elif is_register(cell):
            clock_pin = clock_only[name][2]
            by_kind["register clock pins"] += clock_pin * 1e3
            by_kind["register data"] += (internal - clock_pin + switching) * 1e3
        elif cell.startswith("RM_"):
            by_kind["SRAM"] += (internal + switching) * 1e3
        elif cell == "tarpon_tile":
            by_kind["tiles (cell power in the top run)"] += (internal + switching) * 1e3
        else:
            by_kind["logic"] += (internal + switching) * 1e3
    if tiles:
        units["tiles"]["tile figure"] += tiles * tile_mw
        by_kind["tiles"] += tiles * tile_mw
    total_mw = sum(sum(parts.values()) for parts in units.values())
    difference = total_mw - report["power_mw"]
    say(f"{level}: {total_mw:.4f} mW by unit against {report['power_mw']:.4f} mW signed off "
        f"({difference:+.2e} mW)")
    if abs(difference) > 1e-6 * report["power_mw"]:
        fail(f"{level}: the units add up to {total_mw:.6f} mW, not {report['power_mw']:.6f} mW")
    unit_rows = []
    for unit, parts in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        unit_total = sum(parts.values())
        unit_rows.append({"unit": unit, "registers_mw": parts["registers"], "cells_mw": parts["cells"],
                          "leakage_mw": parts["leakage"], "tile_figure_mw": parts["tile figure"],
                          "total_mw": unit_total, "share": unit_total / total_mw})
    kind_rows = [{"kind": kind, "power_mw": value, "share": value / total_mw}
                 for kind, value in sorted(by_kind.items(), key=lambda item: -item[1]) if value or kind == "leakage"]
    if abs(sum(by_kind.values()) - report["power_mw"]) > 1e-6 * report["power_mw"]:
        fail(f"{level}: the kinds add up to {sum(by_kind.values()):.6f} mW, not {report['power_mw']:.6f} mW")
    trees = {port: units[f"{port} tree"]["cells"] for port in CLOCK_PORTS[level]}
    return unit_rows, kind_rows, trees


def read_loads(path):
    with open(need(path)) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        for column in ("flops", "load_fraction", "clock_pin_mw", "saving_mw"):
            row[column] = float(row[column])
    return rows


def ceiling(out, trees, tiles, goal_mw):
    rows = []
    for level, short, copies in (("tarpon_sf", "top", 1), ("tarpon_tile", "tile", tiles)):
        loads = read_loads(out / f"loads_{short}.tsv")
        free = [row for row in loads if row["gated"] == "no" and not row["excluded"]]
        movable = [row for row in free if row["group"] == "hold mux"]
        every = [row for row in free if row["group"] == "every cycle"]
        flops = collections.Counter()
        for row in loads:
            flops[row["domain"]] += row["flops"]
        where = f"{short} x {copies}" if copies > 1 else short

        # Price the tree below each new gate at its share of the domain's tree
        leaf = sum(trees[level][row["domain"]] / flops[row["domain"]] * row["flops"] * (1 - row["load_fraction"])
                   for row in movable)
        bound = sum(row["clock_pin_mw"] + trees[level][row["domain"]] / flops[row["domain"]] * row["flops"]
                    for row in every)
        rows.append({"row": "gate the hold-mux groups (clock pins)", "where": where, "kind": "saving",
                     "mw": copies * sum(row["saving_mw"] for row in movable), "groups": len(movable),
                     "flops": int(sum(row["flops"] for row in movable))})
        rows.append({"row": "clock tree below those gates", "where": where, "kind": "estimate",
                     "mw": copies * leaf, "groups": len(movable), "flops": int(sum(row["flops"] for row in movable))})
        rows.append({"row": "every-cycle registers, clock pins and tree share", "where": where,
                     "kind": "outside the sum", "mw": copies * bound, "groups": len(every),
                     "flops": int(sum(row["flops"] for row in every))})
    firm = sum(row["mw"] for row in rows if row["kind"] == "saving")
    estimated = firm + sum(row["mw"] for row in rows if row["kind"] == "estimate")
    rows.append({"row": "gating saving", "where": "all", "kind": "sum", "mw": firm, "groups": "", "flops": ""})
    rows.append({"row": "gating saving with the tree estimate", "where": "all", "kind": "sum", "mw": estimated,
                 "groups": "", "flops": ""})
    rows.append({"row": "needed for the goal", "where": "all", "kind": "goal", "mw": goal_mw, "groups": "",
                 "flops": ""})
    say(f"ceiling: {firm:.3f} mW from gating, {estimated:.3f} mW with the tree estimate, {goal_mw:.2f} mW needed")
    return rows


CEILING_COLUMNS = ("row", "where", "kind", "groups", "flops", "mw")
UNIT_COLUMNS = ("unit", "registers_mw", "cells_mw", "leakage_mw", "tile_figure_mw", "total_mw", "share")
KIND_COLUMNS = ("kind", "power_mw", "share")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--out", default=str(ROOT / "build" / "power"))
    parser.add_argument("--goal-mw", type=float, default=75.0)
    parser.add_argument("--step", choices=("all", "sta", "loads", "tables"), default="all")
    args = parser.parse_args()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if args.step in ("all", "sta"):
        step_sta(args.build, out)
    if args.step in ("all", "loads"):
        simulate = os.environ.get("SIMULATE")
        if not simulate:
            fail("SIMULATE is not set (run through make)")
        rtl = Rtl(read_rtl(out))
        fractions = probe_enables(rtl, out, simulate)
        for level in LEVELS:
            rows = load_table(args.build, out, level, rtl, fractions)
            path = out / f"loads_{'tile' if level == 'tarpon_tile' else 'top'}.tsv"
            write_rows(path, LOAD_COLUMNS, rows)
            say(f"{level}: {len(rows)} register groups, {sum(row['flops'] for row in rows)} registers, "
                f"saving {sum(row['saving_mw'] for row in rows):.3f} mW, in {path}")
    if args.step in ("all", "tables"):
        trees = {}
        for level in LEVELS:
            short = "tile" if level == "tarpon_tile" else "top"
            unit_rows, kind_rows, trees[level] = power_tables(args.build, out, level)
            write_rows(out / f"units_{short}.tsv", UNIT_COLUMNS, unit_rows)
            write_rows(out / f"kinds_{short}.tsv", KIND_COLUMNS, kind_rows)
            say(f"{level}: units and kinds in {out}/units_{short}.tsv and kinds_{short}.tsv")
        signed_off = json.loads(need(signoff_dir(args.build, "tarpon_sf") / "report.json").read_text())
        goal = signed_off["figures"]["power_mw"] - args.goal_mw
        write_rows(out / "ceiling.tsv", CEILING_COLUMNS, ceiling(out, trees, 4, goal))


if __name__ == "__main__":
    main()
