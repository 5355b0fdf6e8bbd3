#!/usr/bin/env python3
"""Writes eco/connections.tsv, which joins each port of the patch to a pin of a register of the routed top."""

import argparse
import re
import sys

EXPERTS = 8
KEY_W = 15
HEAD_W = 13
TOKEN_W = 12

LOSE = 14
NEXT_PASS = 13
MARKER = 12


def rows():
    # (direction, port, register, pin): D is the register's next state, QN its inverted output
    table = [
        ("input", "pop_valid_base", "u_pop.command_valid", "D"),
        ("input", "pop_last_base", "u_pop.command_last", "D"),
    ]

    for expert in range(EXPERTS):
        done = f"u_merge.state[{2 * expert + 1}]"
        marker = f"u_merge.state[{2 * expert}]"
        table += [
            ("input", f"state_done_base[{expert}]", done, "D"),
            ("input", f"state_marker_base[{expert}]", marker, "D"),
            ("output", f"state_done_d[{expert}]", done, "D"),
            ("output", f"state_marker_d[{expert}]", marker, "D"),
        ]
        leaf = KEY_W * expert
        table += [
            ("input", f"next_pass_base[{expert}]", f"u_merge.leaf[{leaf + NEXT_PASS}]", "D"),
            ("output", f"next_pass_d[{expert}]", f"u_merge.leaf[{leaf + NEXT_PASS}]", "D"),
            ("output", f"marker_d[{expert}]", f"u_merge.leaf[{leaf + MARKER}]", "D"),
            ("input", f"lose_base[{expert}]", f"u_merge.leaf[{leaf + LOSE}]", "D"),
            ("output", f"lose_d[{expert}]", f"u_merge.leaf[{leaf + LOSE}]", "D"),
        ]
        for bit in range(TOKEN_W):
            port = TOKEN_W * expert + bit
            table += [
                ("input", f"head_token_base[{port}]", f"u_merge.head[{HEAD_W * expert + 1 + bit}]", "D"),
                ("output", f"token_d[{port}]", f"u_merge.leaf[{leaf + bit}]", "D"),
            ]
        table += [
            ("input", f"active_base[{expert}]", f"u_merge.active[{expert}]", "D"),
            ("input", f"active_n[{expert}]", f"u_merge.active[{expert}]", "QN"),
            ("output", f"active_d[{expert}]", f"u_merge.active[{expert}]", "D"),
        ]

    table += [
        ("input", "rebuild_base", "u_merge.rebuild", "D"),
        ("output", "rebuild_d", "u_merge.rebuild", "D"),
        ("input", "request_seen_n", "u_core_regs.u_request_sync.stage2", "QN"),
        ("input", "acknowledge_n", "u_core_regs.acknowledge_toggle", "QN"),
        ("input", "request_write_n", "u_reg_port.request_write", "QN"),
    ]
    table += [("input", f"request_index_n[{bit}]", f"u_reg_port.request_index[{bit}]", "QN") for bit in range(3)]
    table += [("input", f"write_mask_n[{bit}]", f"u_reg_port.request_wdata[{bit}]", "QN") for bit in range(8)]
    table += [("input", f"write_pass_n[{bit}]", f"u_reg_port.request_wdata[{16 + bit}]", "QN") for bit in range(16)]

    for bit in range(16):
        table += [
            ("input", f"pass_base[{bit}]", f"u_pass.pass[{bit}]", "D"),
            ("output", f"pass_d[{bit}]", f"u_pass.pass[{bit}]", "D"),
            ("input", f"pass_after_base[{bit}]", f"u_pass.pass_after[{bit}]", "D"),
            ("input", f"pass_after_n[{bit}]", f"u_pass.pass_after[{bit}]", "QN"),
            ("output", f"pass_after_d[{bit}]", f"u_pass.pass_after[{bit}]", "D"),
            ("input", f"rows_current_base[{bit}]", f"u_pass.rows_current[{bit}]", "D"),
            ("output", f"rows_current_d[{bit}]", f"u_pass.rows_current[{bit}]", "D"),
            ("input", f"rows_last_base[{bit}]", f"u_pass.rows_last[{bit}]", "D"),
            ("output", f"rows_last_d[{bit}]", f"u_pass.rows_last[{bit}]", "D"),
            ("input", f"pending_pass_base[{bit}]", f"u_pass.pending_pass[{bit}]", "D"),
            ("input", f"pending_pass_n[{bit}]", f"u_pass.pending_pass[{bit}]", "QN"),
            ("output", f"pending_pass_d[{bit}]", f"u_pass.pending_pass[{bit}]", "D"),
        ]
    for bit in range(8):
        table += [
            ("input", f"pending_mask_base[{bit}]", f"u_pass.pending_mask[{bit}]", "D"),
            ("input", f"pending_mask_n[{bit}]", f"u_pass.pending_mask[{bit}]", "QN"),
            ("output", f"pending_mask_d[{bit}]", f"u_pass.pending_mask[{bit}]", "D"),
        ]

    table += [
        ("input", "between_base", "u_pass.between", "D"),
        ("output", "between_d", "u_pass.between", "D"),
        ("input", "pending_base", "u_pass.pending", "D"),
        ("input", "pending_n", "u_pass.pending", "QN"),
        ("output", "pending_d", "u_pass.pending", "D"),
        ("input", "mask_late_base", "u_core_regs.flags[3]", "D"),
        ("input", "mask_late_n", "u_core_regs.flags[3]", "QN"),
        ("output", "mask_late_d", "u_core_regs.flags[3]", "D"),
        ("input", "busy_n", "u_reg_port.busy", "QN"),
    ]
    for bit in range(2):
        table += [
            ("input", f"read_data_base[{bit}]", f"u_reg_port.rdata[{bit}]", "D"),
            ("output", f"read_data_d[{bit}]", f"u_reg_port.rdata[{bit}]", "D"),
        ]
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist of the base top, for the full instance names of the registers")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Synthesis names a register NAME$_TYPE_, so the register name is the part before the dollar.
    instances = {}
    with open(args.netlist) as netlist:
        for match in re.finditer(r"^\s*\S+\s+\\(\S+?)(\$_\w+_)\s", netlist.read(), re.M):
            instances.setdefault(match.group(1), match.group(1) + match.group(2))

    lines = ["# generated by eco/connections.py from the register names of the routed top; do not edit"]
    missing = []
    for direction, port, register, pin in rows():
        if register not in instances:
            missing.append(register)
            continue
        lines.append(f"{direction}\t{port}\t{instances[register]}\t{pin}")
    if missing:
        sys.exit("no register named " + ", ".join(sorted(set(missing))))
    with open(args.output, "w") as table:
        table.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
