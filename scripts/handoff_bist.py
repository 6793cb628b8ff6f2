#!/usr/bin/env python3
"""Writes the BIST access description of cuphea_lsc for hand-off from the RTL's parameters, and holds it to the interface manual's tables."""

import argparse
import os
import re
import sys


def fail(message):
    print(f"handoff bist: FAIL ({message})")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"could not read {path}: {error.strerror}")


def verilog_value(text):
    width, base, digits = re.fullmatch(r"(\d+)'([bdh])([0-9a-fA-F_]+)", text).groups()
    return int(width), int(digits.replace("_", ""), {"b": 2, "d": 10, "h": 16}[base])


def localparams(text, source):
    found = {}
    for name, value in re.findall(r"localparam\s+logic\s*\[[^\]]+\]\s*(\w+)\s*=\s*([^;]+);", text):
        try:
            found[name] = verilog_value(value.strip())
        except AttributeError:
            fail(f"{source}: the value of {name} ({value.strip()}) is not understood")
    return found


def list_tables(text):
    """Every list-table of the manual as a list of rows, each a list of cells."""
    tables = []
    for block in re.split(r"\n\.\. list-table::", text)[1:]:
        rows = []
        for line in block.split("\n")[1:]:
            if line.startswith("   * - "):
                rows.append([line[7:].strip()])
            elif line.startswith("     - ") and rows:
                rows[-1].append(line[7:].strip())
            elif line.startswith("       ") and rows:
                rows[-1][-1] += " " + line.strip()
            elif line and not line.startswith(" "):
                break
        tables.append(rows)
    return tables


def find_table(tables, header):
    for rows in tables:
        if rows and rows[0][:len(header)] == header:
            return rows[1:]
    fail(f"the interface manual has no table headed {', '.join(header)}")


def bare(cell):
    return cell.replace("``", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--rtl", required=True, help="folder of the top's RTL")
    parser.add_argument("--ports", help="the top's ports and macro places, written from its final database")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    tap_source = os.path.join(args.rtl, "lsc_tap.sv")
    regs_source = os.path.join(args.rtl, "lsc_ahb_regs.sv")
    core_source = os.path.join(args.rtl, "lsc_core_regs.sv")
    top_source = os.path.join(args.rtl, "cuphea_lsc.sv")
    tap = read(tap_source)
    regs = read(regs_source)
    core = read(core_source)
    top = read(top_source)
    tables = list_tables(read(args.interface))

    # TAP: codes and register lengths from the RTL
    tap_params = localparams(tap, tap_source)
    for name in ("IDCODE_VALUE", "IR_CAPTURE", "IDCODE", "BIST", "SCAN_CFG"):
        if name not in tap_params:
            fail(f"{tap_source} has no parameter {name}")
    ir_width = tap_params["IDCODE"][0]
    shift = re.search(r"BIST:\s*data_shift <= \{\d+'d0, tdi, data_shift\[(\d+):1\]\};", tap)
    if not shift:
        fail(f"{tap_source}: the shift of the BIST register is not understood")
    bist_length = int(shift.group(1)) + 1
    if not re.search(r"default:\s*data_shift <= \{31'd0, tdi\};", tap):
        fail(f"{tap_source}: the one-bit shift of the other registers is not understood")
    instructions = [
        ("IDCODE", format(tap_params["IDCODE"][1], f"0{ir_width}b"), tap_params["IDCODE_VALUE"][0],
         f"0x{tap_params['IDCODE_VALUE'][1]:08X}"),
        ("BIST", format(tap_params["BIST"][1], f"0{ir_width}b"), bist_length,
         "captures {table_fail[7:0], fail, done, running, request}; the update sets request from bit 0"),
        ("SCAN_CFG", format(tap_params["SCAN_CFG"][1], f"0{ir_width}b"), 1, "scan_mode, captured and updated"),
        ("BYPASS", "1" * ir_width + " and every other code", 1, "captures 0"),
    ]
    manual = {bare(row[0]): row for row in find_table(tables, ["instruction", "code", "length"])}
    for name, code, length, _ in instructions:
        row = manual.get(name)
        if row is None:
            fail(f"the interface manual lists no TAP instruction {name}")
        if row[1] != code or int(row[2]) != length:
            fail(f"TAP instruction {name}: the RTL gives code {code} and length {length}, "
                 f"the interface manual {row[1]} and {row[2]}")

    # AHB registers: word offsets from the RTL
    reg_params = localparams(regs, regs_source)
    words = {name[5:]: value for name, (_, value) in reg_params.items() if name.startswith("WORD_")}
    names = {"ID": "ID", "CTRL": "CTRL", "STATUS": "STATUS", "BIST_CTRL": "BIST_CTRL",
             "BIST_STATUS": "BIST_STATUS", "COUNT0": "REQ_COUNT0", "COUNT1": "REQ_COUNT1"}
    if set(words) != set(names):
        fail(f"{regs_source} decodes the words {sorted(words)}")
    manual = {bare(row[1]): row for row in find_table(tables, ["offset", "register", "access"])}
    registers = []
    for word, register in names.items():
        offset = f"0x{4 * words[word]:03X}"
        row = manual.get(register)
        if row is None:
            fail(f"the interface manual lists no register {register}")
        if row[0] != offset:
            fail(f"register {register}: the RTL decodes offset {offset}, the interface manual gives {row[0]}")
        contents = row[4]
        # the manual gives both revisions' ID; the view gives the RTL's own
        if register == "ID":
            value = f"0x{reg_params['ID_VALUE'][1]:08X}"
            if value not in contents:
                fail(f"register ID: the RTL gives {value}, the interface manual {contents}")
            contents = value
        registers.append((offset, register, row[2], row[3], contents))

    # BIST_STATUS fields and the table behind each fail bit
    snapshot = re.search(r"CORE_BIST:\s*snapshot_next = \{16'd0, bist_result, 5'd0, bist_fail, bist_done, bist_running\};", core)
    if not snapshot:
        fail(f"{core_source}: the BIST_STATUS word is not understood")
    tables_of_bits = dict((int(bit), f"u_ptab{index}")
                          for index, bit in re.findall(r"lsc_ptab u_ptab(\d) \(.*?\.fail\s*\(table_fail\[(\d)\]\)", top, re.DOTALL))
    if sorted(tables_of_bits) != list(range(8)):
        fail(f"{top_source}: the tables behind table_fail are not understood")
    places = {}
    if args.ports:
        for line in read(args.ports).splitlines():
            fields = line.split("\t")
            if fields[0] == "macro":
                places[fields[1]] = fields[2:]

    lines = [
        "cuphea_lsc BIST access",
        "",
        "BIST runs a march test over the eight pending-request tables at the core clock. It is started",
        "from AHB-Lite or from the TAP and only while the block is idle: every CTRL.tile_enable bit 0 in",
        "the core, no pass or request held, both L1 ports empty, every table entry free and no",
        "pending-table read in flight. A run takes about 1,300 core cycles.",
        "",
        f"TAP instructions ({ir_width}-bit instruction register, captures {format(tap_params['IR_CAPTURE'][1], f'0{ir_width}b')},"
        " IDCODE after Test-Logic-Reset)",
        "instruction,code,data register bits,data register",
    ]
    lines += [f"{name},{code},{length},\"{register}\"" for name, code, length, register in instructions]
    lines += [
        "",
        "AHB-Lite registers (hclk, word accesses)",
        "offset,register,access,domain,contents",
    ]
    lines += [",".join(f"\"{bare(field)}\"" if "," in field else bare(field) for field in register)
              for register in registers]
    lines += [
        "",
        "Start and result through AHB-Lite",
        "step,access,offset,value,purpose",
        "1,write,0x004,0x00000000,clear CTRL.tile_enable and let traffic drain until the block is idle",
        "2,write,0x00C,0x00000001,start BIST",
        "3,read,0x010,,repeat until bit 0 (running) is 0 and bit 1 (done) is 1",
        "4,read,0x008,,bit 5 (bist_refused) set: the block was not idle and no run took place",
        "5,write,0x008,0x00000060,clear bist_refused and bist_ignored",
        "6,write,0x004,saved value,enable the tiles again",
        "",
        "Start and result through the TAP",
        "step,action,purpose",
        "1,five rising TCK edges with tap_tms high,TAP reset; selects IDCODE and clears request and scan_mode",
        f"2,instruction BIST ({instructions[1][1]}),select the BIST register",
        f"3,shift {bist_length} bits with bit 0 = 1 and update,raise request; a start needs a rising request",
        f"4,shift {bist_length} bits with bit 0 = 1 and update,repeat until bit 2 (done) is 1 and bit 1 (running) is 0",
        f"5,shift {bist_length} bits with bit 0 = 0 and update,drop request before the next start",
        "",
        "Result and fail map (BIST_STATUS bit 2 and the TAP BIST register bit 3 are the OR of table_fail)",
        "table_fail bit,BIST_STATUS bit,TAP BIST register bit,table,macro instance,beside tile,SM,place (um),orientation",
    ]
    for bit in range(8):
        table = tables_of_bits[bit]
        instance = f"{table}.u_ram"
        tile = int(table[-1])
        place = places.get(instance)
        where = f"\"{place[1]}, {place[2]}\",{place[3]}" if place else "not read,not read"
        lines.append(f"{bit},{8 + bit},{4 + bit},{table},{instance},u_tile{tile},{tile // 4},{where}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff bist: {len(instructions)} TAP instructions, {len(registers)} registers and 8 fail bits, "
          f"as the RTL gives them and the interface manual lists them")


if __name__ == "__main__":
    main()
