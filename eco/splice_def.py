#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# splice_def.py: trimmed and rerouted nets in the signed-off DEF
# ------------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_def import (DefError, Layout, cell_sizes, held_shapes, lef_pins, placed_shapes, port_shape,
                        routing_statements, trim_stubs, via_layers, wiring)

HELD_LAYERS = ("met4", "via4", "met5")


def fail(message):
    print(f"splice_def: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Stubs
# ------------------------------------------------------------------------------
# A net that loses pins to the edits keeps the rest of its signed-off wiring:
# the branches to the pins that leave are cut back. A net left with one pin
# loses all its wire, and one whose rest would not join its pins is routed
# again whole.

def pin_shapes(layout, pins, sizes, owner, pin):
    if owner == "PIN":
        return [port_shape(layout.ports[pin])]
    component = layout.components[owner]
    shapes = pins.get(component["master"], {}).get(pin)
    if not shapes:
        raise DefError(f"no LEF shape for {component['master']}/{pin}")
    return placed_shapes(shapes, component, sizes[component["master"]], layout.units)


def trim(arguments):
    try:
        layout = Layout(arguments.base)
        vias = via_layers(arguments.tech_lef, layout)
        pins = lef_pins(arguments.lef)
        sizes = cell_sizes(arguments.lef)
    except (DefError, OSError) as error:
        fail(error)
    pin_nets = layout.pin_nets()
    leaving = {}
    for line in Path(arguments.edits).read_text().splitlines():
        words = line.split()
        if words and words[0] == "connect":
            owner, pin, net = words[1:4]
            old = pin_nets.get((owner, pin))
            if old is not None and old != net:
                leaving.setdefault(old, set()).add((owner, pin))

    entries = dict(layout.entries)
    whole = []
    rows = []
    for name, left in sorted(leaving.items()):
        kept = [pin for pin in layout.connections(name) if pin not in left]
        try:
            if len(kept) < 2:
                entry = layout.entries[name].split("+ ROUTED", 1)[0].rstrip() + " ;\n"
                how = "no wire, one pin left" if kept else "no wire, no pin left"
            else:
                shapes = [pin_shapes(layout, pins, sizes, owner, pin) for owner, pin in kept]
                gone = [shape for owner, pin in left for shape in pin_shapes(layout, pins, sizes, owner, pin)]
                result = trim_stubs(layout.entries[name], vias, shapes, gone)
                if result is None:
                    whole.append(name)
                    rows.append((name, len(left), "routed again whole: the rest would not join its pins"))
                    continue
                entry, removed = result
                how = f"{removed} wiring statements cut"
        except DefError as error:
            fail(f"net {name}: {error}")
        entries[name] = entry
        rows.append((name, len(left), how))
    layout.write(arguments.out, entries)
    Path(arguments.whole).write_text("".join(f"{name}\n" for name in whole))
    with open(arguments.report, "w") as report:
        report.write(f"{'nets losing pins':<36} {len(leaving):>8}\n")
        report.write(f"{'  of them routed again whole':<36} {len(whole):>8}\n")
        report.write("\nNets losing pins\n")
        for name, count, how in rows:
            report.write(f"    {name:<48} {count:>3} pins leave, {how}\n")
    print(f"splice_def: {len(leaving)} nets lose pins, {len(whole)} of them to be routed again whole")


# ------------------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------------------
# The routing session's nets go into the signed-off DEF, every other net and
# every other section stays as it was.

def splice(arguments):
    try:
        base = Layout(arguments.base)
        routed = Layout(arguments.routed)
        trimmed = Layout(arguments.trimmed)
        vias = via_layers(arguments.tech_lef, base)
        trimmed_held = {name for name in trimmed.order if trimmed.entries[name] != base.entries[name]
                        and held_shapes(trimmed.entries[name], vias, HELD_LAYERS)
                        != held_shapes(base.entries[name], vias, HELD_LAYERS)}
    except (DefError, OSError) as error:
        fail(error)
    names = [line.strip() for line in Path(arguments.nets).read_text().splitlines() if line.strip()]
    notes = {"wider": {}, "movable": {}, "covering": {}, "kept": {}, "diode": {}, "tap": {}}
    for line in Path(arguments.notes).read_text().splitlines():
        words = line.split(None, 2)
        if len(words) < 2 or words[0] not in notes:
            fail(f"unreadable note: {line}")
        notes[words[0]][words[1]] = words[2] if len(words) > 2 else ""

    # Cells as the routing session left them, against the start
    added = sorted(set(routed.components) - set(base.components))
    removed = sorted(set(base.components) - set(routed.components))
    resized = moved = 0
    for name, entry in base.components.items():
        other = routed.components.get(name)
        if other is None:
            continue
        resized += other["master"] != entry["master"]
        moved += (other["x"], other["y"], other["orient"]) != (entry["x"], entry["y"], entry["orient"])

    # A tap net of the session joins the held net that it taps: the tap's pins
    # and wiring go into that net's entry, beside its signed-off wire.
    session = dict(routed.entries)
    taps = {}
    for tap, text in notes["tap"].items():
        held = text.split()[0]
        taps.setdefault(held, []).append(tap)
    for held, tap_names in taps.items():
        entry = session[held]
        prefix, statements, _ = routing_statements(entry)
        added_pins = []
        added_wiring = []
        for tap in tap_names:
            added_pins += [f"( {owner} {pin} )" for owner, pin in routed.connections(tap) if owner != "PIN"]
            added_wiring += routing_statements(routed.entries[tap])[1]
            if tap in notes["wider"]:
                notes["wider"].setdefault(held, notes["wider"][tap])
        head, attributes = prefix.split(" + ", 1) if " + " in prefix else (prefix.rstrip(), "")
        lines = [head.rstrip() + " " + " ".join(added_pins) + (" + " + attributes.rstrip() if attributes else "") + "\n"]
        wiring_lines = statements + added_wiring
        if wiring_lines:
            lines.append(f"      + ROUTED {wiring_lines[0]}\n")
            lines += [f"      NEW {text}\n" for text in wiring_lines[1:]]
        lines[-1] = lines[-1].rstrip("\n") + " ;\n"
        session[held] = "".join(lines)
        for tap in tap_names:
            del session[tap]
    names = [name for name in names if name not in notes["tap"]]
    routed.entries = session

    # Nets: those of the list from the routing session, every other as it was
    entries = dict(base.entries)
    missing = [name for name in names if name not in routed.entries]
    if missing:
        fail(f"the routing session's DEF lacks {len(missing)} listed nets, such as {missing[0]}")
    new_elsewhere = [name for name in routed.entries if name not in base.entries and name not in names]
    if new_elsewhere:
        fail(f"the routing session made nets that are not listed, such as {new_elsewhere[0]}")
    # Nets that the router moved aside come along too.
    moved_aside = [name for name in base.order if name not in names and routed.entries.get(name) != base.entries[name]]
    for name in moved_aside:
        if name not in routed.entries:
            fail(f"the routing session's DEF lacks net {name}")
        if routed.connections(name) != base.connections(name):
            fail(f"net {name} has other pins in the routing session, and it is not in the change list")
        notes["movable"][name] = "moved aside by the router"
    rows = []
    held_changed = []
    for name in names + moved_aside:
        entries[name] = routed.entries[name]
        try:
            before = base.entries.get(name, "")
            before_lengths, _, before_layers = wiring(before, vias)
            lengths, longest, layers = wiring(routed.entries[name], vias)
            if held_shapes(before, vias, HELD_LAYERS) != held_shapes(routed.entries[name], vias, HELD_LAYERS):
                held_changed.append(name)
        except DefError as error:
            fail(f"net {name}: {error}")
        how = "moved aside" if name in notes["movable"] else "kept wire" if name in notes["kept"] else \
            "new" if name not in base.entries else "routed again"
        rows.append({"name": name, "wire": sum(lengths.values()), "before": sum(before_lengths.values()),
                     "run": longest, "layers": sorted(layers), "layers_before": sorted(before_layers),
                     "pins": len(routed.connections(name)), "how": how})
    base.write(arguments.out, entries)

    units = base.units
    eco = [row for row in rows if row["how"] != "moved aside"]
    aside = [row for row in rows if row["how"] == "moved aside"]

    def table(report, chosen):
        report.write(f"    {'net':<48} {'how':<12} {'pins':>4} {'wire':>8} {'before':>8} {'run':>7}  "
                     f"{'layers now':<34} layers before\n")
        for row in sorted(chosen, key=lambda row: -row["wire"]):
            report.write(f"    {row['name']:<48} {row['how']:<12} {row['pins']:>4} {row['wire'] / units:>8.1f} "
                         f"{row['before'] / units:>8.1f} {row['run'] / units:>7.1f}  "
                         f"{' '.join(row['layers']) or '-':<34} {' '.join(row['layers_before']) or '-'}\n")

    with open(arguments.report, "w") as report:
        report.write(f"{'cells added':<36} {len(added):>8}\n")
        report.write(f"{'cells removed':<36} {len(removed):>8}\n")
        report.write(f"{'cells resized':<36} {resized:>8}\n")
        report.write(f"{'cells moved':<36} {moved:>8}\n")
        report.write(f"{'moved and resized':<36} {moved + resized:>8}\n")
        report.write(f"{'ECO nets, with other pins':<36} {len(eco):>8}\n")
        report.write(f"{'  of them on their kept wire':<36} {sum(1 for row in eco if row['how'] == 'kept wire'):>8}\n")
        report.write(f"{'  of them new':<36} {sum(1 for row in eco if row['how'] == 'new'):>8}\n")
        report.write(f"{'nets moved aside, same pins':<36} {len(aside):>8}\n")
        report.write(f"{'nets as signed off':<36} "
                     f"{sum(1 for name in base.order if entries[name] is base.entries[name]):>8}\n")
        report.write(f"{'nets with other met4, via4, met5':<36} {len(held_changed):>8}\n")
        total = sum(row["wire"] for row in eco) / units
        added_wire = sum(row["wire"] - row["before"] for row in eco) / units
        longest_net = max(eco, key=lambda row: row["wire"]) if eco else None
        report.write(f"{'ECO nets, wire (um)':<36} {total:>8.1f}\n")
        report.write(f"{'ECO nets, wire added (um)':<36} {added_wire:>8.1f}\n")
        report.write(f"{'ECO nets, longest (um)':<36} {(longest_net['wire'] / units if eco else 0):>8.1f}"
                     f"{'  ' + longest_net['name'] if eco else ''}\n")
        report.write(f"{'ECO nets, longest straight run (um)':<36} "
                     f"{(max(row['run'] for row in eco) / units if eco else 0):>8.1f}\n")
        report.write(f"{'nets moved aside, wire added (um)':<36} "
                     f"{sum(row['wire'] - row['before'] for row in aside) / units:>8.1f}\n")
        report.write("\nECO nets (wire in um, now and as signed off; layers of wires and vias)\n")
        table(report, eco)
        if taps:
            report.write("\nNets held with their met4 or met5 wire, and their new pins joined by tap nets\n")
            for held, tap_names in sorted(taps.items()):
                report.write(f"    {held}: {len(tap_names)} new pins\n")
        if held_changed or notes["wider"] or notes["covering"]:
            report.write("\nNets on the held layers\n")
            for name in held_changed:
                if name in notes["wider"]:
                    reason = notes["wider"][name]
                elif name in notes["movable"]:
                    reason = "moved aside by the router, onto these layers"
                elif name not in notes["kept"]:
                    reason = "its signed-off wire had them, and it is routed again whole on met1 to met3"
                elif name in trimmed_held:
                    reason = "a stub to a pin that left it ran there"
                else:
                    reason = "the router changed its wire there"
                report.write(f"    {name}: {reason}\n")
            for name, reason in sorted(notes["covering"].items()):
                report.write(f"    {name}: held, {reason}\n")
        if notes["diode"]:
            report.write("\nSpare diodes taken for antennas\n")
            tap_of = {tap: held for held, tap_names in taps.items() for tap in tap_names}
            for name, text in sorted(notes["diode"].items()):
                net = text.split()[-1]
                report.write(f"    {name} on {tap_of.get(net, net)}\n")
        if aside:
            report.write("\nNets moved aside by the router, with the same pins\n")
            table(report, aside)
    if added or removed or resized or moved:
        fail(f"the routing session changed cells: {len(added)} added, {len(removed)} removed, "
             f"{resized} resized, {moved} moved")
    print(f"splice_def: {len(eco)} ECO nets and {len(aside)} moved aside spliced into {arguments.out}, "
          f"{total:.1f} um of ECO wire, {len(held_changed)} nets with other shapes on {', '.join(HELD_LAYERS)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("trim", help="cut the stubs to pins that the edits move")
    command.add_argument("--base", required=True, help="the signed-off DEF")
    command.add_argument("--edits", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--whole", required=True, help="nets to route again whole, one a line")
    command.add_argument("--report", required=True)
    command.set_defaults(run=trim)

    command = commands.add_parser("splice", help="the routing session's nets into the signed-off DEF")
    command.add_argument("--base", required=True, help="the signed-off DEF")
    command.add_argument("--routed", required=True, help="the routing session's DEF")
    command.add_argument("--trimmed", required=True, help="the signed-off DEF with its stubs cut")
    command.add_argument("--nets", required=True, help="the nets to take from the routing session, one a line")
    command.add_argument("--notes", required=True, help="the routing session's notes on nets")
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--report", required=True)
    command.set_defaults(run=splice)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
