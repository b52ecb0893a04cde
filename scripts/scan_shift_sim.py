#!/usr/bin/env python3
import argparse
import json
import random
import re
import subprocess
import sys
import time
from pathlib import Path

root = Path(__file__).resolve().parent.parent
flow_build = root / "build" / "flow"
work_root = root / "build" / "gatesim"
kit = Path("/opt/orfs/flow/platforms/asap7/verilog")

# The kit's sequential file stops Icarus (ifnone on an edge path in
# DFFASRHQNx1), and its UDP flops update in the active region, so at zero
# delay a flop behind more clock buffers takes the new value of the flop
# ahead of it. The flops, latches, clock gates and the single-port SRAM
# therefore come from scan_sim_cells.v. Every combinational cell is the kit's
# own model.
cell_models = [kit / "stdcell" / name for name in (
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
)] + [root / "scripts" / "scan_sim_cells.v"]
memory_models = [root / "rtl" / "models" / "pbc_tb_pkg.sv", root / "rtl" / "models" / "fakeregfile_128x64.sv"]
clocks = {"clk", "pclk", "tck"}
held_high = {"scan_mode", "scan_enable", "rst_n", "presetn", "trst_n"}


def run(command, log, cwd):
    start = time.time()
    with open(log, "w") as handle:
        code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode
    return code, time.time() - start


def verilog_name(name):
    name = name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


# NETLIST
def database(design, given):
    if given:
        path = Path(given)
    else:
        path = flow_build / design / "6_final.odb"
        if not path.is_file():
            path = flow_build / design / "scan_place.odb"
    if not path.is_file():
        sys.exit(f"gate simulation: database {path} not found")
    return path.resolve()


# The kit ships behavioural models for its RVT cells only, and
# scan_sim_cells.v models one drive strength of each sequential cell. The
# other threshold and drive variants have the same function, so the
# simulation copy names the modelled twin. Fill, decap and tap cells have no
# pins and are dropped.
def twins(text):
    text = re.sub(r"(_ASAP7_75t_)(L|SL)\b", r"\1R", text)
    text = re.sub(r"\b(SDFH|SDFL|DFFHQN|DFFLQN|DHL|DLL)x\d_ASAP7_75t_R\b", r"\1x1_ASAP7_75t_R", text)
    return re.sub(r"\bICGx\d+(p\d+)?(DC)?_ASAP7_75t_R\b", "ICGx1_ASAP7_75t_R", text)


def export(design, database, work):
    netlist = work / f"{design}_{database.stem}.v"
    (work / "export.tcl").write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    code, _ = run(["openroad", "-no_init", "-threads", "1", "-exit", str(work / "export.tcl")], work / "export.log", work)
    if code or not netlist.is_file():
        sys.exit(f"gate simulation: write_verilog of {database} failed, see {work / 'export.log'}")
    text, dropped = re.subn(r"^[ \t]*[A-Za-z_]\w*[ \t]+(\\\S+|\S+)[ \t]*\(\);[ \t]*\n", "", twins(netlist.read_text()), flags=re.M)
    print(f"gate simulation: {design} from {database}, {dropped} cells without pins dropped")
    return text


def instances(text):
    return {name.replace("\\", "") for name in re.findall(r"^[ \t]*[A-Za-z_]\w*[ \t]+(\\\S+|[A-Za-z_]\S*)[ \t]*\(", text, re.M)}


def ports(text, module):
    header = re.search(rf"module {module} \((.*?)\);(.*?)\n\n", text, re.S)
    found = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", header.group(2), re.M):
        for name in names.split(","):
            found.append((direction, width, name.strip()))
    return found


def cut(text, instance):
    pattern = re.escape(verilog_name(instance)) + r"\s*\((.*?)\);"
    match = re.search(pattern, text, re.S)
    if not match:
        sys.exit(f"scan_shift_sim: instance {instance} not in the netlist")
    body = re.sub(r"\.SI\([^()]*\)", ".SI()", match.group(0))
    if body == match.group(0):
        sys.exit(f"scan_shift_sim: {instance} has no SI connection to cut")
    return text[:match.start()] + body + text[match.end():]


# BENCH
# Bits are driven a quarter period after the rising edge and scan_out is
# sampled just before the next one. Every flop starts unknown, so scan_out
# must stay unknown until the chain is full and then repeat the input
# exactly the chain's shift cycles later, inverted if its parity is odd.
def bench(design, port_list, chains, cycles, seed):
    width = len(chains)
    connections = []
    for direction, bus, name in port_list:
        if name in clocks:
            connections.append(f".{name}(clock)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{name}(1'b{int(name in held_high)})" if not bus else f".{name}('0)")
        else:
            connections.append(f".{name}()")
    settings = "\n".join(f"        DELAY[{index}] = {chain['shift_cycles']};\n        PARITY[{index}] = {chain['parity']};"
                         for index, chain in enumerate(chains))
    joined = ",\n        ".join(connections)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;

    localparam int CHAINS = {width};
    localparam int CYCLES = {cycles};
    int                DELAY [CHAINS];
    bit                PARITY [CHAINS];

    logic              clock = 1'b0;
    logic [CHAINS-1:0] scan_in = 'x;
    wire  [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] sent [CYCLES];
    logic [31:0]       lfsr = 32'h{seed:08x};
    int                errors [CHAINS];
    int                checked [CHAINS];
    int                failed;

    {design} dut (
        {joined}
    );

    always #5 clock = ~clock;

    initial begin
{settings}
        for (int c = 0; c < CHAINS; c++) begin
            errors[c] = 0;
            checked[c] = 0;
        end
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(posedge clock);
            #2.5;
            for (int c = 0; c < CHAINS; c++) begin
                lfsr = {{lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]}};
                scan_in[c] = lfsr[0];
            end
            sent[cycle] = scan_in;
            #6.5;
            for (int c = 0; c < CHAINS; c++) begin
                if (cycle < DELAY[c]) begin
                    if (scan_out[c] !== 1'bx) begin
                        if (errors[c] < 4) $display("MISMATCH chain %0d cycle %0d: %b before the chain is full", c, cycle, scan_out[c]);
                        errors[c]++;
                    end
                end else begin
                    checked[c]++;
                    if (scan_out[c] !== (sent[cycle - DELAY[c]][c] ^ PARITY[c])) begin
                        if (errors[c] < 4) $display("MISMATCH chain %0d cycle %0d: %b, expected %b", c, cycle, scan_out[c],
                                                    sent[cycle - DELAY[c]][c] ^ PARITY[c]);
                        errors[c]++;
                    end
                end
            end
        end
        failed = 0;
        for (int c = 0; c < CHAINS; c++) begin
            $display("CHAIN %0d cycles %0d parity %0d checked %0d errors %0d %s", c, DELAY[c], PARITY[c], checked[c], errors[c],
                     errors[c] == 0 && checked[c] > DELAY[c] ? "pass" : "FAIL");
            if (errors[c] != 0 || checked[c] <= DELAY[c]) failed++;
        end
        if (failed == 0) $display("SCAN SHIFT PASS %0d chains", CHAINS);
        else $display("SCAN SHIFT FAIL %0d of %0d chains", failed, CHAINS);
        $finish;
    end

endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", choices=["pbc_slice", "graupel_pbc"])
    parser.add_argument("--database", help="database of the level (default 6_final.odb, else scan_place.odb)")
    parser.add_argument("--slice-database", help="slice database for a graupel_pbc run (same default)")
    parser.add_argument("--chains", help="chain file (default build/flow/LEVEL/scan_chains.json)")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="open the SI pin of the middle flop of this chain in a copy of the netlist")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    chain_file = Path(options.chains) if options.chains else flow_build / options.design / "scan_chains.json"
    description = json.loads(chain_file.read_text())
    chains = description["segments"] if options.design == "pbc_slice" else description["chains"]
    work = work_root / "scan" / options.design
    work.mkdir(parents=True, exist_ok=True)
    text = export(options.design, database(options.design, options.database), work)
    netlists = []
    if options.design == "graupel_pbc":
        slice_text = export("pbc_slice", database("pbc_slice", options.slice_database), work)
        (work / "pbc_slice_sim.v").write_text(slice_text)
        netlists.append(work / "pbc_slice_sim.v")

    # A chain file from another stitch is caught here, before the long run
    found = instances(text)
    for chain in chains:
        elements = chain["elements"] if options.design == "pbc_slice" else chain["top"]["elements"]
        missing = [name for name in elements if name.replace("\\", "") not in found]
        if missing:
            sys.exit(f"scan_shift_sim: {len(missing)} elements of chain {chains.index(chain)} in {chain_file} are not in the netlist, first {missing[0]}")

    label = "shift"
    if options.cut is not None:
        elements = chains[options.cut]["elements"] if options.design == "pbc_slice" else chains[options.cut]["top"]["elements"]
        flop_names = [name for name in elements if not name.startswith("scan_lockup_")]
        victim = flop_names[len(flop_names) // 2]
        text = cut(text, victim)
        label = f"cut{options.cut}"
        print(f"scan_shift_sim: SI of {victim} (chain {options.cut}) opened in the {label} copy")
    design_netlist = work / f"{options.design}_{label}.v"
    design_netlist.write_text(text)
    netlists.append(design_netlist)

    longest = max(chain["shift_cycles"] for chain in chains)
    cycles = 2 * longest + 64
    seed = random.Random(options.seed).getrandbits(32) | 1
    tb = work / f"scan_shift_tb_{label}.sv"
    tb.write_text(bench(options.design, ports(text, options.design), chains, cycles, seed))

    image = work / f"scan_shift_{label}.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb"] + [str(path) for path in cell_models + memory_models + netlists] + [str(tb)]
    code, compile_seconds = run(command, work / f"compile_{label}.log", work)
    if code:
        print(f"scan_shift_sim: compile failed, see {work / f'compile_{label}.log'}")
        return 1
    code, run_seconds = run(["vvp", "-n", str(image)], work / f"sim_{label}.log", work)
    log = (work / f"sim_{label}.log").read_text()
    summary = [line for line in log.splitlines() if line.startswith(("CHAIN", "SCAN SHIFT", "MISMATCH"))]
    print("\n".join(summary[:80]))
    print(f"scan_shift_sim: {len(chains)} chains, {cycles} shift cycles, compile {compile_seconds:.0f} s, run {run_seconds:.0f} s, log {work / f'sim_{label}.log'}")
    passed = code == 0 and f"SCAN SHIFT PASS {len(chains)} chains" in log
    chain_passes = sum(1 for line in summary if line.startswith("CHAIN") and line.endswith(" pass"))
    if passed and chain_passes != len(chains):
        passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
