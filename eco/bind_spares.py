#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from derive_netlist_change import Netlist  # noqa: E402

SPARE = re.compile(r"^spare_([a-z0-9_]+?)_(\d+)_(flop|nand|nor|inverter|mux|aoi|tie)$")
GATE_KINDS = ("nand", "nor", "inverter", "mux", "aoi")
CELL = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\S+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\(([^)]*)\)")
PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    sys.exit(f"bind_spares: {message}")


def read_mapped(path):
    gates = {}
    current = None
    for line in Path(path).read_text().splitlines():
        match = CELL.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire"):
            current = {"master": match.group(1), "pins": {}}
            gates[match.group(2)] = current
            continue
        match = PIN.match(line)
        if match and current is not None:
            current["pins"][match.group(1)] = match.group(2).strip()
    if not gates:
        fail(f"{path} holds no gate")
    return gates


def read_ports(path):
    inputs, outputs = {}, {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[2] == "input":
            inputs[fields[0]] = fields[1]
        else:
            outputs[fields[0]] = [item.rsplit(":", 1) for item in fields[3].split()]
    return inputs, outputs


def read_places(path):
    places = {}
    units = 1000.0
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = PLACED.match(line)
                if match and not match.group(2).startswith(("FILLER", "TAPCELL", "DECAP")):
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units,
                                                                 int(match.group(4)) / units)
    return places


class Outline:
    def __init__(self, name, netlist_path, def_path):
        self.name = name
        self.netlist = Netlist(netlist_path)
        self.places = read_places(def_path)
        self.pins = defaultdict(list)
        for instance in self.netlist.instances.values():
            for pin, bits in instance.pins.items():
                for bit in bits:
                    if bit not in ("0", "1"):
                        self.pins[bit].append(instance.name)

    def place(self, instance):
        if instance not in self.places:
            fail(f"{self.name}: {instance} has no place")
        return self.places[instance]


def centre(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# minimum-cost assignment of rows to columns, rows <= columns
def assign(cost):
    rows, columns = len(cost), len(cost[0])
    infinity = float("inf")
    u, v = [0.0] * (rows + 1), [0.0] * (columns + 1)
    match, way = [0] * (columns + 1), [0] * (columns + 1)
    for row in range(1, rows + 1):
        match[0] = row
        column0 = 0
        least = [infinity] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column0] = True
            row0, delta, column1 = match[column0], infinity, 0
            for column in range(1, columns + 1):
                if not used[column]:
                    current = cost[row0 - 1][column - 1] - u[row0] - v[column]
                    if current < least[column]:
                        least[column], way[column] = current, column0
                    if least[column] < delta:
                        delta, column1 = least[column], column
            for column in range(columns + 1):
                if used[column]:
                    u[match[column]] += delta
                    v[column] -= delta
                else:
                    least[column] -= delta
            column0 = column1
            if match[column0] == 0:
                break
        while column0:
            column1 = way[column0]
            match[column0] = match[column1]
            column0 = column1
    result = [None] * rows
    for column in range(1, columns + 1):
        if match[column]:
            result[match[column] - 1] = column - 1
    return result


# A wire of length d costs d + d^2 / WIRE_SCALE, so that one long wire, a
# slow edge on a spare's small driver, costs more than two short ones.
WIRE_SCALE = 40.0


def wire_cost(length):
    return length + length * length / WIRE_SCALE


# The old data of a rewired register arrives late and passes the change's
# last gates, so its wires, those after it and those to the registers weigh
# more.
LATE_WEIGHT = 4.0

def bind(gates, inputs, outputs, outlines, spares, rounds):
    # pins of the old nets, and the rewired registers of the new ones
    old_pins = {}
    for port, net in inputs.items():
        old_pins[port] = [[outline.place(cell) for cell in outline.pins.get(net, [])] for outline in outlines]
        if not all(old_pins[port]):
            fail(f"net {net} has no placed cell")
    register_pins = {}
    for port, loads in outputs.items():
        register_pins[port] = [[outline.place(load.rsplit("/", 1)[0]) for load, _ in loads] for outline in outlines]
    nets = defaultdict(list)
    for name, gate in gates.items():
        for pin, net in gate["pins"].items():
            nets[net].append(name)
    old_data = {old for loads in outputs.values() for _, old in loads}
    late = {port for port, net in inputs.items() if net in old_data} | set(outputs)
    growing = True
    while growing:
        growing = False
        for gate in gates.values():
            output = gate["pins"]["Y"]
            if output not in late and any(net in late for pin, net in gate["pins"].items() if pin != "Y"):
                late.add(output)
                growing = True

    # each gate starts at the registers that its output reaches
    reached = {}

    def registers_reached(name):
        if name not in reached:
            reached[name] = set()
            output = gates[name]["pins"]["Y"]
            if output in register_pins:
                reached[name].add(output)
            for other in nets[output]:
                if other != name:
                    reached[name] |= registers_reached(other)
        return reached[name]
    position = {}
    for name in gates:
        ports = registers_reached(name)
        if not ports:
            fail(f"{name} reaches no register")
        position[name] = [centre([p for port in ports for p in register_pins[port][index]])
                          for index in range(len(outlines))]

    by_master = defaultdict(list)
    for spare, (master, _, _) in spares.items():
        by_master[master].append(spare)
    chosen = {}
    for _ in range(rounds):
        for master, names in sorted(by_master.items()):
            wanted = sorted(name for name, gate in gates.items() if gate["master"] == master)
            if not wanted:
                continue
            if len(wanted) > len(names):
                fail(f"{len(wanted)} gates of {master}, and only {len(names)} spares")
            candidates = sorted(names)
            cost = []
            for name in wanted:
                row = []
                for spare in candidates:
                    total = 0.0
                    for index in range(len(outlines)):
                        here = spares[spare][2][index]
                        for pin, net in gates[name]["pins"].items():
                            weight = LATE_WEIGHT if net in late else 1.0
                            if net in old_pins:
                                total += weight * wire_cost(min(distance(here, p) for p in old_pins[net][index]))
                                continue
                            others = [position[other][index] for other in nets[net] if other != name]
                            others += register_pins.get(net, [[]] * len(outlines))[index]
                            total += weight * sum(wire_cost(distance(here, p)) for p in others)
                    row.append(total)
                cost.append(row)
            for name, column in zip(wanted, assign(cost)):
                chosen[name] = candidates[column]
                position[name] = list(spares[candidates[column]][2])
    return chosen


def chosen_place(chosen, gate, spares, index):
    spare = chosen.get(gate)
    return spares[spare][2][index] if spare else None


def tcl_word(text):
    return text if re.fullmatch(r"[\w.:/-]+", text) else "{" + text + "}"


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_edits(path, header, gates, chosen, inputs, outputs, spares, prefix):
    internal = sorted({net for gate in gates.values() for net in gate["pins"].values()} - set(inputs))
    net_name = {port: net for port, net in inputs.items()}
    for index, net in enumerate(internal):
        net_name[net] = f"{prefix}_net_{index + 1}"
    lines = [f"# {header}", "set block [ord::get_db_block]", ""]
    lines += ["proc existing {kind name} {",
              "  set object [$::block find$kind $name]",
              "  if {$object eq \"NULL\"} {",
              "    error \"metal-only change: no [string tolower $kind] $name\"",
              "  }",
              "  return $object",
              "}", ""]
    lines.append("# new nets")
    lines.append("foreach name {")
    lines += [f"  {net_name[net]}" for net in internal]
    lines += ["} {",
              "  if {[$block findNet $name] ne \"NULL\"} {",
              "    error \"metal-only change: net $name exists already\"",
              "  }",
              "  odb::dbNet_create $block $name",
              "}", ""]
    lines.append("# spare pins leave their ties and join the change")
    lines.append("foreach {spare pin net} {")
    for name in sorted(gates, key=lambda item: chosen[item]):
        for pin, net in sorted(gates[name]["pins"].items()):
            lines.append(f"  {chosen[name]} {pin} {tcl_word(odb_name(net_name[net]))}")
    lines += ["} {",
              "  set iterm [[existing Inst $spare] findITerm $pin]",
              "  if {[$iterm getNet] ne \"NULL\"} {",
              "    $iterm disconnect",
              "  }",
              "  $iterm connect [existing Net $net]",
              "}", ""]
    lines.append("# registers take the new data")
    lines.append("foreach {instance pin old new} {")
    for port, loads in sorted(outputs.items()):
        for load, old in loads:
            instance, pin = load.rsplit("/", 1)
            lines.append(f"  {tcl_word(odb_name(instance))} {pin} {tcl_word(odb_name(old))} {net_name[port]}")
    lines += ["} {",
              "  set iterm [[existing Inst $instance] findITerm $pin]",
              "  if {[[$iterm getNet] getName] ne $old} {",
              "    error \"metal-only change: $instance/$pin is not on $old\"",
              "  }",
              "  $iterm disconnect",
              "  $iterm connect [existing Net $new]",
              "}"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Bind the gates of a mapped change to spare cells of both outlines.")
    parser.add_argument("--mapped", required=True, help="mapped patch module")
    parser.add_argument("--ports", required=True, help="table of the patch module's ports and their nets")
    parser.add_argument("--outline", nargs=3, action="append", required=True, metavar=("NAME", "NETLIST", "DEF"))
    parser.add_argument("--edits", required=True)
    parser.add_argument("--binding", required=True, help="table of the binding to write")
    parser.add_argument("--header", required=True, help="first comment line of each file written")
    parser.add_argument("--prefix", default="eco_kind")
    parser.add_argument("--rounds", type=int, default=4)
    arguments = parser.parse_args()

    gates = read_mapped(arguments.mapped)
    inputs, outputs = read_ports(arguments.ports)
    outlines = [Outline(*item) for item in arguments.outline]
    masters = {}
    spares = {}
    for name, instance in outlines[0].netlist.instances.items():
        match = SPARE.match(name)
        if match and match.group(3) in GATE_KINDS:
            places = [outline.place(name) for outline in outlines]
            for outline in outlines[1:]:
                if outline.netlist.instances.get(name) is None or \
                        outline.netlist.instances[name].master != instance.master:
                    fail(f"{name} differs between the outlines")
            spares[name] = (instance.master, match.group(1), places)
            masters[instance.master] = match.group(3)
    for name, gate in gates.items():
        if gate["master"] not in masters:
            fail(f"{name} is a {gate['master']}, which no spare is")

    chosen = bind(gates, inputs, outputs, outlines, spares, arguments.rounds)
    write_edits(arguments.edits, arguments.header, gates, chosen, inputs, outputs, spares, arguments.prefix)

    # the spare count per unit, and who serves whom
    owner = {}
    for port, loads in outputs.items():
        units = sorted({load.split(".")[0] for load, _ in loads})
        owner[port] = "+".join(units)
    rows = [f"# {arguments.header}", "gate\tmaster\tspare\tunit\t" + "\t".join(f"x_{o.name}\ty_{o.name}" for o in outlines)]
    for name in sorted(gates, key=lambda item: chosen[item]):
        spare = chosen[name]
        places = "\t".join(f"{x:.3f}\t{y:.3f}" for x, y in spares[spare][2])
        rows.append(f"{name}\t{gates[name]['master']}\t{spare}\t{spares[spare][1]}\t{places}")
    Path(arguments.binding).write_text("\n".join(rows) + "\n")
    used = defaultdict(lambda: defaultdict(int))
    total = defaultdict(lambda: defaultdict(int))
    for spare, (master, unit, _) in spares.items():
        total[unit][masters[master]] += 1
    for name, spare in chosen.items():
        used[spares[spare][1]][masters[spares[spare][0]]] += 1
    print(f"spare binding: {len(gates)} gates on spares")
    for unit in sorted(total):
        text = " ".join(f"{kind} {used[unit][kind]}/{total[unit][kind]}" for kind in GATE_KINDS)
        print(f"  {unit:14s} {text}")


if __name__ == "__main__":
    main()
