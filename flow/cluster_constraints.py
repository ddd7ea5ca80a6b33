#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys
import textwrap
import tomllib

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_views import read_liberty  # noqa: E402

INSTANCE = "u_dte"

# port groups as the cluster clocks them in functional mode; shift mode puts
# every group on scan_clk
GROUPS = [
    ("retirement", ["ret*"], "core_clk", ["input"]),
    ("div_sync", ["div_sync"], "core_clk", ["input"]),
    ("trace", ["trace_valid", "trace_data", "trace_ready"], "half_clk", ["input", "output"]),
    ("ahb", ["ahb_*"], "quarter_clk", ["input", "output"]),
    ("scan", ["scan_in", "scan_out"], "core_clk", ["input", "output"]),
    ("reset", ["*_rst_n"], "core_clk", ["input"]),
]
# groups without a budget: their pins are bounded by a maximum delay
UNBUDGETED = {"reset"}
SHIFT_CLOCK = "scan_clk"
CORE_CLOCK = "core_clk"
# the block's bound on the wire from a reset pin to its synchronizer, one core_clk period, in ps
CORE_PERIOD = 1111

PHASE = ("A div_sync seen at core_clk edge k loads the block's phase counter (dte_clocks phase) with 1 after"
         " edge k+1, so its half_clk gate passes edge k+2 and every second edge from there, and its quarter_clk"
         " gate edge k+4 and every fourth. The cluster asserts div_sync at the edge where its divide-by-4 wraps,"
         " the edge at time 0 here, so both divided clocks rise at 0 and are high for one core_clk phase, as the"
         " block's own are.")

# The reasons of the multicycle paths, by group and direction of the port.
REASONS = {
    ("trace", "output"): [
        "dte_fifo drives trace_valid from out_valid and trace_data from out_data, both on the half_clk branch",
        "(out_data behind the u_out_gate clock gate), so both hold for a whole half_clk cycle.",
    ],
    ("trace", "input"): [
        "dte_fifo samples trace_ready only at half_clk edges, into out_valid, skid_valid, read_pending and",
        "read_pointer, the enables of the u_out_gate and u_skid_gate clock gates and the read enable of the",
        "FIFO macros.",
    ],
    ("ahb", "output"): [
        "dte_debug drives ahb_hrdata from hrdata, ahb_hreadyout from read_wait and error_first, and",
        "ahb_hresp from error_first and error_second, all quarter_clk registers, so they hold for a whole",
        "quarter_clk cycle.",
    ],
    ("ahb", "input"): [
        "dte_debug samples the AHB-Lite inputs only at quarter_clk edges, into write_pending, read_wait,",
        "error_first, write_index, write_strobe, read_index, read_counter, counter_select and hrdata, and",
        "hwdata into the configuration registers and the timestamp.",
    ],
}


def base_name(port):
    return port.split("[", 1)[0]


def read_toml(path):
    with open(path, "rb") as file:
        return tomllib.load(file)


def clock_table(limits, mode):
    clocks = {}
    for entry in limits["timing"]["clock"]:
        if mode in entry.get("modes", [mode]):
            hold, setup = (round(value * 1000) for value in entry["uncertainty_ns"])
            for name in entry["name"]:
                clocks[name] = {"period": round(entry["period_ns"] * 1000), "setup": setup, "hold": hold}
    return clocks


# outside budget of a port in ps, from the specification's limits and the
# sign-off configuration; two entries that disagree are a fault
def port_budget(port, direction, mode, entries):
    key = "input_ns" if direction == "input" else "output_ns"
    found = set()
    for entry in entries:
        if key not in entry or mode not in entry.get("modes", []):
            continue
        if any(fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(base_name(port), pattern)
               for pattern in entry["name"]):
            found.add(round(entry[key][1] * 1000))
    if len(found) > 1:
        sys.exit(f"{port}: budgets {sorted(found)} in {mode} mode disagree")
    return found.pop() if found else None


def port_groups(mode, ports, limits_path, config_path):
    """Groups of the block's ports: name, direction, clock, period, budget and ports."""
    limits = read_toml(limits_path)
    entries = limits["timing"]["port"] + read_toml(config_path)["timing"]["port"]
    clocks = clock_table(limits, mode)
    groups = []
    for name, patterns, clock, directions in GROUPS:
        if mode == "shift":
            clock = SHIFT_CLOCK
        for direction in directions:
            members = [port for port, kind in ports.items() if kind == direction
                       and any(fnmatch.fnmatchcase(base_name(port), pattern) for pattern in patterns)]
            if not members:
                groups.append({"name": name, "direction": direction, "clock": clock,
                               "period": clocks[clock]["period"], "budget": None, "ports": []})
                continue
            if name in UNBUDGETED:
                groups.append({"name": name, "direction": direction, "clock": clock,
                               "period": clocks[clock]["period"], "budget": None,
                               "ports": sorted(members, key=port_key)})
                continue
            budgets = {port_budget(port, direction, mode, entries) for port in members}
            if None in budgets or len(budgets) != 1:
                sys.exit(f"{name} {direction}s: no single budget in {mode} mode ({sorted(map(str, budgets))})")
            groups.append({"name": name, "direction": direction, "clock": clock,
                           "period": clocks[clock]["period"], "budget": budgets.pop(),
                           "ports": sorted(members, key=port_key)})
    return groups, clocks


def port_key(port):
    match = re.match(r"(.*)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


# whole buses as one pattern, stray bits by name
def pin_patterns(members, all_ports, instance):
    by_bus = {}
    for port in members:
        by_bus.setdefault(base_name(port), []).append(port)
    patterns = []
    for bus, bits in sorted(by_bus.items()):
        width = sum(1 for port in all_ports if base_name(port) == bus)
        if width > 1 and len(bits) == width:
            patterns.append(f"{instance}/{bus}[*]")
        else:
            patterns.extend(f"{instance}/{port}" for port in sorted(bits, key=port_key))
    return patterns


def object_query(name):
    return f"[get_pins {name}]" if "/" in name else f"[get_ports {name}]"


def read_port_clocks(path):
    with open(path, newline="") as table:
        return {row["port"]: row for row in csv.DictReader(table)}


# The on-chip variation of sign-off (5%, as the requirements give it), and
# twice that on the register files, whose Liberty is typical only (design
# specification, section "Memories").
OCV = 0.05
MACRO_DERATES = {"fakeregfile_128x64": 0.10}


def common_lines(args, mode_values, groups, ports, clocks):
    """Mode pins, on-chip variation and the resets' bound, alike in both modes."""
    scan_mode, scan_enable = mode_values
    lines = ["# the block's mode: scan_mode selects the clock at the block's root mux, scan_en the flops' scan inputs",
             f"set_case_analysis {scan_mode} {object_query(args.scan_mode)}",
             f"set_case_analysis {scan_enable} {object_query(args.scan_enable)}", ""]
    lines += ["# On-chip variation on every cell and wire of the cluster, and twice that on the register files.",
              "# Read flat, the block's cells and wires take it like any other. The block's timing view takes it",
              "# on its delay arcs, which are nominal, while its setup and hold checks already hold the block's",
              "# own (late data against early clock, and the other way), which no derate of a check could give."]
    for kind in ("cell_delay", "net_delay"):
        lines += [f"set_timing_derate -early {1 - OCV:.2f} -{kind}", f"set_timing_derate -late {1 + OCV:.2f} -{kind}"]
    for master, derate in MACRO_DERATES.items():
        lines += [f"set_timing_derate -early {1 - derate:.2f} -cell_delay [get_lib_cells -quiet */{master}]",
                  f"set_timing_derate -late {1 + derate:.2f} -cell_delay [get_lib_cells -quiet */{master}]"]
    lines.append("")
    resets = [port for group in groups if group["name"] == "reset" for port in group["ports"]]
    if resets:
        bound = clocks.get(CORE_CLOCK, {}).get("period") or CORE_PERIOD
        through = " ".join(pin_patterns(resets, ports, args.instance))
        lines += ["# The resets are asynchronous at the block's pins, and each goes into the first stage of a",
                  "# two-flop synchronizer on its own clock (reset_sync), as the block's constraints bound them:",
                  "# the wire to the first stage within one core_clk period, and no hold check.",
                  f"set_max_delay -ignore_clock_latency {bound} -through [get_pins {{{through}}}]",
                  f"set_false_path -hold -through [get_pins {{{through}}}]", ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="the cluster's constraints for the block's ports")
    parser.add_argument("--mode", choices=("func", "shift"), required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--liberty", required=True, help="the mode's timing view, for the ports")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--port-clocks", help="the layout's launching and capturing clocks of every port (func)")
    parser.add_argument("--instance", default=INSTANCE, help="the block's instance in the cluster")
    parser.add_argument("--core-clock", default=CORE_CLOCK, help="the cluster's core_clk port or pin")
    parser.add_argument("--half-clock", default="half_clk", help="the output of the cluster's divide-by-2")
    parser.add_argument("--quarter-clock", default="quarter_clk", help="the output of the cluster's divide-by-4")
    parser.add_argument("--scan-clock", default=SHIFT_CLOCK, help="the cluster's scan_clk port or pin")
    parser.add_argument("--scan-mode", default="scan_mode", help="the cluster's net into the block's scan_mode pin")
    parser.add_argument("--scan-enable", default="scan_en", help="the cluster's net into the block's scan_en pin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cell, pins, _ = read_liberty(args.liberty)
    if cell != args.design:
        sys.exit(f"{args.liberty}: cell {cell}, not {args.design}")
    ports = {name: pin["direction"] for name, pin in pins.items()}
    groups, clocks = port_groups(args.mode, ports, args.limits, args.config)

    lines = [f"# written by flow/cluster_constraints.py for the instance {args.instance} of {args.design},",
             f"# from {args.limits}, {args.config}"
             + (f" and the layout's port clocks ({args.port_clocks})" if args.port_clocks else ""),
             "# times in ps", ""]

    if args.mode == "shift":
        clock = clocks[SHIFT_CLOCK]
        lines += [f"# {SHIFT_CLOCK}",
                  f"create_clock -name {SHIFT_CLOCK} -period {clock['period']} {object_query(args.scan_clock)}",
                  f"set_clock_uncertainty -setup {clock['setup']} [get_clocks {SHIFT_CLOCK}]",
                  f"set_clock_uncertainty -hold {clock['hold']} [get_clocks {SHIFT_CLOCK}]", "",
                  "# tester budgets outside the block, every port on scan_clk"]
        for group in groups:
            if group["ports"] and group["budget"] is not None:
                lines.append(f"#   {group['name']} {group['direction']}s: {group['budget']}")
        lines.append("")
        lines += common_lines(args, mode_values=(1, 1), groups=groups, ports=ports, clocks=clocks)
        with open(args.out, "w") as out:
            out.write("\n".join(lines))
        print(f"{args.out}: {SHIFT_CLOCK}, {len(groups)} port groups")
        return

    if not args.port_clocks:
        sys.exit("functional mode needs --port-clocks")
    found = read_port_clocks(args.port_clocks)

    # clocks
    core = clocks[CORE_CLOCK]
    lines += [f"# {CORE_CLOCK}",
              f"create_clock -name {CORE_CLOCK} -period {core['period']} {object_query(args.core_clock)}",
              f"set_clock_uncertainty -setup {core['setup']} [get_clocks {CORE_CLOCK}]",
              f"set_clock_uncertainty -hold {core['hold']} [get_clocks {CORE_CLOCK}]", ""]
    divided = {"half_clk": args.half_clock, "quarter_clk": args.quarter_clock}
    for name, source in divided.items():
        clock = clocks[name]
        ratio = clock["period"] // core["period"]
        lines.append(f"# {name}")
        if name == "half_clk":
            lines += ["# " + line for line in textwrap.wrap(PHASE, 100)]
        lines += [f"create_generated_clock -name {name} -source {object_query(args.core_clock)} -master_clock {CORE_CLOCK}"
                  f" -edges {{1 2 {2 * ratio + 1}}} {object_query(source)}",
                  f"set_clock_uncertainty -setup {clock['setup']} [get_clocks {name}]",
                  f"set_clock_uncertainty -hold {clock['hold']} [get_clocks {name}]", ""]

    lines += ["# outside budgets at the block's pins"]
    for group in groups:
        if group["ports"] and group["budget"] is not None:
            lines.append(f"#   {group['name']} {group['direction']}s: {group['budget']} on {group['clock']}")
    lines.append("")

    lines += common_lines(args, mode_values=(0, 0), groups=groups, ports=ports, clocks=clocks)

    # Divided ports: every register that launches or captures one must be on
    # the group's own clock, or no multicycle path may cover the port.
    faults = []
    for group in groups:
        clock = group["clock"]
        if clock == CORE_CLOCK:
            continue
        ratio = group["period"] // core["period"]
        covered = []
        for port in group["ports"]:
            row = found.get(port)
            if row is None:
                faults.append(f"{port}: not in the port clock table")
                continue
            if int(row["registers"]) == 0:
                continue
            seen = set(row["clocks"].split()) | set(row["timed_clocks"].split())
            if seen != {clock}:
                faults.append(f"{port}: {group['direction']} of {clock} reached by {' '.join(sorted(seen))}"
                              f" (register {row['register']})")
                continue
            covered.append(port)
        if not covered:
            faults.append(f"{group['name']} {group['direction']}s: no port reaches a register")
            continue
        left = [port for port in group["ports"] if port not in covered]
        output = group["direction"] == "output"
        through = " ".join(pin_patterns(covered, ports, args.instance))
        ends = (f"-from [get_clocks {CORE_CLOCK}] -through [get_pins {{{through}}}] -to [get_clocks {clock}]" if output
                else f"-from [get_clocks {clock}] -through [get_pins {{{through}}}] -to [get_clocks {CORE_CLOCK}]")
        side = "-start" if output else "-end"
        count = "this port" if len(covered) == 1 else f"one of these {len(covered)} ports"
        reason = " ".join(REASONS[(group["name"], group["direction"])])
        reason += (f" The view times these pins against core_clk, so setup moves to the next {clock} edge and hold"
                   f" stays at the {'launching' if output else 'capturing'} one. On the final layout every register"
                   f" that {'launches' if output else 'captures'} {count} is on {clock}.")
        if left:
            reason += f" {', '.join(left)} reach no register and get no exception."
        lines.append(f"# {group['name']} {group['direction']}s")
        lines += ["# " + line for line in textwrap.wrap(reason, 100)]
        lines += [f"set_multicycle_path -setup {side} {ratio} {ends}",
                  f"set_multicycle_path -hold {side} {ratio - 1} {ends}", ""]

    if faults:
        for fault in faults:
            print("FAIL " + fault)
        sys.exit(f"{len(faults)} divided ports that a multicycle path may not cover")
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"{args.out}: {len(clocks)} clocks, {sum(1 for line in lines if line.startswith('set_multicycle_path'))}"
          f" multicycle paths")


if __name__ == "__main__":
    main()
