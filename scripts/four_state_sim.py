#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

from scan_shift_sim import (cell_models, database, export, kit, memory_models, ports, root, run, twins,
                            verilog_name, work_root)

# CONTROL OUTPUTS
top_controls = ["patch_ready"]
top_controls += [f"axi{bank}_{name}" for bank in range(4) for name in ("awvalid", "wvalid", "bready")]
top_controls += ["apb_pready", "apb_pslverr", "apb_irq", "tdo"]
slice_controls = ["entry_credit", "alloc_req", "word_req", "word_valid", "frame_busy", "mbist_done"]
sram_controls = {"fakeregfile_128x64": ["rclk", "ren_in", "wclk", "wen_in"], "fakeram_256x64": ["clk", "ce_in", "we_in"]}

# CLOCKS AND RESETS
# name: half period and first edge in ns
clock_waves = {"clk": (0.5, 0.5), "pclk": (2.5, 2.63), "tck": (10.0, 10.29)}

# reset: clock, minimum length in cycles of that clock
# At the top all three start together, as at power-on, where rst_n must
# outlast the third tck edge of the TAP's reset (64 clk cycles).
resets = {"pbc_slice": {"rst_n": ("clk", 16)},
          "graupel_pbc": {"rst_n": ("clk", 64), "presetn": ("pclk", 8), "trst_n": ("tck", 4)}}

# IDLE INPUTS
# TMS and TDI rest high as with the pull-ups of IEEE 1149.1, so the TAP stays
# in Test-Logic-Reset. The L2 is ready and sends no response. Every other
# input is 0, scan_mode and scan_enable included.
idle_high = {"tms", "tdi"} | {f"axi{bank}_{name}" for bank in range(4) for name in ("awready", "wready")}

# KIT CELLS
kit_sequential = kit / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
output_pins = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


# MODEL CHECK
# Every sequential cell of the kit except the one with asynchronous set and
# reset is driven one input at a time with random 0, 1, x and z, and its own
# model (under the name of its modelled twin) must give the same output as the
# kit's UDP tables after every step. The kit's models are read from the PDK
# and written to the work folder with their timing blocks removed.
def check_models(work, own_models, steps, seed):
    text = kit_sequential.read_text()
    primitives = [re.search(rf"primitive {name} \(.*?endprimitive", text, re.S).group(0)
                  for name in ("altos_dff", "altos_dff_err", "altos_latch")]
    cells = []
    bodies = []
    for match in re.finditer(r"module (\w+)_ASAP7_75t_R \((.*?)\);(.*?)endmodule", text, re.S):
        name, pins, body = match.groups()
        if name == "DFFASRHQNx1":
            continue
        pins = [pin.strip() for pin in pins.split(",")]
        body = re.sub(r"specify.*?endspecify", "", body, flags=re.S)
        bind = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in pins[1:])
        bodies.append(f"module kit_{name} ({', '.join(pins)});{body.replace('// Function', bind + chr(9) + '// Function', 1)}endmodule")
        cells.append((name, twins(f"{name}_ASAP7_75t_R"), pins))
    (work / "kit_sequential.v").write_text("`timescale 1ns/10ps\n" + "\n\n".join(primitives + bodies) + "\n")

    lines = ["`timescale 1ns/10ps", "module model_check;", f"    integer seed = {seed};", "    integer step;", "    integer pin;",
             "    integer errors = 0;", "    reg value;", "    reg differs;", ""]
    for index, (name, twin, pins) in enumerate(cells):
        lines.append(f"    reg [{len(pins) - 2}:0] in{index} = '0;")
        lines.append(f"    wire kit{index}, own{index};")
        connections = ", ".join(f".{pin}(in{index}[{position}])" for position, pin in enumerate(pins[1:]))
        lines.append(f"    kit_{name} kit_cell{index} (.{pins[0]}(kit{index}), {connections});")
        lines.append(f"    {twin} own_cell{index} (.{pins[0]}(own{index}), {connections});")
    lines += ["", "    initial begin", "        #1;", f"        for (step = 0; step < {steps}; step = step + 1) begin",
              "            case ($unsigned($random(seed)) % 8)", "                0, 1, 2: value = 1'b0;",
              "                3, 4, 5: value = 1'b1;", "                6: value = 1'bx;", "                default: value = 1'bz;",
              "            endcase", f"            case ($unsigned($random(seed)) % {len(cells)})"]
    for index, (name, twin, pins) in enumerate(cells):
        clock = pins[1:].index("CLK")
        lines.append(f"                {index}: begin")
        lines.append(f"                    pin = $unsigned($random(seed)) % {len(pins)};")
        lines.append(f"                    in{index}[pin >= {len(pins) - 1} ? {clock} : pin] = value;")
        lines.append("                end")
    lines += ["            endcase", "            #1;", "            differs = 1'b0;"]
    for index, (name, twin, pins) in enumerate(cells):
        lines.append(f"            if (kit{index} !== own{index}) begin")
        lines.append(f"                if (errors < 10) $display(\"MODEL DIFFERS {name} as {twin} step %0d inputs %b: kit %b own %b\", "
                     f"step, in{index}, kit{index}, own{index});")
        lines.append("                differs = 1'b1;")
        lines.append("            end")
    lines += ["            if (differs) errors = errors + 1;", "        end",
              f"        if (errors == 0) $display(\"MODEL CHECK PASS {len(cells)} cells {steps} steps\");",
              f"        else $display(\"MODEL CHECK FAIL outputs differ after %0d of {steps} steps\", errors);", "        $finish;", "    end",
              "", "endmodule", ""]
    (work / "model_check.v").write_text("\n".join(lines))

    image = work / "model_check.vvp"
    code, _ = run(["iverilog", "-g2012", "-o", str(image), "-s", "model_check", str(work / "kit_sequential.v"), str(own_models),
                   str(work / "model_check.v")], work / "model_check_compile.log", work)
    if code:
        print(f"four_state_sim: model check does not compile, see {work / 'model_check_compile.log'}")
        return False
    code, _ = run(["vvp", "-n", str(image)], work / "model_check.log", work)
    log = (work / "model_check.log").read_text()
    print("\n".join(line for line in log.splitlines() if line.startswith("MODEL")))
    return code == 0 and f"MODEL CHECK PASS {len(cells)} cells" in log


# NETLIST EDITS
def sram_instances(text):
    return re.findall(r"^[ \t]*(fakeregfile_128x64|fakeram_256x64)[ \t]+(\\\S+|\S+)[ \t]*\(", text, re.M)


def cut_driver(text, port):
    pattern = r"\.(" + "|".join(sorted(output_pins)) + r")\(" + re.escape(port) + r"\s*\)"
    found = list(re.finditer(pattern, text))
    if len(found) != 1:
        sys.exit(f"four_state_sim: {len(found)} cell outputs drive {port}, expected one")
    match = found[0]
    return text[:match.start()] + f".{match.group(1)}()" + text[match.end():]


# BENCH
# Every reset is asserted at time zero for its minimum length with its clock
# running, then released a quarter period after an edge. Checking starts once
# every domain has seen three edges after its release (two synchronizer
# stages and the first register). Every checked signal is sampled 0.2 ns
# after each clk edge, clear of the other clocks' edges, so a gated clock is
# seen while clk is high.
def bench(design, port_list, checked, cycles, skipped, lengths):
    declarations = []
    connections = []
    data_outputs = []
    for direction, bus, name in port_list:
        width = f"{bus} " if bus else ""
        connections.append(f".{name}({name})")
        if name in clock_waves:
            declarations.append(f"    logic {name} = 1'b0;")
        elif name in resets[design]:
            declarations.append(f"    logic {name} = 1'b{int(name == skipped)};")
        elif direction == "input":
            declarations.append(f"    logic {width}{name} = {'1' if name in idle_high else '0'};")
        else:
            declarations.append(f"    wire  {width}{name};")
            if name not in checked:
                data_outputs.append((name, int(bus[1:].split(":")[0]) + 1 if bus else 0))

    waves = []
    for name in clock_waves:
        if any(name == port for _, _, port in port_list):
            half, first = clock_waves[name]
            waves.append(f"    initial begin\n        #{first - half};\n        forever #{half} {name} = ~{name};\n    end")

    releases = []
    for name, (clock, length) in resets[design].items():
        length = lengths.get(name, length)
        half = clock_waves[clock][0]
        releases.append(f"    bit {name}_done = 1'b0;\n\n    initial begin\n        repeat ({length}) @(posedge {clock});\n"
                        f"        #{half / 2} {name} = 1'b1;\n        repeat (3) @(posedge {clock});\n        {name}_done = 1'b1;\n    end")
    ready = " && ".join(f"{name}_done" for name in resets[design])

    observe = "\n".join(f"    assign observed[{index}] = {expression};" for index, (_, expression) in enumerate(checked.items()))
    report = ("CHECKED %0s unknown %0d of %0d samples, first at %0.2f ns, last value %b, "
              "last unknown before the check at %0.2f ns")
    reports = "\n".join(f"        $display(\"{report}\", \"{name}\", unknown[{index}], samples, first[{index}], "
                        f"observed[{index}], settled[{index}]);" for index, name in enumerate(checked))
    data_reports = "\n".join(f"        count = 0;\n        for (int b = 0; b < {max(width, 1)}; b++) if ({name}{'[b]' if width else ''} !== 1'b0 "
                             f"&& {name}{'[b]' if width else ''} !== 1'b1) count++;\n"
                             f"        $display(\"DATA %0s unknown bits %0d of %0d at the end\", \"{name}\", count, {max(width, 1)});"
                             for name, width in data_outputs)
    joined = ",\n        ".join(connections)
    return f"""`timescale 1ns/1ps
module four_state_tb;

    localparam int SIGNALS = {len(checked)};
    localparam int CYCLES = {cycles};

{chr(10).join(declarations)}

    wire [SIGNALS-1:0] observed;
    int                unknown [SIGNALS];
    real               first [SIGNALS];
    real               settled [SIGNALS];
    int                at_start = 0;
    int                samples = 0;
    int                failed = 0;
    int                count;

    {design} dut (
        {joined}
    );

    // CLOCKS
{chr(10).join(waves)}

    // RESETS
{chr(10).join(releases)}

    // CHECKED SIGNALS
{observe}

    initial begin
        $timeformat(-9, 2, " ns", 0);
        for (int i = 0; i < SIGNALS; i++) begin
            unknown[i] = 0;
            first[i] = 0;
            settled[i] = 0;
        end

        // BEFORE THE FIRST EDGE
        #0.2;
        for (int i = 0; i < SIGNALS; i++) if (observed[i] !== 1'b0 && observed[i] !== 1'b1) at_start++;
        $display("UNKNOWN AT START %0d of %0d signals", at_start, SIGNALS);

        // RESET
        while (!({ready})) begin
            for (int i = 0; i < SIGNALS; i++) if (observed[i] !== 1'b0 && observed[i] !== 1'b1) settled[i] = $realtime;
            @(clk);
            #0.2;
        end
        $display("CHECK FROM %0t", $realtime);

        // AFTER RESET
        for (int sample = 0; sample < 2 * CYCLES; sample++) begin
            if (sample % 2) @(negedge clk);
            else @(posedge clk);
            #0.2;
            samples++;
            for (int i = 0; i < SIGNALS; i++) begin
                if (observed[i] !== 1'b0 && observed[i] !== 1'b1) begin
                    if (unknown[i] == 0) first[i] = $realtime;
                    unknown[i]++;
                end
            end
        end
{reports}
{data_reports}
        for (int i = 0; i < SIGNALS; i++) if (unknown[i] != 0) failed++;
        if (failed == 0 && samples == 2 * CYCLES) $display("FOUR STATE PASS %0d signals %0d samples", SIGNALS, samples);
        else $display("FOUR STATE FAIL %0d of %0d signals unknown", failed, SIGNALS);
        $finish;
    end

endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", choices=["pbc_slice", "graupel_pbc"])
    parser.add_argument("--database", help="database of the level (default 6_final.odb, else scan_place.odb)")
    parser.add_argument("--slice-database", help="slice database for a graupel_pbc run (same default)")
    parser.add_argument("--cycles", type=int, default=4000, help="clk cycles checked after the last reset has settled")
    parser.add_argument("--skip-reset", metavar="RESET", help="hold this reset deasserted from time zero (bad input)")
    parser.add_argument("--cut-driver", metavar="PORT", help="open the cell output that drives this port in a copy of the netlist (bad input)")
    parser.add_argument("--hold", action="append", default=[], metavar="RESET=CYCLES",
                        help="hold this reset longer than its minimum (diagnosis)")
    parser.add_argument("--cell-models", default=str(root / "scripts" / "scan_sim_cells.v"))
    parser.add_argument("--model-steps", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    if options.skip_reset and options.skip_reset not in resets[options.design]:
        parser.error(f"{options.design} has no reset {options.skip_reset}")
    lengths = {}
    for item in options.hold:
        name, _, cycles = item.partition("=")
        if name not in resets[options.design] or not cycles.isdigit() or int(cycles) < resets[options.design][name][1]:
            parser.error(f"--hold {item}: a reset of {options.design} and at least its minimum length")
        lengths[name] = int(cycles)

    work = work_root / "four_state" / options.design
    work.mkdir(parents=True, exist_ok=True)
    own_models = Path(options.cell_models).resolve()
    if not check_models(work, own_models, options.model_steps, random.Random(options.seed).getrandbits(31)):
        print("four_state_sim: the cell models differ from the kit, no simulation run")
        return 1

    text = export(options.design, database(options.design, options.database), work)
    netlists = []
    slice_text = text
    if options.design == "graupel_pbc":
        slice_text = export("pbc_slice", database("pbc_slice", options.slice_database), work)
        (work / "pbc_slice_sim.v").write_text(slice_text)
        netlists.append(work / "pbc_slice_sim.v")

    # CHECKED SIGNALS
    checked = {}
    srams = sram_instances(slice_text)
    if options.design == "pbc_slice":
        for name in slice_controls:
            checked[name] = name
        for master, instance in srams:
            for pin in sram_controls[master]:
                checked[f"{instance.replace(chr(92), '')}.{pin}"] = f"dut.{verilog_name(instance)}.{pin}"
    else:
        for name in top_controls:
            checked[name] = name
        slices = re.findall(r"^[ \t]*pbc_slice[ \t]+(\\\S+|\S+)[ \t]*\(", text, re.M)
        if len(slices) != 8:
            sys.exit(f"four_state_sim: {len(slices)} pbc_slice instances in the netlist, expected 8")
        for instance in slices:
            for name in slice_controls:
                checked[f"{instance.replace(chr(92), '')}.{name}"] = f"dut.{verilog_name(instance)}.{name}"
            for master, sram in srams:
                for pin in sram_controls[master]:
                    checked[f"{instance.replace(chr(92), '')}.{sram.replace(chr(92), '')}.{pin}"] = \
                        f"dut.{verilog_name(instance)}.{verilog_name(sram)}.{pin}"
    if len(srams) != 5:
        sys.exit(f"four_state_sim: {len(srams)} SRAM instances in the slice netlist, expected 5")

    # BAD INPUTS AND LONGER RESETS
    parts = []
    if options.cut_driver:
        text = cut_driver(text, options.cut_driver)
        parts.append(f"cut_{options.cut_driver}")
        print(f"four_state_sim: driver of {options.cut_driver} opened in this copy of the netlist")
    if options.skip_reset:
        parts.append(f"skip_{options.skip_reset}")
        print(f"four_state_sim: {options.skip_reset} held deasserted from time zero")
    for name, cycles in lengths.items():
        parts.append(f"{name}{cycles}")
        print(f"four_state_sim: {name} held for {cycles} cycles of {resets[options.design][name][0]}")
    label = "_".join(parts) or "idle"
    design_netlist = work / f"{options.design}_{label}.v"
    design_netlist.write_text(text)
    netlists.append(design_netlist)

    tb = work / f"four_state_tb_{label}.sv"
    tb.write_text(bench(options.design, ports(text, options.design), checked, options.cycles, options.skip_reset, lengths))
    image = work / f"four_state_{label}.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "four_state_tb"]
    command += [str(path) for path in cell_models[:-1] + [own_models] + memory_models + netlists] + [str(tb)]
    code, compile_seconds = run(command, work / f"compile_{label}.log", work)
    if code:
        print(f"four_state_sim: compile failed, see {work / f'compile_{label}.log'}")
        return 1
    code, run_seconds = run(["vvp", "-n", str(image)], work / f"sim_{label}.log", work)
    log = (work / f"sim_{label}.log").read_text()

    results = re.findall(r"^CHECKED (\S+) unknown (\d+) of (\d+) samples", log, re.M)
    unknown = [name for name, count, _ in results if int(count)]
    for line in log.splitlines():
        if line.startswith(("UNKNOWN AT START", "CHECK FROM", "DATA", "FOUR STATE")) or line.startswith("CHECKED") and line.split()[1] in unknown:
            print(line)
    print(f"four_state_sim: {len(checked)} signals, {options.cycles} clk cycles, compile {compile_seconds:.0f} s, "
          f"run {run_seconds:.0f} s, log {work / f'sim_{label}.log'}")
    passed = (code == 0 and f"FOUR STATE PASS {len(checked)} signals {2 * options.cycles} samples" in log
              and len(results) == len(checked) and not unknown
              and all(int(samples) == 2 * options.cycles for _, _, samples in results))
    if unknown:
        print(f"four_state_sim: unknown after reset: {', '.join(unknown)}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
