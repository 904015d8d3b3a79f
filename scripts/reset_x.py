#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LIBS = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
KIT_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_x_tb.v")

# Blackboxes while Yosys reads the RTL, and simulation models afterwards.
LIBERTY = [
    os.path.join(KIT_LIBS, "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"),
    os.path.join(KIT_LIBS, "fakeregfile_64x64.lib"),
    os.path.join(KIT_LIBS, "fakeram_256x64.lib"),
    os.path.join(KIT_LIBS, "fakeram_256x128.lib"),
    "views/monitor/thermal_droop_monitor_TT.lib",
]
MODELS = [
    "views/sram/fakeregfile_64x64.v",
    "views/sram/fakeram_256x64.v",
    "views/sram/fakeram_256x128.v",
    "views/monitor/thermal_droop_monitor.v",
    os.path.join(KIT_MODELS, "asap7sc7p5t_SEQ_RVT_TT_220101.v"),
]
SIMULATION_SECONDS = 300

# Register reads judged after every reset: name, and the bits that must read 0. Every bit must be known.
# IRQ_STATUS bit 4 is the droop cause, which the monitor model sets from its trace.
IRQ_ENABLE = 0x0C
CHECKED_REGISTERS = {
    0x08: ("IRQ_STATUS", 0xFFFFFFEF),
    0x34: ("CORRECTED", 0xFFFFFFFF),
}
CAUSE_BITS = 0x3F
PHASES = ["both resets released", "register reset alone", "core reset alone"]

# Yosys writes an assertion as "\<file>:<line>.<column>-<line>.<column>$<n> : assert (...)".
ASSERT_LABEL = re.compile(r"^\s*\\(\S+):(\d+)\.\d+-\d+\.\d+\$\d+ : assert \(")
ICARUS_ERROR = re.compile(r"^ERROR: (\S+):(\d+): ?(.*)$")
FINISH = re.compile(r"^\S+:\d+: \$finish called at ")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def finish():
    if failures:
        sys.exit(f"reset_x: {len(failures)} failures")
    print("reset_x: no control output is unknown after reset, the registers read as expected and no assertion failed")


def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def run(command, log, timeout=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None
    with open(log, "w") as stream:
        stream.write(result.stdout + result.stderr)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--root", default=".", help="folder that the design's RTL paths are relative to")
    parser.add_argument("--work", default="build/checks/reset_x")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    design = json.load(open(arguments.design))
    sources = [os.path.join(arguments.root, name) for name in design["files"]]
    missing = [name for name in sources + LIBERTY + MODELS if not os.path.exists(name)]
    if missing:
        fail(f"cannot run: missing {', '.join(missing)}")
        finish()

    # CONVERSION
    # Icarus cannot read the RTL's SystemVerilog (enum casts, whole-array assignments), so Yosys writes it
    # out as Verilog right after elaboration and process conversion, with no optimization that could
    # resolve an unknown. Its multiplexers pass X on an unknown select where an RTL if would take the else
    # branch, so this view is, if anything, more pessimistic than the RTL.
    # Yosys keeps each concurrent assertion as an immediate assert in an always block on its clock, under
    # an if on the negated disable iff condition, so an unknown reset skips the check rather than failing
    # it. The checks are renamed after their source, so that the converted Verilog labels every assert with
    # the RTL line that it came from.
    converted = os.path.join(arguments.work, f"{design['top']}_rtl.v")
    script = [f"read_liberty -lib {' '.join(LIBERTY)}",
              f"read_slang --top {design['top']} {' '.join(sources)}",
              f"hierarchy -top {design['top']}",
              "proc",
              "rename -src t:$check",
              f"write_verilog -noattr {converted}"]
    result = run(["yosys", "-q", "-p", "; ".join(script)], os.path.join(arguments.work, "yosys.log"))
    if result is None or result.returncode != 0 or not os.path.exists(converted):
        print(result.stderr[-2000:] if result else "")
        fail("cannot run: Yosys did not convert the RTL")
        finish()

    # ASSERTIONS CARRIED
    labels = {}
    with open(converted) as stream:
        for number, line in enumerate(stream, 1):
            match = ASSERT_LABEL.match(line)
            if match:
                labels[number] = (os.path.realpath(match.group(1)), int(match.group(2)))
    written = set()
    for name in sources:
        with open(name) as stream:
            for number, line in enumerate(stream, 1):
                if "assert property" in line:
                    written.add((os.path.realpath(name), number))
    lost = sorted(written - set(labels.values()))
    if not written or lost:
        fail("cannot run: assertions missing from the converted Verilog: "
             + (", ".join(f"{shown(name)}:{number}" for name, number in lost) or "none found in the RTL"))
        finish()

    # SIMULATION
    # -gassertions makes Icarus stop on an assertion that it cannot carry, where the default would skip it.
    program = os.path.join(arguments.work, "reset_x.vvp")
    result = run(["iverilog", "-g2012", "-gassertions", "-o", program, "-s", "reset_x_tb", TESTBENCH, converted]
                 + MODELS, os.path.join(arguments.work, "iverilog.log"))
    if result is None or result.returncode != 0:
        print(result.stderr[-2000:] if result else "")
        fail("cannot run: iverilog did not compile the simulation")
        finish()
    result = run(["vvp", "-n", program], os.path.join(arguments.work, "simulation.log"), SIMULATION_SECONDS)
    if result is None:
        fail(f"cannot run: the simulation did not finish within {SIMULATION_SECONDS} s")
        finish()
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "RESET X DONE" not in lines:
        print(result.stdout[-2000:], result.stderr[-2000:])
        fail("cannot run: the simulation stopped early")
        finish()
    for line in result.stderr.splitlines():
        if line.strip():
            fail(f"unrecognised simulation output: {line.strip()}")

    # JUDGEMENT
    # Any line that is not part of the testbench's output or an Icarus assertion report is a failure. Once
    # IRQ_ENABLE has been written, reg_irq must stay 0, because no error is ever made.
    names = next(line.split()[1:] for line in lines if line.startswith("NAMES "))
    unknown, rises, phase, checked = {}, {}, "both resets asserted", 0
    enabled, irq_written, irq_cycles, cycle, previous = 0, False, 0, 0, ""
    asserts, reads, misread = {}, set(), []
    for line in lines:
        error = ICARUS_ERROR.match(line)
        if line.startswith("NAMES ") or line == "RESET X DONE" or FINISH.match(line):
            pass
        elif line.startswith("PHASE "):
            phase = line[len("PHASE "):]
            if phase == "register reset alone":
                enabled = 0
        elif line.startswith("CYCLE "):
            _, cycle, bits = line.split()
            cycle = int(cycle)
            checked += 1
            irq_cycles += irq_written
            for name, bit in zip(names, bits):
                if bit not in "01":
                    unknown.setdefault(name, (cycle, bit, phase, ""))
                elif bit == "1" and name == "reg_irq" and irq_written:
                    unknown.setdefault(name, (cycle, bit, phase, " after IRQ_ENABLE was written"))
                if bit == "1" and name.endswith("ready"):
                    rises.setdefault(name, cycle)
        elif line.startswith("WRITE "):
            _, address, value = line.split()
            if int(address, 16) == IRQ_ENABLE:
                enabled = int(value, 16) & CAUSE_BITS
                irq_written = True
        elif line.startswith("READ "):
            _, address, bits = line.split()
            address = int(address, 16)
            if address == IRQ_ENABLE:
                reads.add(("IRQ_ENABLE", phase))
                if bits != f"{enabled:032b}":
                    misread.append(f"IRQ_ENABLE reads {bits}, expected {enabled:#x} ({phase})")
            elif address in CHECKED_REGISTERS:
                register, zero = CHECKED_REGISTERS[address]
                reads.add((register, phase))
                if any(bit not in "01" or (bit == "1" and zero >> (31 - i) & 1) for i, bit in enumerate(bits)):
                    misread.append(f"{register} reads {bits} at cycle {cycle} ({phase})")
        elif line.startswith("NO HANDSHAKE "):
            fail(f"the register port did not answer a {line[len('NO HANDSHAKE '):]} ({phase})")
        elif error and os.path.abspath(error.group(1)) == os.path.abspath(converted) \
                and int(error.group(2)) in labels:
            source = labels[int(error.group(2))]
            count, first, during = asserts.get(source, (0, cycle, phase))
            asserts[source] = (count + 1, first, during)
        elif line.lstrip().startswith("Time:") and ICARUS_ERROR.match(previous):
            pass
        else:
            fail(f"unrecognised simulation output: {line}")
        previous = line

    if checked < 500:
        fail(f"cannot run: only {checked} cycles were sampled")
    if not irq_cycles:
        fail("cannot run: IRQ_ENABLE was never written")
    for register in ["IRQ_ENABLE"] + [name for name, _ in CHECKED_REGISTERS.values()]:
        for step in PHASES:
            if (register, step) not in reads:
                fail(f"{register} was not read after {step}")
    for name in names:
        if name in unknown:
            cycle, bit, phase, condition = unknown[name]
            fail(f"{name} is {bit} at cycle {cycle}{condition} ({phase})")
        else:
            first = f", first high at cycle {rises[name]}" if name in rises else ""
            low = f", 0 in the {irq_cycles} after IRQ_ENABLE was written" if name == "reg_irq" else ""
            print(f"PASS {name} known in all {checked} sampled cycles{low}{first}")
    for message in misread:
        fail(message)
    if not misread:
        print("PASS IRQ_ENABLE, IRQ_STATUS and CORRECTED read as expected after every reset")
    for (source, number), (count, cycle, phase) in sorted(asserts.items()):
        fail(f"assertion {shown(source)}:{number} failed {count} times, first after cycle {cycle} ({phase})")
    if not asserts:
        print(f"PASS no failure of the {len(labels)} assertions from {len(written)} RTL statements")
    finish()


if __name__ == "__main__":
    main()
