#!/usr/bin/env python3
import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_views import read_liberty  # noqa: E402
from cluster_constraints import INSTANCE, SHIFT_CLOCK, base_name, port_groups, port_key  # noqa: E402

CLOCKS = {"func": ["core_clk", "half_clk", "quarter_clk"], "shift": [SHIFT_CLOCK]}


def flop_name(direction, port):
    kind = "launch" if direction == "input" else "capture"
    return f"{kind}_" + re.sub(r"[\[\]]", "_", port).rstrip("_")


def main():
    parser = argparse.ArgumentParser(description="a cluster wrapper with a kit flop at every port of the block")
    parser.add_argument("--mode", choices=("func", "shift"), required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--liberty", required=True, help="the mode's timing view")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--flop", default="DFFHQNx1_ASAP7_75t_R")
    parser.add_argument("--instance", default=INSTANCE)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--groups", required=True, help="Tcl list of the port groups, for the read")
    parser.add_argument("--spef", required=True, help="the wrapper's parasitics, no wire at any port")
    parser.add_argument("--wired-spef", required=True, help="the wrapper's parasitics with a wire at every port")
    parser.add_argument("--wire-ohms", type=float, default=100.0, help="resistance of the wire at each port")
    parser.add_argument("--wire-ff", type=float, default=20.0, help="capacitance at the far end of that wire")
    parser.add_argument("--expected", required=True, help="the checks that both reads must time at each port")
    args = parser.parse_args()

    cell, pins, _ = read_liberty(args.liberty)
    if cell != args.design:
        sys.exit(f"{args.liberty}: cell {cell}, not {args.design}")
    directions = {name: pin["direction"] for name, pin in pins.items()}
    groups, _ = port_groups(args.mode, directions, args.limits, args.config)
    clock_pins = {name for name, pin in pins.items() if any(kind.endswith("clock_tree_path") for kind, _ in pin["arcs"])}
    clock_pins |= {"core_clk", "scan_clk"} & set(pins)

    # a port is timed in the view where it has an arc against the mode's clock
    view_clock = "core_clk" if args.mode == "func" else SHIFT_CLOCK
    timed = {name for name, pin in pins.items() if any(related == view_clock and name != view_clock
                                                       for _, related in pin["arcs"])}

    grouped = {port: group for group in groups for port in group["ports"]}
    module = f"{args.design}_cluster_{args.mode}"
    clocks = CLOCKS[args.mode]
    outside = sorted(set(clocks) | clock_pins | {port for port in pins if port not in grouped}, key=port_key)
    outside = list(dict.fromkeys(base_name(port) for port in outside))

    buses = {}
    for port in pins:
        buses.setdefault(base_name(port), []).append(port)
    widths = {bus: len(bits) for bus, bits in buses.items() if len(bits) > 1 or bits[0] != bus}

    # Each launching flop takes its own data input: flops with one input
    # would carry one signal, which the timer then counts as switching
    # together at every gate that two of them reach.
    launches = sum(len(group["ports"]) for group in groups if group["direction"] == "input")
    widths["launch_data"] = launches
    lines = [f"// written by flow/cluster_wrapper.py from {args.liberty}",
             f"module {module} ({', '.join(outside + ['launch_data'])});"]
    for name in outside + ["launch_data"]:
        width = f"[{widths[name] - 1}:0] " if name in widths else ""
        lines.append(f"    input {width}{name};")
    for bus in sorted(buses):
        if bus in outside:
            continue
        width = f"[{widths[bus] - 1}:0] " if bus in widths else ""
        lines.append(f"    wire {width}{bus};")
    lines.append("")

    # the wrapper's nets: driver first, then the loads, as instance:pin or port
    nets = {}
    clocked = {clock: [] for clock in clocks}
    launch = 0
    for group in groups:
        for port in group["ports"]:
            clock = group["clock"]
            clocked[clock].append(f"{flop_name(group['direction'], port)}:CLK")
            if group["direction"] == "input":
                lines.append(f"    {args.flop} {flop_name('input', port)} (.CLK({clock}), .D(launch_data[{launch}]),"
                             f" .QN({port}));")
                nets[port] = [f"{flop_name('input', port)}:QN", f"{args.instance}:{port}"]
                nets[f"launch_data[{launch}]"] = [f"launch_data[{launch}]", f"{flop_name('input', port)}:D"]
                launch += 1
            else:
                lines.append(f"    {args.flop} {flop_name('output', port)} (.CLK({clock}), .D({port}), .QN());")
                nets[port] = [f"{args.instance}:{port}", f"{flop_name('output', port)}:D"]
    lines.append("")
    connections = ", ".join(f".{bus}({bus})" for bus in sorted(buses))
    lines += [f"    {args.design} {args.instance} ({connections});", "", "endmodule", ""]
    with open(args.netlist, "w") as out:
        out.write("\n".join(lines))

    # Every wrapper net joins the block's pin by a resistor of no account, so
    # that the block's parasitics of each port net, read under the instance,
    # reach the driver outside the block.
    ports = {}
    for port in pins:
        if port not in grouped:
            ports[port] = "I"
            nets[port] = [port, f"{args.instance}:{port}"] + clocked.pop(port, [])
    for clock, loads in clocked.items():
        ports[clock] = "I"
        nets[clock] = [clock] + loads
    for name in nets:
        if name.startswith("launch_data["):
            ports[name] = "I"
    header = [f"*SPEF \"ieee 1481-1999\"", f"*DESIGN \"{module}\"", "*DATE \"\"", "*VENDOR \"\"",
              "*PROGRAM \"flow/cluster_wrapper.py\"", "*VERSION \"\"",
              "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"", "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
              "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    header += [f"{port} {direction}" for port, direction in ports.items()]
    header.append("")

    # A wired net has its resistance from the driver to the far pin, and its
    # capacitance at the far pin, so that the driver sees the whole load and
    # the far pin the slowest edge.
    def net_lines(name, driver, loads, wire):
        kind = "*P" if ":" not in driver else "*I"
        ohms, femtofarads = wire if wire else (0.001, 0.0)
        lines = [f"*D_NET {name} {femtofarads * 1e-3:.6f}", "*CONN", f"{kind} {driver} {'I' if kind == '*P' else 'O'}"]
        lines += [f"*I {load} I" for load in loads]
        lines += ["*CAP", f"1 {driver} 0"]
        if wire:
            lines.append(f"2 {loads[0]} {femtofarads * 1e-3:.6f}")
        lines.append("*RES")
        lines += [f"{number} {driver} {load} {ohms:g}" for number, load in enumerate(loads, start=1)]
        return lines + ["*END", ""]

    for path, wire in ((args.spef, None), (args.wired_spef, (args.wire_ohms, args.wire_ff))):
        spef = list(header)
        for name, (driver, *loads) in nets.items():
            spef += net_lines(name, driver, loads, wire if name in grouped else None)
        with open(path, "w") as out:
            out.write(f"// written by flow/cluster_wrapper.py from {args.liberty}\n")
            out.write("\n".join(spef))

    # {name direction clock period budget {{port flop timed} ...}}
    entries = []
    for group in groups:
        members = " ".join(f"{{{port} {flop_name(group['direction'], port)} {int(port in timed)}}}"
                           for port in group["ports"])
        entries.append(f"    {{{group['name']} {group['direction']} {group['clock']} {group['period']}"
                       f" {group['budget'] if group['budget'] is not None else '-'} {{{members}}}}}")
    with open(args.groups, "w") as out:
        out.write(f"# written by flow/cluster_wrapper.py from {args.liberty}\n")
        out.write(f"set cluster_top {module}\nset cluster_instance {args.instance}\n")
        out.write(f"set cluster_flop {args.flop}\nset cluster_block_clock {view_clock}\n")
        out.write("set cluster_groups {\n" + "\n".join(entries) + "\n}\n")

    # A port with an arc in the view has a setup check in both reads, and a
    # hold check unless its group is bounded by a maximum delay alone.
    with open(args.expected, "w") as out:
        out.write("port,group,direction,setup,hold\n")
        for group in groups:
            for port in group["ports"]:
                setup = port in timed
                hold = setup and group["budget"] is not None
                out.write(f"{port},{group['name']},{group['direction']},{int(setup)},{int(hold)}\n")
    print(f"{args.netlist}: {module}, {sum(len(group['ports']) for group in groups)} flops in {len(groups)} groups")


if __name__ == "__main__":
    main()
