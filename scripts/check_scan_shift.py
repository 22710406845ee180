#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_scan_shift.py : shift simulation through every scan chain
# ----------------------------------------------------------------------------

import argparse
import os
import pathlib
import random
import re
import subprocess
import sys

FLAVOURS = ("L", "R", "SL")
CELL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
FLOP_OUTPUT_DELAY = "0.01"
TAIL_CYCLES = 64
TIMEOUT_S = 3600


# ============================================================================
# Cell models
# ============================================================================

def cell_models(stdcell, flavour):
    """The kit's RVT models renamed to one flavour, ready for a zero-delay run."""
    text = ""
    for name in CELL_FILES:
        source = (stdcell / name).read_text()
        # Specify blocks removed
        source = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", source, flags=re.S | re.M)
        # Kit clock gate model removed
        source = re.sub(r"`celldefine\s*module ICG\w+.*?endmodule\s*`endcelldefine", "", source, flags=re.S)
        # The delayed input copies are driven only by the specify block, so
        # they are assigned here.
        def drive_delayed(module):
            text = module.group(0)
            inputs = set(re.findall(r"\w+", " ".join(re.findall(r"^\s*input\s+([^;]*);", text, flags=re.M))))
            names = [name for name in re.findall(r"\bdelayed_(\w+)", text) if name in inputs]
            assigns = "".join(f"\n\tassign delayed_{name} = {name};" for name in dict.fromkeys(names))
            return re.sub(r"^endmodule\b", lambda found: assigns.lstrip("\n") + "\nendmodule", text, count=1, flags=re.M)
        source = re.sub(r"^module\b.*?^endmodule\b", drive_delayed, source, flags=re.S | re.M)
        # Flop outputs get a small delay, so that they change after the
        # zero-delay clock tree has switched.
        if "SEQ" in name:
            source = re.sub(r"^(\s*)buf \((QN?),", rf"\1buf #{FLOP_OUTPUT_DELAY} (\2,", source, flags=re.M)
        text += source.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ").replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}(")
    return text


# ============================================================================
# Chains and testbench
# ============================================================================

# Chain lengths from the listing
def chain_lengths(path):
    lengths = {}
    for line in path.read_text().split("\n"):
        fields = line.split()
        if len(fields) >= 3:
            lengths[int(fields[0])] = lengths.get(int(fields[0]), 0) + 1
    return [lengths[chain] for chain in sorted(lengths)]


def testbench(lengths, cycles, seed):
    """All chains shift together. Each scan_out must repeat its scan_in after
    the chain's length, inverted when that length is odd, since SDFH has QN only."""
    chains = len(lengths)
    rng = random.Random(seed)
    pattern = [[rng.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]
    words = "\n".join("".join(str(pattern[c][t]) for c in reversed(range(chains))) for t in range(cycles))
    return words, f"""`timescale 1ns/10ps
module scan_shift_tb;
    localparam CHAINS = {chains};
    localparam CYCLES = {cycles};
    integer length [0:CHAINS-1];
    reg clock = 0;
    reg [CHAINS-1:0] stimulus [0:CYCLES-1];
    reg [CHAINS-1:0] scan_in = 0;
    wire [CHAINS-1:0] scan_out;
    wire [511:0] out_data;
    wire [15:0] out_valid;
    wire [7:0] ring_out_data;
    wire ring_out_valid;
    integer cycle, chain, errors [0:CHAINS-1], checked [0:CHAINS-1];
    reg expected;

    raglan_einj dut (
        .core_clk(clock), .ring_clk(clock), .core_rst_n(1'b1), .ring_rst_n(1'b1),
        .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
        .in_data(512'b0), .in_valid(16'b0), .out_data(out_data), .out_valid(out_valid),
        .ring_in_data(8'b0), .ring_in_valid(1'b0), .ring_node_id(3'b0),
        .ring_out_data(ring_out_data), .ring_out_valid(ring_out_valid));

    initial begin
        $readmemb("stimulus.txt", stimulus);
{"".join(f"        length[{c}] = {n};" + chr(10) for c, n in enumerate(lengths))}        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            errors[chain] = 0;
            checked[chain] = 0;
        end
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            scan_in = stimulus[cycle];
            #4;
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                if (cycle >= length[chain]) begin
                    expected = stimulus[cycle - length[chain]][chain] ^ (length[chain] % 2);
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== expected)
                        errors[chain] = errors[chain] + 1;
                end
            #1 clock = 1;
            #5 clock = 0;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            $display("CHAIN %0d length %0d checked %0d mismatches %0d", chain, length[chain], checked[chain], errors[chain]);
        $finish;
    end
endmodule
"""


# ============================================================================
# Simulation and verdict
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    report = pathlib.Path(arguments.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"netlist {arguments.netlist}"]
    verdict = "FAIL"
    try:
        # Cell models and testbench
        stdcell = pathlib.Path(os.environ["PLATFORM_DIR"]) / "verilog" / "stdcell"
        lengths = chain_lengths(pathlib.Path(arguments.chains))
        if len(lengths) != 16:
            raise RuntimeError(f"{len(lengths)} chains listed, not 16")
        cycles = max(lengths) + TAIL_CYCLES
        for flavour in FLAVOURS:
            (work / f"cells_{flavour}.v").write_text(cell_models(stdcell, flavour))
        gate = pathlib.Path(__file__).with_name("icg_model.v").read_text()
        (work / "icg.v").write_text(gate + gate.replace("_ASAP7_75t_R ", "_ASAP7_75t_L ")
                                    + gate.replace("_ASAP7_75t_R ", "_ASAP7_75t_SL "))
        words, bench = testbench(lengths, cycles, seed=7)
        (work / "stimulus.txt").write_text(words + "\n")
        (work / "scan_shift_tb.v").write_text(bench)

        sources = [f"cells_{flavour}.v" for flavour in FLAVOURS] + ["icg.v", "scan_shift_tb.v"]
        sources += [str(pathlib.Path(path).resolve()) for path in arguments.models]
        sources.append(str(pathlib.Path(arguments.netlist).resolve()))
        # Icarus run
        subprocess.run(["iverilog", "-g2012", "-o", "shift.vvp", "-s", "scan_shift_tb", *sources],
                       cwd=work, check=True, timeout=TIMEOUT_S, capture_output=True, text=True)
        run = subprocess.run(["vvp", "-n", "shift.vvp"], cwd=work, check=True, timeout=TIMEOUT_S,
                             capture_output=True, text=True)
        results = re.findall(r"CHAIN (\d+) length (\d+) checked (\d+) mismatches (\d+)", run.stdout)
        if len(results) != len(lengths):
            raise RuntimeError(f"simulation reported {len(results)} of {len(lengths)} chains")
        # Verdict by chain
        failed = 0
        for chain, length, checked, mismatches in results:
            ok = int(checked) >= TAIL_CYCLES and int(mismatches) == 0
            failed += not ok
            lines.append(f"chain {int(chain):2d}: {int(length):4d} flops, {int(checked):4d} bits compared, "
                         f"{int(mismatches):4d} wrong{'' if ok else '  <- FAIL'}")
        verdict = "PASS" if failed == 0 else "FAIL"
        lines.append(f"{len(lengths) - failed} of {len(lengths)} chains shift through, {cycles} cycles")
    except subprocess.CalledProcessError as error:
        lines.append(f"{error.cmd[0]} failed: {(error.stderr or '').strip()[-2000:]}")
    except Exception as error:
        lines.append(f"cannot run: {error}")
    lines.append(f"scan shift: {verdict}")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
