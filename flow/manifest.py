#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import json
import re
import subprocess
import sys
import time
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent.parent / "scripts"
sys.path.insert(0, str(SCRIPTS))
import netlist

CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}

# What made each file of a level's views, by the end of its name
ORIGINS = [
    (r"\.odb$", "copy of the layout's 6_final.odb"),
    (r"\.def$", "copy of the layout's 6_final.def"),
    (r"\.gds$", "copy of the layout's 6_final.gds, merged with the cells and macros"),
    (r"_synth\.v$", "copy of the synthesized netlist"),
    (r"_final\.v$", "written from the .odb without taps, fillers and decaps (write_netlist.tcl)"),
    (r"_lvs\.v$", "written from the .odb with supply connections, fillers left out (handoff_netlist.tcl)"),
    (r"_(ss|ff)\.spef$", "extracted from the .odb with the flow's rules (handoff_views.tcl)"),
    (r"_(ss|tt|ff)\.lib$", "timing model, one session with that corner's libraries (handoff_views.tcl)"),
    (r"\.lef$", "abstract, written in the SS session (handoff_views.tcl)"),
    (r"_(func|shift)\.sdc$", "resolved constraints of the mode (handoff_sdc.tcl)"),
    (r"_scan\.txt$", "scan chains traced from the .odb (handoff_scan.tcl)"),
    (r"^lib/.*_restricted\.lib$", "restricted library, copy of build/lib"),
    (r"^lib/removed_cells\.txt$", "list of removed cells, copy of build/lib"),
    (r"^scripts/restrict_lib\.py$", "script that derives the restricted libraries"),
    (r"^scripts/check_cells\.py$", "cell-list check"),
]


def say(message):
    print(f"views: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def stamp_of(path):
    info = Path(path).stat()
    return {"bytes": info.st_size, "modified_ns": info.st_mtime_ns}


def stamp(arguments):
    record = {path: stamp_of(path) for path in arguments.paths}
    Path(arguments.out).write_text(json.dumps(record, indent=1) + "\n")
    say(f"{len(record)} inputs stamped in {arguments.out}")


def supplies(arguments):
    modules = netlist.read(Path(arguments.netlist))
    if arguments.top not in modules:
        fail(f"{arguments.netlist} has no module {arguments.top}")
    module = modules[arguments.top]
    for supply in ("VDD", "VSS"):
        if module.directions.get(supply) != "inout":
            fail(f"{arguments.top} has no supply port {supply}")
    if not module.instances:
        fail(f"{arguments.top} holds no instance")
    unsupplied = [instance for instance in module.instances
                  if instance.pins.get("VDD") != ["VDD"] or instance.pins.get("VSS") != ["VSS"]]
    for instance in unsupplied[:10]:
        say(f"{instance.name} ({instance.cell}) is without VDD or VSS")
    if unsupplied:
        fail(f"{len(unsupplied)} of {len(module.instances)} instances lack a supply connection")
    say(f"PASS every one of {len(module.instances)} instances connects VDD and VSS")


def cell_digest(layout, cell):
    """Hash a cell's own shapes by layer and its placements of other cells."""
    shapes = {}
    for index in layout.layer_indexes():
        own = cell.shapes(index)
        if own.size():
            info = layout.get_info(index)
            text = sorted(str(shape) for shape in own.each())
            shapes[(info.layer, info.datatype)] = hashlib.sha256("\n".join(text).encode()).hexdigest()
    placements = sorted(f"{inst.cell.name} {inst.trans} {inst.na} {inst.nb} {inst.a} {inst.b}"
                        for inst in cell.each_inst())
    return {"bbox": str(cell.bbox()), "shapes": shapes,
            "placements": hashlib.sha256("\n".join(placements).encode()).hexdigest(),
            "count": len(placements)}


def gds(arguments):
    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        fail(f"{arguments.gds} has the top cells {', '.join(tops)}, not {arguments.top} alone")

    # The flow lets the fake macros stand empty (GDS_ALLOW_EMPTY), since the kit has no layout for them
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    allowed = [name for name in empty if name.startswith("fake")]
    missing = [name for name in empty if not name.startswith("fake")]
    if allowed:
        say(f"note: {', '.join(allowed)} are empty in {Path(arguments.gds).name}, as the kit has no layout for them")
    if missing:
        fail(f"cells {', '.join(missing)} of {arguments.gds} hold nothing")

    for entry in arguments.block:
        name, _, path = entry.partition("=")
        inner = layout.cell(name)
        if inner is None or inner.is_empty():
            fail(f"{arguments.gds} does not hold {name}")
        reference_layout = db.Layout()
        reference_layout.read(path)
        reference = reference_layout.top_cell()
        if layout.dbu != reference_layout.dbu:
            fail(f"{path} has another database unit")
        ours = cell_digest(layout, inner)
        theirs = cell_digest(reference_layout, reference)
        for key, label in (("bbox", "outline"), ("placements", "placements"), ("shapes", "shapes")):
            if ours[key] != theirs[key]:
                fail(f"{name} in {arguments.gds} differs from {path} in its {label}"
                     f" ({ours['bbox']}, {ours['count']} placements against {theirs['bbox']}, {theirs['count']})")

        # Compare the cells below, which a merge can fill twice
        doubled = []
        for child in reference_layout.each_cell():
            ours_child = layout.cell(child.name)
            if ours_child is None:
                fail(f"{arguments.gds} lacks {child.name}, which {name} places")
            counts = [sum(c.shapes(i).size() for i in l.layer_indexes())
                      for l, c in ((layout, ours_child), (reference_layout, child))]
            if counts[0] != counts[1]:
                doubled.append((child.name, *counts))
        if doubled and all(ours_count == 2 * theirs_count for _, ours_count, theirs_count in doubled):
            say(f"note: {len(doubled)} cells below {name} hold every shape twice in {Path(arguments.gds).name},"
                f" against once in {Path(path).name}")
        elif doubled:
            say(f"note: {len(doubled)} cells below {name} hold other shape counts in {Path(arguments.gds).name}"
                f" than in {Path(path).name}, for example {doubled[0][0]} {doubled[0][1]} against {doubled[0][2]}")
        say(f"{name} in {Path(arguments.gds).name} equals the top cell of {Path(path).name}")
    say(f"PASS {Path(arguments.gds).name} holds {layout.cells()} cells under {arguments.top}")


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def run_record():
    commit = git("rev-parse", "--short", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tracked = [line[3:] for line in changes if not line.startswith("??")]
    untracked = [line[3:] for line in changes if line.startswith("??")]
    return commit, tracked, untracked


def spef_nets(path):
    """Each net's total capacitance and a hash of its section."""
    nets = {}
    with open(path) as stream:
        name, total, section = None, None, hashlib.sha256()
        for line in stream:
            if line.startswith("*D_NET"):
                _, name, total = line.split()
                section = hashlib.sha256()
            elif name and line.startswith("*END"):
                nets[name] = (float(total), section.hexdigest())
                name = None
            elif name:
                section.update(line.encode())
    return nets


def spef_comparison(first, second):
    """Say whether two extractions differ, and where."""
    if not first.is_file() or not second.is_file():
        return f"{first.name} or {second.name} is missing."
    if first.read_bytes() == second.read_bytes():
        return f"{first.name} and {second.name} are equal."
    ours, theirs = spef_nets(first), spef_nets(second)
    if ours.keys() != theirs.keys():
        return f"{first.name} and {second.name} hold other nets."
    inner = [name for name in ours if ours[name][1] != theirs[name][1]]
    totals = [name for name in inner if ours[name][0] != theirs[name][0]]
    totals_text = f"and in the total capacitance of {len(totals)}" if totals else "but in no net's total capacitance"
    return (f"{first.name} and {second.name} differ in the inner nodes of {len(inner)} of {len(ours)} nets,"
            f" {totals_text}, because the extraction follows the libraries loaded.")


def def_content(path):
    """Lines of each section of a DEF but NETS, and each net's connections and a hash of its statement."""
    sections, nets = {"header": []}, {}
    section, statement = "header", []
    with open(path) as stream:
        for line in stream:
            text = line.strip()

            # Leave out comments, which name the version of the writer
            if not text or text.startswith("#"):
                continue
            if section == "header" and (text == "PROPERTYDEFINITIONS" or re.fullmatch(r"[A-Z]+ \d+ ;", text)):
                section = text.split()[0]
                if section != "NETS":
                    sections.setdefault(section, []).append(text)
            elif text == f"END {section}":
                if section != "NETS":
                    sections[section].append(text)
                section = "header"
            elif section == "NETS":
                statement.append(text)
                if text.endswith(";"):
                    whole = " ".join(statement)
                    head = re.split(r" \+ ", whole, maxsplit=1)[0]
                    connections = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
                    nets[statement[0].split()[1]] = (connections, hashlib.sha256(whole.encode()).hexdigest())
                    statement = []
            else:
                sections[section].append(text)
    return sections, nets


def layout_start(base, change):
    """Hold a metal-only change's DEF to the DEF of the layout it started from."""
    relation = f"{Path(change).name} against {relative(base)}"
    ours, our_nets = def_content(change)
    theirs, their_nets = def_content(base)
    for name in dict.fromkeys([*theirs, *ours]):
        mine, other = ours.get(name, []), theirs.get(name, [])
        if mine != other:
            line = next((index for index, (first, second) in enumerate(zip(mine, other)) if first != second),
                        min(len(mine), len(other)))
            shown = (mine + ["(end of section)"])[line]
            return "FAIL", f"{relation}: {name} differs at its line {line + 1}, {shown[:120]}"
    kept = [name for name in their_nets if name in our_nets and our_nets[name][0] == their_nets[name][0]]
    moved = [name for name in kept if our_nets[name][1] != their_nets[name][1]]
    if moved:
        return "FAIL", (f"{relation}: {len(moved)} nets keep their connections but not their wires,"
                        f" first {moved[0]}")
    changed = len([name for name in their_nets if name in our_nets]) - len(kept)
    added = len(our_nets.keys() - their_nets.keys())
    removed = len(their_nets.keys() - our_nets.keys())
    return "PASS", (f"{relation}: every section but the nets is equal, and {len(kept)} nets keep their"
                    f" connections and wires; {changed} nets changed connections, {added} are new and"
                    f" {removed} removed")


def netlist_cells(base, change, design):
    """Hold a metal-only change's netlist to the instances and masters of the netlist it started from."""
    relation = f"{Path(change).name} against {relative(base)}"
    modules = [netlist.read(Path(path)) for path in (change, base)]
    if any(design not in found for found in modules):
        return "FAIL", f"{relation}: a netlist has no module {design}"
    ours, theirs = (found[design] for found in modules)
    if ours.ports != theirs.ports or any(ours.directions.get(port) != theirs.directions.get(port)
                                         or ours.ranges.get(port) != theirs.ranges.get(port) for port in ours.ports):
        return "FAIL", f"{relation}: the ports of {design} differ"
    mine = {instance.name: instance for instance in ours.instances}
    other = {instance.name: instance for instance in theirs.instances}
    missing, extra = sorted(other.keys() - mine.keys()), sorted(mine.keys() - other.keys())
    if missing or extra:
        first = f"first {missing[0]} missing" if missing else f"first {extra[0]} added"
        return "FAIL", f"{relation}: {len(missing)} instances missing and {len(extra)} added, {first}"
    masters = [name for name in other if mine[name].cell != other[name].cell]
    if masters:
        name = masters[0]
        return "FAIL", (f"{relation}: {len(masters)} instances have another master, first {name}"
                        f" ({mine[name].cell} against {other[name].cell})")
    rewired = [name for name in other if mine[name].pins != other[name].pins]
    return "PASS", (f"{relation}: the same ports and {len(other)} instances with the same masters,"
                    f" {len(rewired)} of them connected otherwise")


def relative(path):
    return str(path).replace(f"{Path.cwd()}/", "")


def when(stamp_entry):
    return time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(stamp_entry["modified_ns"] / 1e9))


def origin(name):
    for pattern, text in ORIGINS:
        if re.search(pattern, name):
            return text
    return "not described"


def read_result(path):
    if not path.is_file():
        return "FAIL", "did not run"
    text = path.read_text().strip()
    verdict, _, summary = text.partition(" ")
    if verdict not in ("PASS", "FAIL"):
        return "FAIL", f"result not understood: {text}"
    summary = re.sub(r"^views: ((PASS|FAIL) )?", "", summary).replace(f"{Path.cwd()}/", "")
    return verdict, summary


def wrap(text, prefix, indent, width=100):
    lines, line = [], prefix
    for word in text.split():
        if line not in (prefix, indent) and len(line) + len(word) + 1 > width:
            lines.append(line)
            line = indent
        line += word if line in (prefix, indent) else f" {word}"
    return lines + [line]


def write(arguments):
    level = arguments.level
    views = Path(arguments.views)
    work = Path(arguments.work)
    lines = [f"{level} hand-off views", ""]
    checks = []

    # Record the run
    commit, tracked, untracked = run_record()
    if tracked or untracked:
        tree = f"not clean: {len(tracked)} tracked files changed ({', '.join(tracked) or 'none'})," \
               f" {len(untracked)} untracked"
    else:
        tree = "clean"
    lines += ["Run",
              f"  target    {arguments.target}",
              f"  commit    {commit}"]
    lines += wrap(tree, "  tree      ", "            ")
    lines += [f"  written   {time.strftime('%Y-%m-%d %H:%M:%S UTC', time.gmtime())}",
              f"  layout    stage 6_final in {relative(arguments.layout)}", ""]

    # List the inputs, which must be as they were when the run began
    stamps = json.loads(Path(arguments.stamp).read_text())
    changed = []
    libraries = []
    lines.append("Inputs (bytes, time of writing UTC)")
    for path, before in stamps.items():
        now = stamp_of(path) if Path(path).exists() else None
        if now != before:
            changed.append(path)
        if re.search(r"_restricted\.lib$", path):
            libraries.append(before)
            continue
        lines.append(f"  {before['bytes']:>11}  {when(before)}  {relative(path)}")
    if libraries:
        newest = max(libraries, key=lambda entry: entry["modified_ns"])
        lines.append(f"  {sum(entry['bytes'] for entry in libraries):>11}  {when(newest)}"
                     f"  {len(libraries)} restricted libraries in build/lib (the newest written then)")
    lines.append("")
    if changed:
        checks.append(("inputs", "FAIL", f"{len(changed)} inputs changed during the run, first {relative(changed[0])}"))
    else:
        checks.append(("inputs", "PASS", f"all {len(stamps)} inputs unchanged during the run"))

    # Check that each file was written after those it derives from
    if arguments.order:
        late = [f"{Path(earlier).name} written after {Path(later).name} in {relative(Path(later).parent)}"
                for earlier, later in arguments.order
                if earlier not in stamps or later not in stamps
                or stamps[earlier]["modified_ns"] > stamps[later]["modified_ns"]]
        if late:
            checks.append(("layout-order", "FAIL", f"{len(late)} files out of order, first {late[0]}"))
        else:
            checks.append(("layout-order", "PASS", f"all {len(arguments.order)} pairs written in flow order"))

    # Check that the layout started from the synthesized netlist handed off
    if arguments.layout_netlist:
        layout_netlist, synth_netlist = arguments.layout_netlist
        if Path(layout_netlist).read_bytes() == Path(synth_netlist).read_bytes():
            checks.append(("layout-netlist", "PASS", f"{Path(layout_netlist).name} of the layout equals {relative(synth_netlist)}"))
        else:
            checks.append(("layout-netlist", "FAIL", f"{relative(layout_netlist)} of the layout differs from {relative(synth_netlist)}"))

    # Check that a metal-only change started from the layout and netlist named
    if arguments.start_def:
        checks.append(("layout-start", *layout_start(*arguments.start_def)))
    if arguments.start_netlist:
        checks.append(("netlist-cells", *netlist_cells(*arguments.start_netlist, arguments.design or level)))
    if arguments.start_def or arguments.start_netlist:
        base = relative(Path((arguments.start_def or arguments.start_netlist)[0]).parent)
        text = (f"This level is a metal-only change of the routed layout whose views are in {base}, so its layout"
                f" started from that database and not from a synthesized netlist. Its DEF must equal that"
                f" layout's DEF in every section but the nets, and every net whose connections it keeps must"
                f" keep its wires. Its final netlist must have the ports and instances of that layout's final"
                f" netlist, each instance with the same master, so that only connections differ.")
        lines += ["Start", *wrap(text, "  ", "  "), ""]

    # List the files
    manifest = Path(arguments.out)
    files = sorted(path for path in views.rglob("*") if path.is_file() and path.resolve() != manifest.resolve())
    lines.append("Files (bytes, SHA-256, origin)")
    for path in files:
        name = path.relative_to(views).as_posix()
        lines.append(f"  {path.stat().st_size:>11}  {digest(path)[:16]}  {name}: {origin(name)}")
    lines.append("")

    # Collect the checks
    for name in arguments.checks:
        checks.append((name, *read_result(work / "results" / name)))
    lines.append("Checks")
    for name, verdict, summary in checks:
        lines.append(f"  {verdict}  {name:<16} {summary}")
    lines.append("")

    # Table the insertion delays
    lines += ["Clock insertion delay (ps) at the register clock pins, midway between early and late arrival,",
              "from the routed tree with its extraction",
              f"  {'corner':<7}{'clock':<10}{'pin':<10}{'registers':>10}{'min':>8}{'mean':>8}{'max':>8}  macro clock pins"]
    pattern = re.compile(r"^insertion (\S+) (\S+) source (\S+) registers (\d+) min (\S+) mean (\S+) max (\S+)"
                         r"(?: macros (\d+) min (\S+) max (\S+))?$")
    for corner in CORNERS.values():
        path = work / f"insertion_{corner.lower()}.txt"
        rows = [pattern.match(line) for line in path.read_text().splitlines()] if path.is_file() else []
        if not rows or not all(rows):
            checks.append(("insertion", "FAIL", f"{path} is missing or not understood"))
            lines.append(f"  {corner:<7}missing")
            continue
        for row in rows:
            macros = f"  {row[8]} at {row[9]} to {row[10]}" if row[8] else ""
            lines.append(f"  {row[1]:<7}{row[2]:<10}{row[3]:<10}{row[4]:>10}{row[5]:>8}{row[6]:>8}{row[7]:>8}{macros}")
    lines.append("")

    # Compare the extractions
    slow, fast = views / f"{level}_ss.spef", views / f"{level}_ff.spef"
    text = (f"ASAP7 has one set of extraction rules (rcx_patterns.rules), so both corners extract the same wires."
            f" {spef_comparison(slow, fast)} The TT timing model reads the SS extraction.")
    lines += ["Parasitics", *wrap(text, "  ", "  "), ""]

    # List the scan chains
    scan = views / f"{level}_scan.txt"
    lines.append("Scan chains")
    if scan.is_file():
        lines += [f"  {line}" for line in scan.read_text().splitlines()]
    else:
        lines.append("  missing")
    lines.append("")

    # Gather the notes
    notes = []
    for first, second in arguments.same:
        if not Path(first).is_file():
            notes.append(f"{relative(first)} is missing")
        elif Path(first).read_bytes() == Path(second).read_bytes():
            notes.append(f"{relative(first)} equals {Path(second).name}")
        else:
            written = when(stamp_of(first))
            notes.append(f"{relative(first)}, written {written}, differs from {Path(second).name}, which this run"
                         f" wrote from the layout, so {arguments.proof_target} has not proved this layout")
    if arguments.synth_record:
        record = json.loads(Path(arguments.synth_record).read_text())
        sources = [entry for entry in record.get("inputs", []) if entry.get("role") == "rtl"]
        stale = [entry["path"] for entry in sources
                 if not Path(entry["path"]).is_file() or digest(entry["path"]) != entry["sha256"]]
        folders = sorted({str(Path(entry["path"]).parent) for entry in sources})
        tree = folders == ["rtl"]
        if not sources:
            notes.append(f"{arguments.synth_record} names no RTL")
        elif stale:
            owner = "the tree's" if tree else "that now"
            notes.append(f"the synthesized netlist was made from RTL other than {owner} in {', '.join(stale)}")
        else:
            source = "the tree's RTL" if tree else f"the RTL in {', '.join(folders)}"
            notes.append(f"the synthesized netlist was made from {source} ({len(sources)} files)")
    model_warnings = {}
    for log in sorted(work.glob("*.log")):
        for line in log.read_text(errors="replace").splitlines():
            if line.startswith("views: note: "):
                notes.append(line[len("views: note: "):])
            elif log.name.startswith("corner_") and any(line.startswith(start) for start in arguments.model_note):
                model_warnings.setdefault(line.split("] ", 1)[-1], []).append(log.stem.split("_")[1].upper())
    for message, corners in model_warnings.items():
        notes.append(f"timing models at {', '.join(sorted(corners))}: {message}")
    if notes:
        lines.append("Notes")
        for note in dict.fromkeys(notes):
            lines += wrap(note, "  ", "    ")
        lines.append("")

    failed = [name for name, verdict, _ in checks if verdict != "PASS"]
    lines.append(f"Result: {'FAIL, ' + ', '.join(failed) if failed else 'PASS'}")
    manifest.write_text("\n".join(lines) + "\n")
    for name, verdict, summary in checks:
        say(f"{verdict} {level} {name}: {summary}")
    if failed:
        fail(f"{level}: {len(failed)} checks failed, manifest in {manifest}")
    say(f"PASS {level}: {len(checks)} checks, manifest in {manifest}")


def main():
    parser = argparse.ArgumentParser(description="Check and list the hand-off views of a level.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("stamp", help="note the size and time of every input")
    command.add_argument("--out", required=True)
    command.add_argument("paths", nargs="+")
    command.set_defaults(run=stamp)

    command = commands.add_parser("supplies", help="check the supply connections of a netlist")
    command.add_argument("netlist")
    command.add_argument("--top", required=True)
    command.set_defaults(run=supplies)

    command = commands.add_parser("gds", help="check a merged GDS and the blocks it holds")
    command.add_argument("gds")
    command.add_argument("--top", required=True)
    command.add_argument("--block", action="append", default=[], metavar="CELL=GDS")
    command.set_defaults(run=gds)

    command = commands.add_parser("write", help="write the manifest of a level")
    command.add_argument("--level", required=True)
    command.add_argument("--target", required=True)
    command.add_argument("--views", required=True)
    command.add_argument("--work", required=True)
    command.add_argument("--layout", required=True)
    command.add_argument("--stamp", required=True)
    command.add_argument("--layout-netlist", nargs=2, metavar=("LAYOUT", "SYNTH"))
    command.add_argument("--start-def", nargs=2, metavar=("BASE", "DEF"),
                         help="DEF of the layout that a metal-only change started from, and the change's DEF")
    command.add_argument("--start-netlist", nargs=2, metavar=("BASE", "NETLIST"),
                         help="final netlist of that layout, and the change's final netlist")
    command.add_argument("--design", help="module of the netlists, the level by default")
    command.add_argument("--order", nargs=2, action="append", default=[], metavar=("EARLIER", "LATER"))
    command.add_argument("--checks", nargs="+", default=[])
    command.add_argument("--same", nargs=2, action="append", default=[], metavar=("FILE", "VIEW"))
    command.add_argument("--proof-target", default="equiv-final")
    command.add_argument("--synth-record")
    command.add_argument("--model-note", action="append", default=[], metavar="START",
                         help="start of a line of the corner logs to repeat among the notes")
    command.add_argument("--out", required=True)
    command.set_defaults(run=write)

    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (OSError, ValueError, netlist.NetlistError) as error:
        fail(str(error))


if __name__ == "__main__":
    main()
