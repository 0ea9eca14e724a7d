#!/usr/bin/env python3
"""Rise and fall delays of candidate clock entries at the slow and fast corners.

Each candidate is a chain of kit cells from a clock port to the first stage of
its tree, with the loads that the final layout gives each net. Static timing
reads the rising and falling arrival at every stage output, and the table
gives what each stage adds to the high phase of the clock at the registers.
"""

import argparse
import os
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd")
LIBS = {
    "ss": "lib/sky130_fd_sc_hd__ss_100C_1v60.lib",
    "ff": "lib/sky130_fd_sc_hd__ff_n40C_1v95.lib",
}

# clock input, output and held inputs of each cell kind, functional leg
PINS = {
    "mux2": ("A0", "X", {"A1": 0, "S": 0}),
    "mux2i": ("A0", "Y", {"A1": 0, "S": 0}),
    "nand2": ("A", "Y", {"B": 1}),
    "nor2": ("A", "Y", {"B": 0}),
    "and2": ("A", "X", {"B": 1}),
    "or2": ("A", "X", {"B": 0}),
    "clkinv": ("A", "Y", {}),
    "inv": ("A", "Y", {}),
    "clkbuf": ("A", "X", {}),
    "buf": ("A", "X", {}),
    "o21ai": ("A1", "Y", {"A2": 0, "B1": 1}),
    "nand3": ("A", "Y", {"B": 1, "C": 1}),
}
INVERTING = {"mux2i", "nand2", "nor2", "clkinv", "inv", "o21ai", "nand3"}

# loads in pF: a tree's first stage on three bands, a switch leg input with
# the enable flop's clock inverter, one NAND input, the hclk root buffer
TRUNKS = 0.120
FMT_TRUNKS = 0.080
LEG = 0.016
NAND_INPUT = 0.006
BC_ROOT = 0.080 + LEG
HCLK_ROOT = 0.004
LEAD = 0.0216

# candidates: name, what it serves, stages (cell, load of its output net)
CANDIDATES = [
    ("mux2_8, lead clkinv_8 (1.2.1)", "core", [("mux2_8", LEAD), ("clkinv_8", TRUNKS)]),
    ("mux2i_1, clkinv_8", "core", [("mux2i_1", LEAD), ("clkinv_8", TRUNKS)]),
    ("mux2i_2, clkinv_8", "core", [("mux2i_2", LEAD), ("clkinv_8", TRUNKS)]),
    ("mux2i_4, clkinv_8", "core", [("mux2i_4", LEAD), ("clkinv_8", TRUNKS)]),
    ("mux2i_4, clkinv_4", "core", [("mux2i_4", LEAD), ("clkinv_4", TRUNKS)]),
    ("mux2i_4, inv_8", "core", [("mux2i_4", LEAD), ("inv_8", TRUNKS)]),
    ("clkinv_2, mux2_8, clkinv_8", "core", [("clkinv_2", NAND_INPUT), ("mux2_8", LEAD), ("clkinv_8", TRUNKS)]),
    ("clkinv_4, mux2_4, clkinv_8", "core", [("clkinv_4", NAND_INPUT), ("mux2_4", LEAD), ("clkinv_8", TRUNKS)]),
    ("nand2_4, nand2_4", "core", [("nand2_4", NAND_INPUT), ("nand2_4", TRUNKS)]),
    ("nand2_4, nand2_8", "core", [("nand2_4", NAND_INPUT), ("nand2_8", TRUNKS)]),
    ("nand2_8, nand2_8", "core", [("nand2_8", NAND_INPUT), ("nand2_8", TRUNKS)]),
    ("nand2_4, nand2_8", "bc", [("nand2_4", NAND_INPUT), ("nand2_8", BC_ROOT)]),
    ("mux2_8, lead clkinv_8 (1.2.1)", "bc", [("mux2_8", 0.031), ("clkinv_8", 0.080)]),
    ("nand2_4, nand2_8", "hclk", [("nand2_4", NAND_INPUT), ("nand2_8", HCLK_ROOT)]),
    ("mux2_8 (1.2.1)", "hclk", [("mux2_8", HCLK_ROOT)]),
    ("buf_8, mux2_8 from A1, lead clkinv_8 (1.2.1)", "shift",
     [("buf_8", 0.045), ("mux2_8", LEAD, "A1"), ("clkinv_8", TRUNKS)]),
    ("buf_8, nand2_4, nand2_8 from B", "shift",
     [("buf_8", 0.045), ("nand2_4", NAND_INPUT), ("nand2_8", TRUNKS, "B")]),
    ("mux2_8, and2_4, or2_4, lead clkinv_8 (1.2.1)", "fmt10",
     [("mux2_8", LEG), ("and2_4", NAND_INPUT), ("or2_4", LEAD), ("clkinv_8", FMT_TRUNKS)]),
    ("mux2_8, nand2_4, nand2_8", "fmt10",
     [("mux2_8", LEG), ("nand2_4", NAND_INPUT), ("nand2_8", FMT_TRUNKS)]),
    ("mux2_8, nor2_4 on inverted legs, nor2_4, lead clkinv_8", "fmt10",
     [("mux2_8", LEG), ("clkinv_2", NAND_INPUT), ("nor2_4", NAND_INPUT), ("nor2_4", LEAD), ("clkinv_8", FMT_TRUNKS)]),
    ("nand2_4, nand2_8, nand2_4, nand2_4", "fmt10",
     [("nand2_4", NAND_INPUT), ("nand2_8", LEG), ("nand2_4", NAND_INPUT), ("nand2_4", FMT_TRUNKS)]),
    ("nand2_4, nand2_8, nand2_4, nand2_8", "fmt10",
     [("nand2_4", NAND_INPUT), ("nand2_8", LEG), ("nand2_4", NAND_INPUT), ("nand2_8", FMT_TRUNKS)]),
    ("mux2_8, and2_4, or2_4, lead clkinv_8 (1.2.1)", "fmt5",
     [("mux2_8", 0.031), ("and2_4", NAND_INPUT), ("or2_4", LEAD), ("clkinv_8", FMT_TRUNKS)]),
    ("nand2_4, nand2_8, nand2_4, nand2_8", "fmt5",
     [("nand2_4", NAND_INPUT), ("nand2_8", BC_ROOT), ("nand2_4", NAND_INPUT), ("nand2_8", FMT_TRUNKS)]),
    # leg gates that rise later than they fall: an o21ai with A2 held low is
    # the NAND of A1 and B1 and rises through two PMOS devices in series
    ("nand2_4, nand2_8, o21ai_4, nand2_8", "fmt10",
     [("nand2_4", NAND_INPUT), ("nand2_8", LEG), ("o21ai_4", 1.5 * NAND_INPUT), ("nand2_8", FMT_TRUNKS)]),
    ("nand2_4, nand2_8, o21ai_4, nand2_4", "fmt10",
     [("nand2_4", NAND_INPUT), ("nand2_8", LEG), ("o21ai_4", 1.5 * NAND_INPUT), ("nand2_4", FMT_TRUNKS)]),
    ("nand2_4, nand2_8, o21ai_2, nand2_8", "fmt10",
     [("nand2_4", NAND_INPUT), ("nand2_8", LEG), ("o21ai_2", 1.5 * NAND_INPUT), ("nand2_8", FMT_TRUNKS)]),
    ("nand2_4, nand2_8, nand2_4, nand3_4", "fmt10",
     [("nand2_4", NAND_INPUT), ("nand2_8", LEG), ("nand2_4", 1.5 * NAND_INPUT), ("nand3_4", FMT_TRUNKS)]),
    ("nand2_4, nand2_8, nand2_4, nand2_8 at the same load", "fmt10",
     [("nand2_4", NAND_INPUT), ("nand2_8", LEG), ("nand2_4", 1.5 * NAND_INPUT), ("nand2_8", FMT_TRUNKS)]),
    ("nand2_4, nand2_8, o21ai_4, nand2_8", "fmt5",
     [("nand2_4", NAND_INPUT), ("nand2_8", BC_ROOT), ("o21ai_4", 1.5 * NAND_INPUT), ("nand2_8", FMT_TRUNKS)]),
]


def kind(cell):
    return cell.rsplit("_", 1)[0]


def write_inputs(folder, corner):
    # each chain has a port of its own, which a buffer drives as at the block's pins
    ports = ", ".join(f"input clk{index}" for index in range(len(CANDIDATES)))
    lines = [f"module entries ({ports}, input one, input zero);"]
    for index, (_, _, stages) in enumerate(CANDIDATES):
        source = f"clk{index}"
        for position, stage in enumerate(stages):
            cell = stage[0]
            clock_pin, output_pin, held = PINS[kind(cell)]
            if len(stage) > 2:
                # the other leg: the functional input is held instead
                held = {pin: value for pin, value in held.items() if pin != stage[2]}
                held[clock_pin] = 1 if kind(cell) == "nand2" else 0
                if kind(cell) == "mux2":
                    held["S"] = 1
                clock_pin = stage[2]
            net = f"n{index}_{position}"
            pins = [f".{clock_pin}({source})", f".{output_pin}({net})"]
            pins += [f".{pin}({'one' if value else 'zero'})" for pin, value in held.items()]
            lines.append(f"  wire {net};")
            lines.append(f"  sky130_fd_sc_hd__{cell} c{index}_{position} ({', '.join(pins)});")
            source = net
    lines.append("endmodule")
    with open(os.path.join(folder, "entries.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    script = [
        f"read_lef {KIT}/techlef/sky130_fd_sc_hd__nom.tlef",
        f"read_lef {KIT}/lef/sky130_fd_sc_hd.lef",
        f"read_liberty {KIT}/{LIBS[corner]}",
        f"read_verilog {folder}/entries.v",
        "link_design entries",
        "create_clock -name clk -period 10 [get_ports clk*]",
        "set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports clk*]",
        "set_case_analysis 1 [get_ports one]",
        "set_case_analysis 0 [get_ports zero]",
        "set_propagated_clock [all_clocks]",
        "set_timing_derate -late 1.05",
    ]
    for index, (_, _, stages) in enumerate(CANDIDATES):
        for position, (_, load, *_) in enumerate(stages):
            script.append(f"set_load {load} [get_nets n{index}_{position}]")
    # the timing graph exists only after a first report
    script.append("report_checks -format end")
    for index, (_, _, stages) in enumerate(CANDIDATES):
        for position, (cell, *_) in enumerate(stages):
            pin = f"c{index}_{position}/{PINS[kind(cell)][1]}"
            script.append(f'puts "ARRIVAL {index} {position} [get_property [get_pins {pin}] arrival_max_rise]'
                          f' [get_property [get_pins {pin}] arrival_max_fall]"')
    script.append("exit")
    with open(os.path.join(folder, f"entries_{corner}.tcl"), "w") as handle:
        handle.write("\n".join(script) + "\n")


def measure(folder, corner):
    write_inputs(folder, corner)
    result = subprocess.run(["openroad", "-no_splash", "-exit", os.path.join(folder, f"entries_{corner}.tcl")],
                            capture_output=True, text=True, timeout=600)
    with open(os.path.join(folder, f"entries_{corner}.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    arrivals = {}
    for line in result.stdout.splitlines():
        if line.startswith("ARRIVAL "):
            _, index, position, rise, fall = line.split()
            arrivals[(int(index), int(position))] = (float(rise), float(fall))
    expected = sum(len(stages) for _, _, stages in CANDIDATES)
    if result.returncode != 0 or len(arrivals) != expected:
        sys.exit(f"clock_entry: timing at {corner} gave {len(arrivals)} of {expected} arrivals, see {folder}/entries_{corner}.log")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the netlist, scripts and the table")
    parser.add_argument("--tree", type=float, nargs=2, default=(0.10, 0.13),
                        help="what the trees below the entry add to the high phase at ss, in ns")
    parser.add_argument("--limit", type=float, default=0.3)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    period = 10.0
    rows = []
    totals = {}
    for corner in LIBS:
        arrivals = measure(args.out, corner)
        for index, (name, clock, stages) in enumerate(CANDIDATES):
            polarity = 1
            before = 0.0
            steps = []
            for position, (cell, *_) in enumerate(stages):
                rise, fall = arrivals[(index, position)]
                if kind(cell) in INVERTING:
                    polarity = -polarity
                high = (fall - rise) % period
                stretch = high - period / 2 if polarity > 0 else period / 2 - high
                # delay of the transition that the registers' rising edge comes from
                delay = rise if polarity > 0 else fall
                steps.append(f"{cell} {stretch - before:+.3f}")
                before = stretch
            totals[(index, corner)] = (before, delay, polarity)
            rows.append((corner, clock, name, len(stages), delay, before, "true" if polarity > 0 else "inverted", ", ".join(steps)))

    lines = [f"{'corner':6} {'clock':6} {'candidate':58} {'stages':>6} {'delay_ns':>8} {'stretch_ns':>10} {'tree_input':>10}  per stage"]
    for corner, clock, name, count, delay, stretch, polarity, steps in rows:
        lines.append(f"{corner:6} {clock:6} {name:58} {count:6d} {delay:8.3f} {stretch:+10.3f} {polarity:>10}  {steps}")
    lines.append("")
    low, high = args.tree
    lines.append(f"predicted high phase past half the period at the registers at ss, with the trees adding {low:.2f} to {high:.2f} ns (limit {args.limit:.2f} ns)")
    for index, (name, clock, _) in enumerate(CANDIDATES):
        stretch, _, _ = totals[(index, "ss")]
        worst = max(abs(stretch + low), abs(stretch + high))
        lines.append(f"{clock:6} {name:58} {stretch + low:+.3f} to {stretch + high:+.3f}  margin {args.limit - worst:+.3f}")
    with open(os.path.join(args.out, "table.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
