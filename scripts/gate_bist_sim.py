#!/usr/bin/env python3
# Memory BIST simulation of the final netlists

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import (  # noqa: E402
    CLOCK_GATE,
    FLAVOUR,
    OTHER_SEQUENTIAL,
    SCAN_FLOP,
    Failure,
    Library,
    Parser,
    write_netlist_from_db,
)

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "designs" / "ldpc_decoder.json"
PARTITIONS = 6

# SRAM wrappers of a partition in the order of its fail bits
SRAMS = [
    "u_posterior_0", "u_posterior_1", "u_posterior_2", "u_posterior_3", "u_posterior_4",
    "u_message_0", "u_message_1", "u_message_2",
    "u_edge_sign_0", "u_edge_sign_1", "u_edge_sign_2",
    "u_schedule",
]
MACRO = re.compile(r"^fakeram7_(\d+)x(\d+)$")

# Ring nodes and the width of each shift register
NODE_WIDTHS = [8, 32, 105, 44, 74]
BIST_NODE = 4

# March C- makes five reads and five writes of every word
MARCH_READS = 5
MARCH_WRITES = 5

BUILD_SECONDS = 2 * 3600
RUN_SECONDS = 1800


def say(message):
    print(f"gate bist: {message}", flush=True)


def faulty(run, partition, number):
    """SRAMs given a stuck-at fault in a BIST run of the fault simulation"""
    if run == 1:
        return True
    return (partition + number + run) % 2 == 1


# Sources

def bench_sources():
    if not DESIGN.is_file():
        raise Failure(f"no design description {DESIGN}")
    bench = json.loads(DESIGN.read_text())["bench"]
    if "+test=bist" not in bench["plusargs"]:
        raise Failure(f"the bench in {DESIGN} has no +test=bist run")
    files = [ROOT / name for name in bench["files"]]
    for path in files:
        if not path.is_file():
            raise Failure(f"no bench file {path}")
    return bench["top"], files, bench.get("timescale", "1ns/1ps")


def rtl_sources():
    design = json.loads(DESIGN.read_text())
    files = [ROOT / name for name in design["files"]] + [ROOT / "tests" / "top" / "ICGx1_ASAP7_75t_R.sv"]
    for path in files:
        if not path.is_file():
            raise Failure(f"no RTL file {path}")
    return files


def escape(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else f"\\{name} "


# Netlists

def read_netlist(path):
    say(f"reading {path}")
    modules = Parser(path.read_text(), str(path)).modules()
    if not modules:
        raise Failure(f"{path} holds no module")
    return modules


def find_partitions(top):
    names = {}
    for cell, name, _ in top.instances:
        if cell == "ldpc_partition":
            match = re.match(r"^u_partition_(\d+)$", name)
            if not match:
                raise Failure(f"partition instance {name} does not tell its partition number")
            names[int(match.group(1))] = name
    if sorted(names) != list(range(PARTITIONS)):
        raise Failure(f"the top holds partitions {sorted(names)}, not 0 to {PARTITIONS - 1}")
    return [names[number] for number in range(PARTITIONS)]


def find_srams(partition):
    found = {}
    for cell, name, _ in partition.instances:
        if not cell.startswith("fakeram"):
            continue
        wrapper = name.rsplit(".", 1)[0] if name.endswith(".u_macro") else None
        if wrapper not in SRAMS:
            raise Failure(f"SRAM {name} ({cell}) belongs to no known wrapper")
        if not MACRO.match(cell):
            raise Failure(f"SRAM {name} is a {cell}, which has no model")
        if SRAMS.index(wrapper) in found:
            raise Failure(f"{wrapper} holds two SRAMs")
        found[SRAMS.index(wrapper)] = (escape(name), cell)
    missing = [SRAMS[number] for number in range(len(SRAMS)) if number not in found]
    if missing:
        raise Failure(f"the partition has no SRAM in {', '.join(missing)}")
    return [found[number] for number in range(len(SRAMS))]


def rtl_srams():
    """Hierarchical references to the RTL's SRAMs, where the wrappers are still modules"""
    design = {"u_posterior": "fakeram7_64x256", "u_message": "fakeram7_64x256",
              "u_edge_sign": "fakeram7_128x64", "u_schedule": "fakeram7_256x32"}
    return [(f"{wrapper}.u_macro", design[re.sub(r"_\d+$", "", wrapper)]) for wrapper in SRAMS]


# Cell models

SEQUENTIAL_MODELS = {
    "SDFH": ("QN, D, SE, SI, CLK", "output reg QN;\n  input D, SE, SI, CLK;",
             "always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    "SDFL": ("QN, D, SE, SI, CLK", "output reg QN;\n  input D, SE, SI, CLK;",
             "always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    "DFFHQN": ("QN, D, CLK", "output reg QN;\n  input D, CLK;", "always @(posedge CLK) QN <= ~D;"),
    "DFFLQN": ("QN, D, CLK", "output reg QN;\n  input D, CLK;", "always @(negedge CLK) QN <= ~D;"),
    "DFFHQ": ("Q, D, CLK", "output reg Q;\n  input D, CLK;", "always @(posedge CLK) Q <= D;"),
    "DFFLQ": ("Q, D, CLK", "output reg Q;\n  input D, CLK;", "always @(negedge CLK) Q <= D;"),
    "ICG": ("GCLK, ENA, SE, CLK", "output GCLK;\n  input ENA, SE, CLK;\n  reg enable;",
            "always_latch if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;"),
}


def sequential_family(cell):
    match = re.match(r"^(SDFH|SDFL|DFFHQN|DFFLQN|DFFHQ|DFFLQ|ICG)x", cell)
    return match.group(1) if match else None


def cell_models(cells, library):
    """Behavioural flops and clock gates, and wrappers that map every flavour onto the kit's RVT cell"""
    lines = ["`timescale 1ns/1ps", ""]
    for cell in sorted(cells):
        if cell in library.macro_cells:
            continue
        if not FLAVOUR.match(cell):
            raise Failure(f"no model for {cell}")
        if SCAN_FLOP.match(cell) or OTHER_SEQUENTIAL.match(cell) or CLOCK_GATE.match(cell):
            # Verilator reads no UDP tables, so the kit's sequential models cannot be used
            family = sequential_family(cell)
            if family is None:
                raise Failure(f"no behavioural model for the sequential cell {cell}")
            ports, declarations, body = SEQUENTIAL_MODELS[family]
            expected = set(re.findall(r"\w+", ports))
            if set(library.cell_pins(cell) or {}) != expected:
                raise Failure(f"{cell} does not have the pins {ports} of its behavioural model")
            lines += [f"module {cell} ({ports});", f"  {declarations}", f"  {body}", "endmodule", ""]
            continue
        twin = library.kit_twin(cell)
        if twin is None:
            raise Failure(f"no kit model for {cell}")
        if cell == twin:
            continue
        pins = library.pins[twin]
        lines.append(f"module {cell} ({', '.join(pins)});")
        for pin, (direction, bits) in pins.items():
            width = f" [{bits[0]}:{bits[1]}]" if bits else ""
            lines.append(f"  {direction}{width} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin in pins)
        lines += [f"  {twin} u_model ({connections});", "endmodule", ""]
    return "\n".join(lines)


def without_physical_cells(source, copy, modules, library):
    """Writes a copy of a netlist without taps, fillers and decaps, which have no pins and half the instances"""
    physical = {cell for module in modules.values() for cell, _, connections in module.instances
                if not connections and library.cell_pins(cell) == {}}
    expected = sum(1 for module in modules.values() for cell, _, _ in module.instances if cell in physical)
    if not physical:
        shutil.copyfile(source, copy)
        return 0
    pattern = re.compile(r"^\s*(?:" + "|".join(map(re.escape, sorted(physical))) + r")\s+\S+\s*\(\s*\);[ \t]*\n", re.M)
    text, removed = pattern.subn("", source.read_text())
    if removed != expected:
        raise Failure(f"{source}: removed {removed} physical cells, but the netlist holds {expected}")
    copy.write_text(text)
    return removed


def kit_files(library):
    return [path for path in library.kit_files if "_SEQ_" not in path.name]


# Bench wrapper

def wrapper(bench_top, partitions, srams, timescale):
    sram_list = [(p, m, name, cell) for p in range(PARTITIONS) for m, (name, cell) in enumerate(srams)]
    count = len(sram_list)
    lines = [
        "// Memory BIST observer",
        f"`timescale {timescale}",
        "",
        "module gate_bist_tb;",
        f"  {bench_top} u_bench ();",
        "",
        "  localparam int NODE_WIDTHS [5] = '{" + ", ".join(str(width) for width in NODE_WIDTHS) + "};",
        f"  localparam int CHAIN_BITS = {sum(NODE_WIDTHS)};",
        "",
        "  bit inject_faults;",
        "  int starts [6];",
        f"  logic [{PARTITIONS - 1}:0] window = '0;",
        f"  logic [{PARTITIONS - 1}:0] done_before = '0;",
        f"  logic [{count - 1}:0] fault = '0;",
        "",
        "  initial begin",
        "    inject_faults = $test$plusargs(\"inject_faults\");",
        "    if (inject_faults) $display(\"gate bist: stuck-at faults on SRAM read data during BIST\");",
        "    forever begin",
        "      #10000;",
        "      $display(\"gate bist: %0.0f ns simulated\", $realtime);",
        "    end",
        "  end",
        "",
        "  function automatic bit faulty(int run, int partition, int number);",
        "    if (run == 1) return 1'b1;",
        "    return (partition + number + run) % 2 == 1;",
        "  endfunction",
        "",
    ]

    # Find each partition's BIST window
    lines += ["  // Find each partition's BIST window", "  always @(negedge u_bench.core_clk) begin"]
    for p, name in enumerate(partitions):
        path = f"u_bench.dut.{escape(name)}"
        lines += [
            f"    if ({path}.bist_start && !window[{p}]) begin",
            f"      window[{p}] = 1'b1;",
            f"      starts[{p}]++;",
            f"      $display(\"gate bist: partition {p} starts BIST run %0d at %0.0f ns\", starts[{p}], $realtime);",
            f"    end else if (window[{p}] && {path}.bist_done && !done_before[{p}]) begin",
            f"      window[{p}] = 1'b0;",
            f"      $display(\"gate bist: partition {p} ends BIST run %0d at %0.0f ns, fail bits %03h\",",
            f"               starts[{p}], $realtime, {path}.bist_fail);",
            "    end",
            f"    done_before[{p}] = {path}.bist_done;",
        ]
    lines += ["  end", ""]

    # Inject the faults
    lines += ["  // Inject a stuck-at-0 on bit 0 of the read data", "  always @(negedge u_bench.core_clk) begin"]
    for k, (p, m, _, _) in enumerate(sram_list):
        lines.append(f"    fault[{k}] = inject_faults && window[{p}] && faulty(starts[{p}], {p}, {m});")
    lines += ["  end", ""]
    for k, (p, m, name, _) in enumerate(sram_list):
        path = f"u_bench.dut.{escape(partitions[p])}.{name}"
        lines.append(f"  always @(fault[{k}]) if (fault[{k}]) force {path}.rd_out[0] = 1'b0; "
                     f"else release {path}.rd_out[0];")
    lines.append("")

    # Count each SRAM's accesses
    for k, (p, m, name, cell) in enumerate(sram_list):
        words, _ = (int(value) for value in MACRO.match(cell).groups())
        path = f"u_bench.dut.{escape(partitions[p])}.{name}"
        lines += [
            f"  gate_bist_sram #(.PARTITION({p}), .NUMBER({m}), .WORDS({words})) u_sram_{k} (",
            f"    .clk({path}.clk), .ce({path}.ce_in), .we({path}.we_in), .address({path}.addr_in),",
            f"    .window(window[{p}]), .run(starts[{p}])",
            "  );",
        ]
    lines.append("")

    # Follow the ring at its pins
    lines += [
        "  // Follow the ring at its pins",
        "  logic [4:0] select_register = '0;",
        "  logic [4:0] select_shift = '0;",
        "  logic [4:0] read_mask;",
        "  logic [CHAIN_BITS - 1:0] read_bits;",
        "  int release_cycles = 0;",
        "  int read_length;",
        "  int read_count;",
        "  bit reading = 0;",
        "  bit sample_due = 0;",
        "",
        "  always @(posedge u_bench.ring_clk) begin",
        "    if (!u_bench.ring_rst_n) begin",
        "      release_cycles = 0;",
        "      select_register = '0;",
        "      select_shift = '0;",
        "      reading = 0;",
        "      sample_due = 0;",
        "    end else if (release_cycles < 3) begin",
        "      release_cycles++;",
        "    end else begin",
        "      case ({u_bench.ring_capture, u_bench.ring_shift, u_bench.ring_update})",
        "        3'b100:",
        "          if (u_bench.ring_select) begin",
        "            select_shift = select_register;",
        "            reading = 0;",
        "          end else begin",
        "            read_mask = select_register;",
        "            read_length = 0;",
        "            for (int node = 0; node < 5; node++) read_length += read_mask[node] ? NODE_WIDTHS[node] : 1;",
        "            read_count = 0;",
        "            reading = 1;",
        "            sample_due = 1;",
        "          end",
        "        3'b010:",
        "          if (u_bench.ring_select) begin",
        "            select_shift = {u_bench.ring_si, select_shift[4:1]};",
        "            reading = 0;",
        "          end else if (reading) begin",
        "            sample_due = 1;",
        "          end",
        "        3'b001:",
        "          if (u_bench.ring_select) select_register = select_shift;",
        "        default: ;",
        "      endcase",
        "    end",
        "  end",
        "",
        "  // Sample ring_so half a cycle after each capture and shift",
        "  always @(negedge u_bench.ring_clk) begin",
        "    if (sample_due && reading) begin",
        "      int offset;",
        "      logic [73:0] value;",
        "      sample_due = 0;",
        "      read_bits[read_count] = u_bench.ring_so;",
        "      read_count++;",
        "      if (read_count == read_length) begin",
        "        reading = 0;",
        f"        if (read_mask[{BIST_NODE}]) begin",
        "          offset = 0;",
        f"          for (int node = 0; node < {BIST_NODE}; node++) offset += read_mask[node] ? NODE_WIDTHS[node] : 1;",
        "          value = read_bits[offset +: 74];",
        "          $display(\"gate bist: BIST capture at %0.0f ns after run %0d: done %b running %b fail bits %018h\",",
        "                   $realtime, starts[0], value[0], value[1], value[73:2]);",
        "        end",
        "      end",
        "    end",
        "  end",
        "",
        "endmodule",
        "",
        "module gate_bist_sram #(",
        "  parameter int PARTITION = 0,",
        "  parameter int NUMBER = 0,",
        "  parameter int WORDS = 64",
        ") (",
        "  input logic clk,",
        "  input logic ce,",
        "  input logic we,",
        "  input logic [$clog2(WORDS) - 1:0] address,",
        "  input logic window,",
        "  input int run",
        ");",
        "",
        "  int reads [WORDS];",
        "  int writes [WORDS];",
        "  bit active = 0;",
        "",
        "  // Count the accesses of a BIST run, and report them when it ends",
        "  always @(posedge clk) begin",
        "    if (window) begin",
        "      if (!active) begin",
        "        active = 1;",
        "        for (int word = 0; word < WORDS; word++) begin",
        "          reads[word] = 0;",
        "          writes[word] = 0;",
        "        end",
        "      end",
        "      if (ce && we) writes[address]++;",
        "      else if (ce) reads[address]++;",
        "    end else if (active) begin",
        "      int complete;",
        "      complete = 0;",
        "      active = 0;",
        "      for (int word = 0; word < WORDS; word++)",
        f"        if (reads[word] == {MARCH_READS} && writes[word] == {MARCH_WRITES}) complete++;",
        "      $display(\"gate bist sram: run %0d partition %0d SRAM %0d: %0d of %0d words read %0d and written %0d times\",",
        f"               run, PARTITION, NUMBER, complete, WORDS, {MARCH_READS}, {MARCH_WRITES});",
        "    end",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# Tools

def verilator_version():
    tool = shutil.which("verilator")
    if not tool:
        raise Failure("verilator is not on PATH")
    banner = subprocess.run([tool, "--version"], capture_output=True, text=True).stdout
    match = re.search(r"Verilator (\d+)\.(\d+)", banner)
    if not match:
        raise Failure("cannot read the version of verilator")
    if int(match.group(1)) < 5:
        raise Failure(f"{tool} is Verilator {match.group(1)}.{match.group(2)}; --timing needs 5 or later")
    return f"Verilator {match.group(1)}.{match.group(2)} at {tool}"


def run(command, log_path, prefix, timeout, heartbeat=None, cwd=ROOT):
    """Runs a command into a log, echoing the lines that start with prefix and a heartbeat while it is quiet"""
    started = time.time()
    last = [started]
    expired = threading.Event()
    stop = threading.Event()
    with open(log_path, "w") as log:
        # Start a session of its own, so that a time-out also ends the compilers below Verilator
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=cwd,
                                   start_new_session=True)

        def end_all():
            expired.set()
            os.killpg(process.pid, signal.SIGKILL)

        def beat():
            while not stop.wait(60):
                if heartbeat and time.time() - last[0] >= 60:
                    say(f"{heartbeat}, {time.time() - started:.0f} s")

        timer = threading.Timer(timeout, end_all)
        timer.start()
        threading.Thread(target=beat, daemon=True).start()
        try:
            for line in process.stdout:
                log.write(line)
                if prefix and any(line.startswith(item) for item in prefix):
                    print(line, end="", flush=True)
                    last[0] = time.time()
            code = process.wait()
        except BaseException:
            os.killpg(process.pid, signal.SIGKILL)
            raise
        finally:
            stop.set()
            timer.cancel()
    if expired.is_set():
        raise Failure(f"{Path(command[0]).name} ran past its limit of {timeout} s (see {log_path})")
    return code, time.time() - started


# Results

def read_results(text, inject, name, table):
    """Checks one simulation log, and returns the misses found in it with each SRAM's results in table"""
    misses = []
    starts = {p: [] for p in range(PARTITIONS)}
    ends = {}
    accesses = {}
    captures = []
    for line in text.splitlines():
        match = re.match(r"gate bist: partition (\d) starts BIST run (\d+)", line)
        if match:
            starts[int(match.group(1))].append(int(match.group(2)))
        match = re.match(r"gate bist: partition (\d) ends BIST run (\d+) at \d+ ns, fail bits ([0-9a-fx]+)", line)
        if match:
            ends[(int(match.group(1)), int(match.group(2)))] = match.group(3)
        match = re.match(r"gate bist sram: run (\d+) partition (\d) SRAM (\d+): (\d+) of (\d+) words", line)
        if match:
            run_number, p, m, complete, words = (int(value) for value in match.groups())
            accesses[(run_number, p, m)] = (complete, words)
        match = re.match(r"gate bist: BIST capture at (\d+) ns after run (\d+): done (\S) running (\S) "
                         r"fail bits (\S+)", line)
        if match:
            captures.append((int(match.group(1)), int(match.group(2)), match.group(3), match.group(4),
                             match.group(5)))

    runs = len(starts[0])
    if runs == 0:
        return ["no partition started a BIST run"], 0
    for p in range(PARTITIONS):
        if starts[p] != list(range(1, runs + 1)):
            misses.append(f"partition {p} started BIST runs {starts[p]}, partition 0 started {runs}")
        for run_number in range(1, runs + 1):
            if (p, run_number) not in ends:
                misses.append(f"partition {p} never ended BIST run {run_number}")

    for run_number in range(1, runs + 1):
        column = f"{name} run {run_number}"

        # Check that March C- reached every word of every SRAM
        short = []
        for p in range(PARTITIONS):
            for m in range(len(SRAMS)):
                complete, words = accesses.get((run_number, p, m), (0, None))
                table[(p, m)][column] = [f"{complete} of {words or '?'} words"]
                if words is None or complete != words:
                    short.append(f"partition {p} SRAM {m} ({complete} of {words or '?'} words)")
                    table[(p, m)]["misses"] += 1
        if short:
            misses.append(f"run {run_number}: March C- did not reach every word of {len(short)} SRAMs, "
                          f"first {short[0]}")
        else:
            say(f"run {run_number}: March C- read and wrote every word of all 72 SRAMs")

        # Check the BIST node after the run
        expected = 0
        if inject:
            for p in range(PARTITIONS):
                for m in range(len(SRAMS)):
                    if faulty(run_number, p, m):
                        expected |= 1 << (12 * p + m)
        results = [capture for capture in captures
                   if capture[1] == run_number and capture[2] == "1" and capture[3] == "0"]
        if not results:
            misses.append(f"run {run_number}: the ring never showed its result (done 1, running 0)")
            for key in table:
                table[key][column].append("no result")
                table[key]["misses"] += 1
            continue
        wrong = set()
        for at, _, _, _, bits in results:
            value = int(bits, 16) if re.fullmatch(r"[0-9a-f]+", bits) else None
            if value != expected and not wrong:
                differ = "unknown" if value is None else bin(value ^ expected).count("1")
                misses.append(f"run {run_number}: the ring shows fail bits {bits} at {at} ns, expected "
                              f"{expected:018x} ({differ} SRAMs differ)")
            for p in range(PARTITIONS):
                for m in range(len(SRAMS)):
                    bit = 12 * p + m
                    if value is None or (value >> bit & 1) != (expected >> bit & 1):
                        wrong.add((p, m))
        for key in table:
            bit = 12 * key[0] + key[1]
            state = "fail" if expected >> bit & 1 else "pass"
            if key in wrong:
                table[key][column].append(f"expected {state}, seen otherwise")
                table[key]["misses"] += 1
            else:
                table[key][column].append(state)
        if not wrong:
            tested = bin(expected).count("1")
            if inject:
                say(f"run {run_number}: the ring shows the fail bits of exactly the {tested} faulty SRAMs "
                    f"in {len(results)} reads")
            else:
                say(f"run {run_number}: the ring shows all 72 SRAMs passing in {len(results)} reads")
    return misses, runs


def write_table(path, table, srams):
    columns = sorted({column for row in table.values() for column in row if column != "misses"})
    lines = ["\t".join(["partition", "sram", "instance", "macro"] + columns + ["result"])]
    for (p, m), row in sorted(table.items()):
        name, cell = srams[m]
        cells = ["; ".join(row.get(column, ["not run"])) for column in columns]
        lines.append("\t".join([str(p), str(m), name.strip().lstrip("\\"), cell] + cells
                               + ["miss" if row["misses"] else "pass"]))
    path.write_text("\n".join(lines) + "\n")


# Main

def main():
    parser = argparse.ArgumentParser(description="Run the bench's BIST test on the final netlists")
    parser.add_argument("--netlist", help="the top's netlist, or an OpenROAD database to write one from")
    parser.add_argument("--partition-netlist", help="the partition's netlist, or an OpenROAD database")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL instead, as a reference")
    parser.add_argument("--work", required=True, help="folder for the simulation files")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--threads", type=int, default=4, help="compile jobs")
    parser.add_argument("--build-timeout", type=int, default=BUILD_SECONDS, help="seconds for the build")
    parser.add_argument("--run-timeout", type=int, default=RUN_SECONDS, help="seconds for each simulation")
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    say(f"simulator {verilator_version()}")
    bench_top, bench_files, timescale = bench_sources()
    library = Library(args.platform, sorted(ROOT.glob("rtl/macros/*.sv")))

    # Read the netlists
    if args.rtl:
        partitions = [f"u_partition_{p}" for p in range(PARTITIONS)]
        srams = rtl_srams()
        design_files = rtl_sources()
        say("simulating the RTL")
    else:
        if not args.netlist or not args.partition_netlist:
            raise Failure("give --netlist and --partition-netlist, or --rtl")
        netlists = []
        for option, name in ((args.netlist, "top_netlist"), (args.partition_netlist, "partition_netlist")):
            path = Path(option)
            if not path.is_file():
                raise Failure(f"no netlist {path}")
            if path.suffix == ".odb":
                path = write_netlist_from_db(path, work, name)
            netlists.append(path)
        top_modules = read_netlist(netlists[0])
        partition_modules = read_netlist(netlists[1])
        if "ldpc_decoder" not in top_modules:
            raise Failure(f"{netlists[0]} has no module ldpc_decoder")
        if "ldpc_partition" not in partition_modules:
            raise Failure(f"{netlists[1]} has no module ldpc_partition")
        if set(top_modules) & set(partition_modules):
            raise Failure(f"both netlists define {', '.join(sorted(set(top_modules) & set(partition_modules)))}")
        partitions = find_partitions(top_modules["ldpc_decoder"])
        partition = partition_modules["ldpc_partition"]
        srams = find_srams(partition)
        for port in ("bist_start", "bist_done", "bist_fail"):
            if port not in partition.ports:
                raise Failure(f"the partition's netlist has no port {port}")
        modules = {**top_modules, **partition_modules}
        cells = {cell for module in modules.values() for cell, _, _ in module.instances} - set(modules)
        top_srams = sum(1 for cell, _, _ in top_modules["ldpc_decoder"].instances if cell in library.macro_cells)
        if top_srams:
            raise Failure(f"the top holds {top_srams} SRAMs of its own, which the BIST node does not report")
        say(f"{len(partitions)} partitions with {len(srams)} SRAMs each, {len(cells)} cell types")
        (work / "cells.v").write_text(cell_models(cells, library))

        # Leave out the physical cells
        copies = []
        for path, found, name in ((netlists[0], top_modules, "top"), (netlists[1], partition_modules, "partition")):
            copy = work / f"sim_{name}.v"
            removed = without_physical_cells(path, copy, found, library)
            say(f"{copy}: {removed} taps, fillers and decaps left out")
            copies.append(copy)
        design_files = [work / "cells.v"] + kit_files(library) + library.macro_files + copies

    # Write the bench wrapper
    (work / "gate_bist_tb.sv").write_text(wrapper(bench_top, partitions, srams, timescale))
    say(f"{len(partitions) * len(srams)} SRAMs: " + ", ".join(f"{number} {name.strip()}" for number, (name, _)
                                                             in enumerate(srams)))

    # Build
    objects = work / "obj"
    image = objects / "Vgate_bist_tb"
    if image.exists():
        image.unlink()
    command = ["verilator", "--binary", "--timing", "--timescale", timescale, "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "gate_bist_tb", "--Mdir", str(objects),
               "-j", str(args.threads), "-o", image.name]
    command += [str(path) for path in design_files + bench_files] + [str(work / "gate_bist_tb.sv")]
    say(f"building with {args.threads} jobs")
    code, seconds = run(command, work / "build.log", ["%Error"], args.build_timeout, heartbeat="still building")
    if code != 0 or not image.is_file():
        raise Failure(f"Verilator could not build the simulation (see {work / 'build.log'})")
    say(f"built in {seconds:.0f} s")

    # Simulate with and without faults
    misses = []
    table = {(p, m): {"misses": 0} for p in range(PARTITIONS) for m in range(len(SRAMS))}
    for inject in (False, True):
        name = "faults" if inject else "clean"
        log = work / f"{name}.log"
        plusargs = ["+test=bist", "+period_ns=1"] + (["+inject_faults"] if inject else [])
        say(f"simulating the bist run {'with stuck-at faults' if inject else 'with fault-free SRAMs'}")
        code, seconds = run([str(image)] + plusargs, log, ["gate bist:", "ERROR", "BENCH", "%Error"],
                            args.run_timeout, heartbeat="still simulating")
        text = log.read_text()
        verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
        say(f"{name} simulation ran {seconds:.0f} s, bench verdict {verdicts[-1] if verdicts else 'missing'}")
        if code != 0 or not verdicts:
            raise Failure(f"the {name} simulation ended early (see {log})")
        if not inject and verdicts[-1] != "PASS":
            misses.append("the bench failed with fault-free SRAMs")
        errors = re.findall(r"^ERROR .*$", text, re.M)
        if inject and not errors:
            misses.append("the bench reported no error with faulty SRAMs")
        if inject and any("BIST" not in error for error in errors):
            misses.append(f"the faults disturbed more than BIST: {next(e for e in errors if 'BIST' not in e)}")
        found, runs = read_results(text, inject, name, table)
        if runs < 2:
            found.append(f"the bench ran {runs} BIST runs, not the two of its bist run")
        misses += [f"{name} simulation: {miss}" for miss in found]

    # Report each SRAM
    write_table(work / "srams.tsv", table, srams)
    passing = sum(1 for row in table.values() if not row["misses"])
    say(f"{passing} of {len(table)} SRAMs pass every item (see {work / 'srams.tsv'})")
    say(f"{time.time() - started:.0f} s in all")
    if misses:
        for miss in misses:
            say(f"miss: {miss}")
        raise Failure(f"{len(misses)} misses")
    say("PASS: every one of the 72 SRAMs was tested by BIST, passed with fault-free models, "
        "and reported its own stuck-at fault on the ring")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        say(f"FAIL: {error}")
        sys.exit(1)
