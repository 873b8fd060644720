#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# netlist_sim.py : four-state Icarus runs of a kivu_tdc netlist
# ------------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STDCELL_MODEL = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
STDCELL_UDP = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
IO_MODEL = KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v"
SRAM_MODEL = KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_512x32_c2_bm_bist.v"
SRAM_CORE = KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
INTERP_MODEL = ROOT / "views" / "tdc_interp_model.sv"

# Flop and latch outputs get 100 ps. The kit's models have zero delay, so a
# register behind more clock buffers than its driver samples the new value.
Q_DELAY = "0.1"


def fail(name, message):
    print(f"{name}: FAIL, {message}")
    sys.exit(1)


# ==============================================================================
# Run-time copies of the kit models
# ==============================================================================
def write_cell_models(name, work):
    for model in (STDCELL_MODEL, STDCELL_UDP, IO_MODEL, SRAM_MODEL, SRAM_CORE, INTERP_MODEL):
        if not model.is_file():
            fail(name, f"no model {model}")

    text = STDCELL_MODEL.read_text()
    delayed = 0
    pieces = []
    for module in re.split(r"(?m)^(?=module )", text):
        if "notifier" in module and re.search(r"ihp_(dff|latch)", module):
            module, count = re.subn(r"(?m)^(\s*)buf\s*\((Q|Q_N),",
                                    rf"\1buf #({Q_DELAY}) (\2,", module)
            delayed += count
        pieces.append(module)
    if delayed < 20:
        fail(name, f"only {delayed} register outputs found to delay in {STDCELL_MODEL}")
    cells = work / "sg13g2_stdcell_qdelay.v"
    cells.write_text("".join(pieces))
    return [cells, STDCELL_UDP, IO_MODEL]


# A stuck bit in one read word: port B of a hit-buffer bank, which the memory
# test reads through port B, or port A of a readout-FIFO bank, which it reads
# through port A. The faulty copy of the model gets its own module names, and
# only the chosen bank's instance in the netlist copy uses it.
def write_sram_models(name, work, fault, netlist):
    if not fault:
        return [SRAM_MODEL, SRAM_CORE], netlist
    kind, bank, address, bit = fault
    port = "b" if kind == "hb" else "a"
    core = SRAM_CORE.read_text()
    read = f"dr_{port}_r<=mem_arr[{port.upper()}_ADDR_MUX];"
    if core.count(read) != 1:
        fail(name, f"port-{port.upper()} read not found once in {SRAM_CORE}")
    core = core.replace(read, f"dr_{port}_r<=({port.upper()}_ADDR_MUX == {address}) ? "
                        f"(mem_arr[{port.upper()}_ADDR_MUX] | (1 << {bit})) : mem_arr[{port.upper()}_ADDR_MUX];")
    core, renamed = re.subn(r"\bSRAM_2P_behavioral_bm_bist\b", "SRAM_2P_behavioral_bm_bist_stuck", core)
    wrapper, wrapped = re.subn(r"\b(RM_IHPSG13_2P_512x32_c2_bm_bist|SRAM_2P_behavioral_bm_bist)\b",
                               r"\1_stuck", SRAM_MODEL.read_text())
    if renamed != 1 or wrapped != 3:
        fail(name, f"SRAM model names not found as expected ({renamed}, {wrapped})")
    (work / "sram_stuck_core.v").write_text(core)
    (work / "sram_stuck.v").write_text(wrapper)

    block = "u_hit_buffer" if kind == "hb" else "u_ro_fifo"
    instance = rf"(?m)^(\s*)RM_IHPSG13_2P_512x32_c2_bm_bist(\s+\\u_core\.{block}\.{kind}_bank{bank}\.u_macro\s)"
    text, count = re.subn(instance, r"\1RM_IHPSG13_2P_512x32_c2_bm_bist_stuck\2", netlist.read_text())
    if count != 1:
        fail(name, f"bank {kind}_bank{bank} found {count} times in {netlist}")
    faulty = work / "netlist_fault.v"
    faulty.write_text(text)
    print(f"{name}: fault, bit {bit} of port-{port.upper()} read word {address} of {kind}_bank{bank} stuck at 1")
    return [SRAM_MODEL, SRAM_CORE, work / "sram_stuck.v", work / "sram_stuck_core.v"], faulty


# Cells with no model (bond pads, pad fillers, corners) hold no logic, so each
# gets an empty module with the pins that the netlist connects.
def write_physical_stubs(netlist, models, work):
    defined = set()
    for model in models:
        defined.update(re.findall(r"(?m)^\s*module\s+(\w+)", model.read_text()))
    pins = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    for match in re.finditer(r"(?m)^\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);", netlist.read_text()):
        cell = match.group(1)
        if cell in defined or cell in keywords or cell == "kivu_tdc":
            continue
        pins.setdefault(cell, set()).update(re.findall(r"\.(\w+)\s*\(", match.group(3)))
    stubs = work / "physical.v"
    with open(stubs, "w") as handle:
        for cell in sorted(pins):
            ports = sorted(pins[cell])
            handle.write(f"module {cell} ({', '.join(ports)});\n")
            for port in ports:
                handle.write(f"  inout {port};\n")
            handle.write("endmodule\n\n")
    return stubs, sorted(pins)


# ==============================================================================
# Netlist edits for the bad cases
# ==============================================================================
def edit_netlist(name, netlist, edit, work):
    namespace = {}
    exec(compile(edit.read_text(), str(edit), "exec"), namespace)
    if "edit" not in namespace:
        fail(name, f"{edit} defines no edit(text)")
    text, changes = namespace["edit"](netlist.read_text())
    if changes == 0:
        fail(name, f"{edit} changed nothing in {netlist}")
    edited = work / "netlist_edited.v"
    edited.write_text(text)
    print(f"{name}: {edit.parent.name} applied, {changes} connections changed")
    return edited


# ==============================================================================
# Simulation
# ==============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--edit", type=Path, help="Python edit(text) applied to a copy of the netlist")
    parser.add_argument("--fault", help="[hb|rf]BANK:ADDRESS:BIT, a read-word bit stuck at 1 "
                        "(a bare BANK is a hit-buffer bank)")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--expect-fail", metavar="TEXT",
                        help="pass only if the bench fails with a line containing TEXT")
    args = parser.parse_args()
    name = args.name

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not args.netlist.is_file():
        fail(name, f"no netlist {args.netlist}")
    if not args.bench.is_file():
        fail(name, f"no bench {args.bench}")
    if not any(os.access(Path(p) / "iverilog", os.X_OK) for p in os.environ["PATH"].split(":")):
        fail(name, "iverilog not found")

    netlist = args.netlist.resolve()
    if args.edit:
        netlist = edit_netlist(name, netlist, args.edit.resolve(), work)
    fault = None
    if args.fault:
        match = re.fullmatch(r"(hb|rf)?(\d+):(\d+):(\d+)", args.fault)
        if not match:
            fail(name, f"bad --fault {args.fault}")
        kind = match.group(1) or "hb"
        fault = (kind, *(int(field) for field in match.group(2, 3, 4)))
        if fault[1] > (3 if kind == "hb" else 1) or fault[2] > 511 or fault[3] > 31:
            fail(name, f"bad --fault {args.fault}")

    sram_models, netlist = write_sram_models(name, work, fault, netlist)
    models = write_cell_models(name, work) + sram_models + [INTERP_MODEL]
    stubs, stubbed = write_physical_stubs(netlist, models, work)
    if stubbed:
        print(f"{name}: empty models for {', '.join(stubbed)}")

    # Compile
    binary = work / "sim.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(binary), "-s", "tb",
               str(args.bench.resolve()), str(netlist), str(stubs)] + [str(m) for m in models]
    started = time.time()
    with open(work / "compile.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work)
    if result.returncode != 0 or not binary.is_file():
        fail(name, f"iverilog failed (exit {result.returncode}), see {work / 'compile.log'}")
    print(f"{name}: compiled {netlist.name} in {time.time() - started:.0f} s")

    # Run
    started = time.time()
    try:
        with open(work / "sim.log", "w") as log:
            result = subprocess.run(["vvp", "-n", str(binary)] + [f"+{p}" for p in args.plusarg],
                                    stdout=log, stderr=subprocess.STDOUT, cwd=work,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(name, f"simulation timed out after {args.timeout} s, see {work / 'sim.log'}")
    output = (work / "sim.log").read_text()
    for line in output.splitlines():
        if line.startswith(("fault:", "check:", "error:", "result:")):
            print(f"{name}: {line}")
    print(f"{name}: simulated in {time.time() - started:.0f} s")

    verdicts = re.findall(r"(?m)^result: (PASS|FAIL)\b(.*)$", output)
    if len(verdicts) != 1:
        fail(name, f"no single result line (exit {result.returncode}), see {work / 'sim.log'}")
    passed = verdicts[0][0] == "PASS" and result.returncode == 0 and "error:" not in output

    if args.expect_fail is None:
        if not passed:
            fail(name, f"bench failed, see {work / 'sim.log'}")
        print(f"{name}: PASS")
        return
    if passed:
        fail(name, "the bad case passed the bench")
    if args.expect_fail not in output:
        fail(name, f"the bad case failed without '{args.expect_fail}', see {work / 'sim.log'}")
    print(f"{name}: PASS, the bad case fails as expected ({args.expect_fail})")


if __name__ == "__main__":
    main()
