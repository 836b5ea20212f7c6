import argparse
import re

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"}
SEQUENTIAL = ("DFF", "SDF", "ICG", "DLL", "DHL")


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def is_standard(master):
    return "_ASAP7_" in master


def connections(body):
    found = {}
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            return found
        open_at = body.find("(", start)
        pin = body[start + 1:open_at].strip()
        depth = 0
        for index in range(open_at, len(body)):
            if body[index] == "(":
                depth += 1
            elif body[index] == ")":
                depth -= 1
                if depth == 0:
                    break
        found[pin] = body[open_at + 1:index].strip()
        position = index + 1


def read_modules(path):
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"\nmodule\s+(\S+)\s*\((.*?)\);(.*?)\nendmodule", text, re.S):
        name = match.group(1).lstrip("\\")
        body = match.group(3)
        widths = {}
        ports = {}
        for kind, msb, lsb, wire in re.findall(r"\n\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", body):
            wire = wire.lstrip("\\")
            bits = [wire] if msb == "" else [f"{wire}[{bit}]" for bit in range(int(msb), int(lsb) - 1, -1)]
            widths[wire] = bits
            if kind != "wire":
                ports[wire] = (kind, bits)
        cells = []
        for cell in re.finditer(r"\n\s+(\\\S+|\w+)\s+(\\\S+|\w+)\s*\(\s*(\..*?)\);", body, re.S):
            master, instance, pins = cell.groups()
            cells.append((master.lstrip("\\"), instance.lstrip("\\"), connections(pins)))
        modules[name] = (widths, ports, cells)
    return modules


def bits_of(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = []
        depth = 0
        current = ""
        for char in expression[1:-1]:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += char == "{"
            depth -= char == "}"
            current += char
        parts.append(current)
        return [bit for part in parts for bit in bits_of(part, widths)]
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxzXZ_]+)", expression)
    if constant:
        size = int(constant.group(1))
        digits = constant.group(3).replace("_", "")
        value = bin(int(digits, 16 if constant.group(2) == "h" else 2))[2:] if not re.search("[xzXZ]", digits) else "0" * size
        return ["1'b" + bit for bit in value.zfill(size)[-size:]]
    if expression.startswith("\\"):
        name = expression[1:].split()[0]
        return widths.get(name, [name])
    select = re.fullmatch(r"(\w+)\s*\[(\d+)\]", expression)
    if select:
        return [f"{select.group(1)}[{select.group(2)}]"]
    part = re.fullmatch(r"(\w+)\s*\[(\d+):(\d+)\]", expression)
    if part:
        return [f"{part.group(1)}[{bit}]" for bit in range(int(part.group(2)), int(part.group(3)) - 1, -1)]
    return widths.get(expression, [expression])


def flatten(modules, top):
    cells = {}

    def walk(module, prefix, outer):
        widths, ports, instances = modules[module]

        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return outer.get(bit, prefix + bit)

        for master, instance, pins in instances:
            if master in modules:
                inner = {}
                for pin, expression in pins.items():
                    port_bits = modules[master][1][pin][1]
                    for port_bit, bit in zip(port_bits, bits_of(expression, widths)):
                        inner[port_bit] = net(bit)
                walk(master, prefix + instance + "/", inner)
            else:
                cells[prefix + instance] = (master, {pin: net(bits_of(expression, widths)[0]) for pin, expression in pins.items()})

    walk(top, "", {})
    return cells


def drivers_of(cells, top_inputs):
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if is_standard(master) and pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    for port in top_inputs:
        drivers.setdefault(port, ("", port))
    for name, (master, pins) in cells.items():
        if not is_standard(master):
            for pin, net in pins.items():
                drivers.setdefault(net, (name, pin))
    return drivers


def cone(cells, drivers, start):
    found = []
    pending = list(start)
    while pending:
        net = pending.pop()
        if net not in drivers or net.startswith("1'b"):
            continue
        driver = drivers[net][0]
        if driver == "" or driver in found:
            continue
        found.append(driver)
        master, pins = cells[driver]
        if is_standard(master) and not master.startswith(SEQUENTIAL):
            pending.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
    return found


def main():
    parser = argparse.ArgumentParser(description="write the fan-in cones of registers and pins in a Yosys netlist as a Tcl table")
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("output")
    parser.add_argument("targets", nargs="+", help="a register's instance path, or INSTANCE:PIN for a macro's input")
    arguments = parser.parse_args()

    modules = read_modules(arguments.netlist)
    top_inputs = [bit for kind, bits in modules[arguments.top][1].values() if kind == "input" for bit in bits]
    cells = flatten(modules, arguments.top)
    drivers = drivers_of(cells, top_inputs)

    lines = [f"# written by flow/scripts/eco_cone.py from {arguments.netlist}"]
    for target in arguments.targets:
        instance, _, pin = target.partition(":")
        if instance not in cells:
            raise SystemExit(f"eco_cone: no instance {instance} in {arguments.netlist}")
        master, pins = cells[instance]
        if pin:
            start = [pins[pin]]
            members = cone(cells, drivers, start)
        else:
            start = [net for name, net in pins.items() if name not in OUTPUT_PINS and name != "CLK"]
            members = [instance] + cone(cells, drivers, start)
        lines.append(f"dict set ::eco_cones {tcl_word(escape(target))} {{")
        for member in dict.fromkeys(members + ([instance] if pin else [])):
            master, pins = cells[member]
            words = []
            for name, net in pins.items():
                driver = drivers.get(net)
                source = f"{tcl_word(escape(driver[0]))} {driver[1]}" if driver and not net.startswith("1'b") else ""
                words.append(f"{name} {{{tcl_word(escape(net))} {{{source}}}}}")
            lines.append(f"  {tcl_word(escape(member))} {master} {{{' '.join(words)}}}")
        lines.append("}")
    with open(arguments.output, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
