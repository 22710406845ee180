#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_reset_state.py : four-state outputs after reset on the netlist
# ----------------------------------------------------------------------------

import argparse
import os
import pathlib
import re
import subprocess
import sys

from check_scan_shift import FLAVOURS, cell_models

CORE_PERIOD_NS = 1.0
RING_PERIOD_NS = 10.0
# Both resets are held for the specification's minimum and no longer.
RESET_NS = 50.0
CYCLES = 400
TIMEOUT_S = 1800

# Ring accesses after the idle cycles, 24 ring cycles apart. Each frame gives
# command, node, address and data, then the status and data expected back,
# where None expects the bytes as sent.
NODE = 0
DATA_IN = 0xA5C3_3C5A
FRAMES = (
    (1, NODE, 0x0000, DATA_IN, 0x01, 0x4549_4E4A),
    (2, NODE, 0x0005, 0x1234_5678, 0x01, None),
    (1, NODE, 0x0005, DATA_IN, 0x01, 0x1234_5678),
    (2, NODE, 0x1000 + 512 * 1 + 2 * 5, 0xCAFE_F00D, 0x01, None),
    (2, NODE, 0x1000 + 512 * 1 + 2 * 5 + 1, 0x0BAD_BEEF, 0x01, None),
    (1, NODE, 0x1000 + 512 * 1 + 2 * 5, DATA_IN, 0x01, 0xCAFE_F00D),
    (1, NODE, 0x0013, DATA_IN, 0x02, None),
    (2, NODE, 0x0000, DATA_IN, 0x03, None),
    (1, NODE + 1, 0x0000, DATA_IN, None, None),
    (0, NODE, 0x0001, DATA_IN, None, None),
    (1, NODE, 0x0001, DATA_IN, 0x01, 0x0000_0000),
)
FRAME_SPACING = 24

# ============================================================================
# Outputs and testbench
# ============================================================================

# out_data is zero while not valid, so none of its bits may be unknown.
# scan_out must also be low in functional mode.
GROUPS = (
    ("out_valid", 16, False),
    ("out_data", 512, False),
    ("ring_out_valid", 1, False),
    ("ring_out_data", 8, False),
    ("scan_out", 16, True),
)


# Frame bytes sent and expected
def frame_bytes(frame):
    command, node, address, data, _, _ = frame
    return [command << 4 | node, address >> 8, address & 0xFF,
            data >> 24 & 0xFF, data >> 16 & 0xFF, data >> 8 & 0xFF, data & 0xFF, 0x00]


def expected_bytes(frame):
    sent = frame_bytes(frame)
    _, _, _, _, status, value = frame
    if status is None:
        return sent
    if value is not None:
        sent[3:7] = [value >> 24 & 0xFF, value >> 16 & 0xFF, value >> 8 & 0xFF, value & 0xFF]
    sent[7] = status
    return sent


# Four-state testbench
def testbench(cycles, force):
    checks = ""
    for name, width, low in GROUPS:
        checks += f"""
            if (^{name} === 1'bx) begin
                if (unknown_{name} == 0) begin
                    for (bit_index = {width - 1}; bit_index >= 0; bit_index = bit_index - 1)
                        if ({name}[bit_index] !== 1'b0 && {name}[bit_index] !== 1'b1)
                            first_bit_{name} = bit_index;
                    first_time_{name} = $realtime;
                end
                unknown_{name} = unknown_{name} + 1;
            end"""
        if low:
            checks += f"""
            else if ({name} !== {width}'b0) begin
                if (high_{name} == 0)
                    first_time_{name} = $realtime;
                high_{name} = high_{name} + 1;
            end"""
    counters = "".join(f"    integer unknown_{name} = 0, high_{name} = 0, first_bit_{name} = -1;\n"
                       f"    realtime first_time_{name} = 0;\n" for name, _, _ in GROUPS)
    reports = "".join(f'        $display("GROUP {name} width {width} samples %0d unknown %0d high %0d '
                      f'first_bit %0d first_ns %0.2f", samples, unknown_{name}, high_{name}, '
                      f'first_bit_{name}, first_time_{name});\n' for name, width, _ in GROUPS)
    sends = "".join(f"        send_frame(64'h{''.join(f'{byte:02x}' for byte in frame_bytes(frame))});\n"
                    for frame in FRAMES)
    total = cycles + (len(FRAMES) * FRAME_SPACING + 40) * int(RING_PERIOD_NS / CORE_PERIOD_NS)

    # Bad input case
    forcing = ""
    if force:
        forcing = f"""
    initial begin
        wait (frames_out == 1);
        force dut.{force} = 1'bx;
        $display("FORCED dut.{force} unknown at %0.2f", $realtime);
    end
"""
    return f"""`timescale 1ns/10ps
module reset_state_tb;
    reg core_clk = 1'b0;
    reg ring_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg ring_rst_n = 1'b0;
    reg [7:0] ring_in_data = 8'h00;
    reg ring_in_valid = 1'b0;
    integer frames_out = 0, ring_run = 0;
    wire [511:0] out_data;
    wire [15:0] out_valid;
    wire [7:0] ring_out_data;
    wire [0:0] ring_out_valid;
    wire [15:0] scan_out;
    integer samples = 0, cycle, bit_index;
{counters}
    // Neither clock has an edge at the reset release, so sampling is race free
    initial begin
        #{CORE_PERIOD_NS / 4};
        forever #{CORE_PERIOD_NS / 2} core_clk = ~core_clk;
    end

    initial begin
        #{CORE_PERIOD_NS / 10};
        forever #{RING_PERIOD_NS / 2} ring_clk = ~ring_clk;
    end

    raglan_einj dut (
        .core_clk(core_clk), .ring_clk(ring_clk), .core_rst_n(core_rst_n), .ring_rst_n(ring_rst_n),
        .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'b0), .scan_out(scan_out),
        .in_data(512'b0), .in_valid(16'b0), .out_data(out_data), .out_valid(out_valid),
        .ring_in_data(ring_in_data), .ring_in_valid(ring_in_valid), .ring_node_id(3'd{NODE}),
        .ring_out_data(ring_out_data), .ring_out_valid(ring_out_valid));

    // Frames go in on the falling ring edge, byte 0 first
    task send_frame(input [63:0] bytes);
        integer index;
        begin
            for (index = 7; index >= 0; index = index - 1) begin
                @(negedge ring_clk);
                ring_in_data = bytes[8 * index +: 8];
                ring_in_valid = 1'b1;
            end
            @(negedge ring_clk);
            ring_in_data = 8'h00;
            ring_in_valid = 1'b0;
            repeat ({FRAME_SPACING - 9}) @(negedge ring_clk);
        end
    endtask

    initial begin
        #{RESET_NS};
        repeat ({cycles}) @(negedge core_clk);
{sends}    end

    // Every byte that leaves, for the comparison after the run
    always @(negedge ring_clk) begin
        if (ring_out_valid === 1'b1) begin
            $display("BYTE %0d %h", frames_out, ring_out_data);
            ring_run = ring_run + 1;
        end else if (ring_run != 0) begin
            frames_out = frames_out + 1;
            ring_run = 0;
        end
    end
{forcing}
    initial begin
        #{RESET_NS};
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        $display("RELEASE %0.2f", $realtime);
        for (cycle = 0; cycle < {total}; cycle = cycle + 1) begin
            @(negedge core_clk);
            samples = samples + 1;{checks}
        end
{reports}        $display("FRAMES %0d", frames_out);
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
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--cycles", type=int, default=CYCLES)
    parser.add_argument("--force", help="net under dut forced unknown after the first frame (a bad input)")
    arguments = parser.parse_args()
    total = arguments.cycles + (len(FRAMES) * FRAME_SPACING + 40) * int(RING_PERIOD_NS / CORE_PERIOD_NS)

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    report = pathlib.Path(arguments.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"netlist {arguments.netlist}",
             f"core_clk {CORE_PERIOD_NS} ns, ring_clk {RING_PERIOD_NS} ns, both resets low for {RESET_NS} ns "
             f"from time 0, then {total} core cycles sampled at the falling edge",
             f"scan_en, test_mode and every lane input held low; {len(FRAMES)} ring frames from core cycle "
             f"{arguments.cycles} on, {FRAME_SPACING} ring cycles apart"]
    if arguments.force:
        lines.append(f"bad input: dut.{arguments.force} forced unknown once the first frame has left")
    verdict = "FAIL"
    try:
        # Cell models and testbench
        if "PLATFORM_DIR" not in os.environ:
            raise RuntimeError("PLATFORM_DIR is not set")
        stdcell = pathlib.Path(os.environ["PLATFORM_DIR"]) / "verilog" / "stdcell"
        netlist = pathlib.Path(arguments.netlist).resolve()
        if not netlist.is_file():
            raise RuntimeError(f"no netlist at {netlist}")
        for flavour in FLAVOURS:
            (work / f"cells_{flavour}.v").write_text(cell_models(stdcell, flavour))
        gate = pathlib.Path(__file__).with_name("icg_model.v").read_text()
        (work / "icg.v").write_text(gate + gate.replace("_ASAP7_75t_R ", "_ASAP7_75t_L ")
                                    + gate.replace("_ASAP7_75t_R ", "_ASAP7_75t_SL "))
        (work / "reset_state_tb.v").write_text(testbench(arguments.cycles, arguments.force))

        sources = [f"cells_{flavour}.v" for flavour in FLAVOURS] + ["icg.v", "reset_state_tb.v"]
        sources += [str(pathlib.Path(path).resolve()) for path in arguments.models]
        sources.append(str(netlist))
        # Icarus run
        subprocess.run(["iverilog", "-g2012", "-o", "reset_state.vvp", "-s", "reset_state_tb", *sources],
                       cwd=work, check=True, timeout=TIMEOUT_S, capture_output=True, text=True)
        run = subprocess.run(["vvp", "-n", "reset_state.vvp"], cwd=work, check=True, timeout=TIMEOUT_S,
                             capture_output=True, text=True)
        (work / "reset_state.log").write_text(run.stdout + run.stderr)

        # Output groups
        results = re.findall(r"GROUP (\w+) width (\d+) samples (\d+) unknown (\d+) high (\d+) "
                             r"first_bit (-?\d+) first_ns ([\d.]+)", run.stdout)
        if len(results) != len(GROUPS):
            raise RuntimeError(f"simulation reported {len(results)} of {len(GROUPS)} output groups")
        failed = 0
        for name, width, samples, unknown, high, first_bit, first_ns in results:
            if int(samples) != total:
                raise RuntimeError(f"{name} sampled {samples} times, not {total}")
            ok = int(unknown) == 0 and int(high) == 0
            failed += not ok
            line = f"{name:15s} {int(width):4d} bits, {int(samples)} samples, {int(unknown):4d} unknown"
            if dict((group, low) for group, _, low in GROUPS)[name]:
                line += f", {int(high):4d} not low"
            if not ok:
                where = f"{name}[{first_bit}]" if int(first_bit) >= 0 else name
                line += f"  <- FAIL, first at {where}, {first_ns} ns"
            lines.append(line)

        # Returned frames
        seen = {}
        for index, byte in re.findall(r"^BYTE (\d+) (\w+)$", run.stdout, flags=re.M):
            seen.setdefault(int(index), []).append(byte)
        for index, frame in enumerate(FRAMES):
            want = [f"{byte:02x}" for byte in expected_bytes(frame)]
            got = seen.get(index, [])
            ok = got == want
            failed += not ok
            line = f"frame {index:2d} {' '.join(f'{byte:02x}' for byte in frame_bytes(frame))} -> {' '.join(got)}"
            if not ok:
                line += f"  <- FAIL, expected {' '.join(want)}"
            lines.append(line)
        if len(seen) != len(FRAMES):
            failed += 1
            lines.append(f"{len(seen)} frames left the node, {len(FRAMES)} were sent  <- FAIL")
        verdict = "PASS" if failed == 0 else "FAIL"
    except subprocess.CalledProcessError as error:
        lines.append(f"{error.cmd[0]} failed: {(error.stderr or '').strip()[-2000:]}")
    except subprocess.TimeoutExpired as error:
        lines.append(f"{error.cmd[0]} ran past {TIMEOUT_S} s")
    except Exception as error:
        lines.append(f"cannot run: {error}")
    lines.append(f"reset state: {verdict}")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
