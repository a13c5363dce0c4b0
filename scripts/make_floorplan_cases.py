#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path


def macro_sizes(lef_files):
    sizes = {}
    blocks = set()
    for path in lef_files:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(name)
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return {name: sizes[name] for name in blocks}


def section(text, name):
    start = text.index(f"\n{name} ") + 1
    end = text.index(f"\nEND {name}", start)
    return start, end


def replace_once(text, old, new, what):
    if text.count(old) < 1:
        sys.exit(f"no {what} to change")
    return text.replace(old, new, 1)


# a pin on the north edge moves to the south edge
def move_pin(text, die):
    start, end = section(text, "PINS")
    pins = text[start:end]
    pattern = re.compile(r"(    - (\S+) \+ NET [^;]*?\+ LAYER \S+ \( -?\d+ (-?\d+) \) \( -?\d+ (-?\d+) \)\s+\+ PLACED \( (-?\d+) )(-?\d+)( \) \S+ ;)")
    for match in pattern.finditer(pins):
        name, low, high, y = match.group(2), int(match.group(3)), int(match.group(4)), int(match.group(6))
        if name.startswith(("VDD", "VSS")) or y + high < die[3]:
            continue
        moved = match.group(1) + str(-low) + match.group(7)
        return text[:start] + pins[:match.start()] + moved + pins[match.end():] + text[end:], f"pin {name} moved to the south edge"
    sys.exit("no pin on the north edge")


# a partition's scan pin moves along the north edge to its east end
def move_scan_pin(text, die):
    start, end = section(text, "PINS")
    pins = text[start:end]
    pattern = re.compile(r"(    - scan_in\[0\] \+ NET [^;]*?\+ PLACED \( )(-?\d+)( -?\d+ \) \S+ ;)")
    match = pattern.search(pins)
    if not match:
        sys.exit("no placed pin scan_in[0]")
    x = die[2] - 10000
    moved = match.group(1) + str(x) + match.group(3)
    return text[:start] + pins[:match.start()] + moved + pins[match.end():] + text[end:], f"pin scan_in[0] moved along the north edge to x {x}"


def components(text):
    start, end = section(text, "COMPONENTS")
    pattern = re.compile(r"^    - (\S+) (\S+) (.*?)\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$", re.M)
    return start, end, list(pattern.finditer(text, start, end))


# the first macro is mirrored about the vertical axis, or back
def flip_macro(text, sizes):
    start, end, found = components(text)
    for match in found:
        if match.group(2) in sizes:
            orient = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}[match.group(7)]
            line = match.group(0)
            flipped = line[: match.start(7) - match.start()] + orient + " ;"
            return text[: match.start()] + flipped + text[match.end():], f"macro {match.group(1)} turned to {orient}"
    sys.exit("no macro")


# a standard cell is placed 1 um east of the first macro, inside its halo
def cell_into_halo(text, sizes, dbu):
    start, end, found = components(text)
    macro = next(match for match in found if match.group(2) in sizes)
    width, height = sizes[macro.group(2)]
    x = int(macro.group(5)) + round((width + 1.0) * dbu)
    y = int(macro.group(6)) + round(height * dbu / 2 / 270) * 270
    for match in found:
        if match.group(2) in sizes or match.group(2).startswith("TAPCELL") or match.group(4) != "PLACED":
            continue
        line = match.group(0)
        moved = line[: match.start(5) - match.start()] + f"{x} {y} ) {match.group(7)} ;"
        return text[: match.start()] + moved + text[match.end():], f"cell {match.group(1)} placed beside {macro.group(1)}"
    sys.exit("no placed standard cell")


# the scan input of a flop in the middle of a chain is disconnected
def break_chain(text):
    start, end = section(text, "NETS")
    match = re.compile(r" \( (\S+) QN \)(.*?) \( (\S+) SI \)", re.S).search(text, start, end)
    if not match:
        sys.exit("no scan link between two flops")
    link = match.group(0)
    broken = link[: match.start(3) - match.start() - 3]
    return text[: match.start()] + broken + text[match.end():], f"scan input of {match.group(3)} disconnected"


# every cell and macro of the floorplan gets a twin, which overfills the core
def double_instances(text):
    start, end = section(text, "COMPONENTS")
    twins = []
    for match in re.compile(r"^    - (\S+) (\S+)[ ;].*$", re.M).finditer(text, start, end):
        if not match.group(2).startswith("TAPCELL"):
            twins.append(match.group(0).replace(f"- {match.group(1)} ", f"- {match.group(1)}_twin ", 1))
    header = re.compile(r"COMPONENTS (\d+) ;").match(text, start)
    count = int(header.group(1)) + len(twins)
    body = text[header.end():end]
    return text[:start] + f"COMPONENTS {count} ;" + body + "\n" + "\n".join(twins) + text[end:], f"{len(twins)} instances doubled"


# the die grows east by a tenth
def widen_die(text):
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    x0, y0, x1, y1 = (int(value) for value in match.groups())
    wider = f"DIEAREA ( {x0} {y0} ) ( {x1 + (x1 - x0) // 10} {y1} ) ;"
    return text[: match.start()] + wider + text[match.end():], f"die widened to {(x1 - x0) * 1.1 / 1000:.1f} um"


# the last lane moves 6 um east, which widens the channel beside it
def move_lane(text):
    start, end, found = components(text)
    lanes = [match for match in found if match.group(2) == "esu_lane"]
    if not lanes:
        sys.exit("no lane")
    lane = max(lanes, key=lambda match: int(match.group(5)))
    line = lane.group(0)
    moved = line[: lane.start(5) - lane.start()] + f"{int(lane.group(5)) + 6000} {lane.group(6)} ) {lane.group(7)} ;"
    return text[: lane.start()] + moved + text[lane.end():], f"{lane.group(1)} moved 6 um east"


# the first partition scan input loses its top port
def cut_partition_chain(text):
    start, end = section(text, "NETS")
    match = re.compile(r"^    - scan_in\[\d+\] \( PIN scan_in\[\d+\] \)([^;]*?)( \( (\S+) scan_in\[\d+\] \))", re.M).search(text, start, end)
    if not match:
        sys.exit("no partition scan input")
    return text[: match.start(2)] + text[match.end(2):], f"scan input of {match.group(3)} cut from its port"


# the second stage of a synchronizer trades names with the flop after it in its chain
def reorder_synchronizer(text):
    start, end = section(text, "NETS")
    first = re.compile(r"\( (\S*stage2\S*) QN \)[^;]*?\( (\S+) SI \)").search(text, start, end)
    if not first:
        sys.exit("no synchronizer second stage followed by a flop")
    second_stage, following = first.group(1), first.group(2)
    swapped = re.sub(rf"(?<=[ (]){re.escape(second_stage)}(?=[ )])|(?<=[ (]){re.escape(following)}(?=[ )])",
                     lambda match: following if match.group(0) == second_stage else second_stage, text)
    return swapped, f"{second_stage} and {following} trade places"


def recount(text, name, change):
    header = re.compile(rf"^{name} (\d+) ;$", re.M).search(text)
    return text[: header.start()] + f"{name} {int(header.group(1)) + change} ;" + text[header.end():]


def spare_clusters(text):
    start, end = section(text, "COMPONENTS")
    return sorted({int(number) for number in re.findall(r"^    - spare_(\d+)_tie ", text[start:end], re.M)})


# a spare cell moves 40 um along its row and is left to the placer
def move_spare(text, die, dbu):
    start, end, found = components(text)
    match = next((match for match in found if re.fullmatch(r"spare_\d+_nand2_1", match.group(1))), None)
    if not match:
        sys.exit("no spare NAND2")
    x = int(match.group(5))
    step = round(40 * dbu)
    x = x + step if x + step + 2 * dbu < die[2] else x - step
    line = match.group(0)
    moved = line[: match.start(4) - match.start()] + f"PLACED ( {x} {match.group(6)} ) {match.group(7)} ;"
    return text[: match.start()] + moved + text[match.end():], f"{match.group(1)} moved 40 um to x {x / dbu:.3f} um and left PLACED"


# a spare cell and its pins are removed from its cluster
def remove_spare(text, cell):
    line = re.compile(rf"^    - {cell} .*\n", re.M).search(text)
    if not line:
        sys.exit(f"no spare cell {cell}")
    text = recount(text[: line.start()] + text[line.end():], "COMPONENTS", -1)
    start, end = section(text, "NETS")
    nets = re.sub(rf" \( {cell} \S+ \)", "", text[start:end])
    return text[:start] + nets + text[end:], f"{cell} removed"


# a whole cluster, its cells and its tie net, is removed
def remove_cluster(text, number):
    cells = re.compile(rf"^    - spare_{number}_\S+ \S+ \+ .*\n", re.M)
    count = len(cells.findall(text))
    text = recount(cells.sub("", text), "COMPONENTS", -count)
    start, end = section(text, "NETS")
    nets, removed = re.compile(rf"^    - spare_{number}_low .*?;\n", re.M | re.S).subn("", text[start:end])
    nets = re.sub(rf" \( spare_{number}_\S+ \S+ \)", "", nets)
    return recount(text[:start] + nets + text[end:], "NETS", -removed), f"cluster spare_{number} removed, {count} cells"


# an input of one cluster is tied by the next cluster's tie cell
def cross_tie(text, number, other):
    start, end = section(text, "NETS")
    nets = text[start:end]
    pin = f" ( spare_{number}_inv_1 A )"
    if pin not in nets:
        sys.exit(f"no pin spare_{number}_inv_1 A")
    nets = nets.replace(pin, "", 1)
    nets = replace_once(nets, f"( spare_{other}_tie L )", f"( spare_{other}_tie L ){pin}", f"tie of spare_{other}")
    return text[:start] + nets + text[end:], f"spare_{number}_inv_1/A moved to spare_{other}_low"


def write_case(root, name, item, note, files):
    folder = root / name
    folder.mkdir(parents=True, exist_ok=True)
    for file_name, content in files.items():
        path = folder / file_name
        if path.is_symlink() or path.exists():
            path.unlink()
        if isinstance(content, Path):
            path.symlink_to(content.resolve())
        else:
            path.write_text(content)
    (folder / "item").write_text(f"{item}\n")
    print(f"{name}: {note}, {item} must fail")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--setup", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    place = arguments.build / "place.def"
    floorplan = arguments.build / "floorplan.def"
    unstitched = arguments.build / "scan.def"
    for path in (place, floorplan, unstitched, arguments.setup):
        if not path.is_file():
            sys.exit(f"cannot read {path}")
    lef_files = os.environ.get("LEF_FILES", "").split()
    if not lef_files:
        sys.exit("LEF_FILES is not set")
    sizes = macro_sizes(lef_files)

    text = place.read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text).groups()]
    setup = arguments.setup.read_text()
    root = arguments.out

    moved, note = move_pin(text, die)
    write_case(root, "pin_side", "pins", note, {"place.def": moved, "floorplan.def": floorplan, "setup.tcl": arguments.setup})

    flipped, note = flip_macro(text, sizes)
    write_case(root, "macro_orientation", "macros", note, {"place.def": flipped, "floorplan.def": floorplan, "setup.tcl": arguments.setup})

    crowded, note = cell_into_halo(text, sizes, dbu)
    write_case(root, "cell_in_halo", "halo", note, {"place.def": crowded, "floorplan.def": floorplan, "setup.tcl": arguments.setup})

    broken, note = break_chain(text)
    write_case(root, "broken_chain", "chains", note, {"place.def": broken, "floorplan.def": floorplan, "setup.tcl": arguments.setup})

    write_case(root, "unstitched", "chains", "chains not stitched yet", {"place.def": unstitched, "floorplan.def": floorplan, "setup.tcl": arguments.setup})

    layer = re.search(r"^set top_layer M(\d+)$", setup, re.M)
    if not layer:
        sys.exit(f"{arguments.setup} sets no top_layer")
    higher = f"set top_layer M{int(layer.group(1)) + 1}"
    write_case(root, "setup_top_layer", "layers", f"setup with {higher}",
               {"place.def": place, "floorplan.def": floorplan, "setup.tcl": setup.replace(layer.group(0), higher)})

    guide = arguments.build / "groute.guide"
    if guide.is_file():
        guides = guide.read_text()
        first = re.search(r"^(-?\d+ -?\d+ -?\d+ -?\d+) M\d+$", guides, re.M)
        raised = guides[: first.start()] + f"{first.group(1)} M{int(layer.group(1)) + 1}" + guides[first.end():]
        write_case(root, "guide_layer", "layers", f"one guide on M{int(layer.group(1)) + 1}",
                   {"place.def": place, "floorplan.def": floorplan, "setup.tcl": arguments.setup, "groute.guide": raised})

    clusters = spare_clusters(text)
    if len(clusters) < 2:
        print(f"fewer than two spare clusters in {place}, no spare cases")
    else:
        first, second = clusters[:2]
        for name, change in (("spare_moved", lambda: move_spare(text, die, dbu)),
                             ("spare_missing", lambda: remove_spare(text, f"spare_{first}_nor2_2")),
                             ("spare_cluster_removed", lambda: remove_cluster(text, first)),
                             ("spare_crossed_tie", lambda: cross_tie(text, second, first))):
            changed, note = change()
            write_case(root, name, "spares", note, {"place.def": changed, "floorplan.def": floorplan, "setup.tcl": arguments.setup})
        write_case(root, "no_spares", "spares", "layout from before placement", {"place.def": unstitched, "floorplan.def": floorplan, "setup.tcl": arguments.setup})

    if arguments.level != "esu_top":
        crowded, note = double_instances(floorplan.read_text())
        write_case(root, "utilization", "utilization", note, {"place.def": place, "floorplan.def": crowded, "setup.tcl": arguments.setup})
        return

    moved, note = move_scan_pin(text, die)
    write_case(root, "scan_pin_span", "pin_spans", note, {"place.def": moved, "floorplan.def": floorplan, "setup.tcl": arguments.setup})

    for name, item, change in (("outline", "outline", widen_die), ("channel", "channels", move_lane),
                               ("partition_chain", "partitions", cut_partition_chain),
                               ("synchronizer_order", "synchronizers", reorder_synchronizer)):
        changed, note = change(text)
        write_case(root, name, item, note, {"place.def": changed, "floorplan.def": floorplan, "setup.tcl": arguments.setup})


if __name__ == "__main__":
    main()
