# GDS stream-out

import argparse
import collections
import os
import sys

import klayout.db as db

KIT = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
TECH_LEF = os.path.join(KIT, "lef", "asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(KIT, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L", "SL")]
CELL_GDS = [os.path.join(KIT, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in ("R", "L", "SL")]
SRAMS = ["fakeram_256x64", "fakeram7_64x256", "fakeram7_256x256"]
SRAM_LEFS = [os.path.join(KIT, "lef", f"{name}.lef") for name in SRAMS]
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NOT_VIAS = {"(", "+", ";", "-", "NEW", "MASK", "RECT", "VIRTUAL"}


def fail(message):
    print(f"gds: FAIL {message}")
    sys.exit(1)


def def_sections(path):
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section is None and words[0] in ("DESIGN", "COMPONENTS", "VIAS", "NETS", "SPECIALNETS"):
                if words[0] == "DESIGN":
                    yield "DESIGN", words[1]
                else:
                    section = words[0]
            elif section is not None:
                for word in words:
                    yield section, word


def read_def(path, lef_vias):
    design = None
    masters = collections.Counter()
    known = set(lef_vias)
    vias = collections.Counter()
    unknown = set()
    last_via = None
    history = collections.deque([None] * 4, maxlen=4)
    for section, word in def_sections(path):
        if section == "DESIGN":
            design = word
        elif section == "COMPONENTS" and history[-2] == "-":
            masters[word] += 1
        elif section == "VIAS" and history[-1] == "-":
            known.add(word)
        elif section in ("NETS", "SPECIALNETS"):
            # Count a word as a via where a routing point or a via statement leads to it
            led = history[-1] in (")", "VIA") or (history[-2] == "MASK" and history[-3] == ")")
            if led and word not in NOT_VIAS:
                if word in known:
                    vias[word] += 1
                    last_via = word
                else:
                    unknown.add(word)

            # Multiply a via array of special wiring
            if history[-1] == "BY" and history[-3] == "DO" and history[-4] in (last_via, *ORIENTATIONS):
                vias[last_via] += int(history[-2]) * int(word) - 1
        history.append(word)
    return design, masters, vias, unknown


def lef_via_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    names.add(words[1])
    return names


def placed_counts(cell):
    counts = collections.Counter()
    for instance in cell.each_inst():
        counts[instance.cell.name] += max(instance.na, 1) * max(instance.nb, 1)
    return counts


def compare_vias(label, prefix, expected, counts):
    missing = []
    for name, count in sorted(expected.items()):
        found = counts.get(prefix + name, 0)
        if found != count:
            missing.append(f"{name} {found} of {count}")
    total = sum(counts.get(prefix + name, 0) for name in expected)
    print(f"gds: {label}: {total} vias of {sum(expected.values())} in the DEF, {len(expected)} kinds")
    if missing:
        fail(f"{label} loses vias: " + ", ".join(missing[:10]))


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("LEF", "GDS"),
                        help="a hardened block's abstract and layout")
    arguments = parser.parse_args()

    # Check every input before reading any
    block_lefs = [lef for lef, _ in arguments.block]
    block_gds = [gds for _, gds in arguments.block]
    lefs = [TECH_LEF] + CELL_LEFS + SRAM_LEFS + block_lefs
    for path in [arguments.def_file] + lefs + CELL_GDS + block_gds:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # Parse the DEF for the cells and vias that the GDS must hold
    print(f"gds: reading {arguments.def_file}")
    lef_vias = lef_via_names([TECH_LEF])
    design, masters, vias, unknown = read_def(arguments.def_file, lef_vias)
    if design is None:
        fail(f"{arguments.def_file} names no design")
    if unknown:
        fail("vias defined neither in the DEF nor in the technology LEF: " + ", ".join(sorted(unknown)[:10]))
    print(f"gds: {design}: {sum(masters.values())} components of {len(masters)} masters, {sum(vias.values())} vias")

    # Take the kit's layer map and options, with LEF paths made absolute, because the
    # technology file's relative paths count from the DEF's folder and lose every via elsewhere
    technology = db.Technology()
    technology.load(os.path.join(KIT, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lefs]

    # Read no LEF beside the DEF, since a block's own abstract lies in its build folder
    config.read_lef_with_def = False

    # Leave every macro as an empty cell for its GDS to fill
    config.macro_resolution_mode = 2
    via_prefix = f"{design}_VIA_"
    config.via_cellname_prefix = via_prefix
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(design)
    if top is None:
        fail(f"the DEF read gave no cell {design}")
    counts = placed_counts(top)
    compare_vias("DEF read", via_prefix, vias, counts)

    # Fill the cells from the kit's and the blocks' layouts; a block's copies of kit cells are skipped
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in CELL_GDS + block_gds:
        print(f"gds: merging {path}")
        layout.read(path, merge)

    # Every placed master needs its layout; the kit ships the SRAMs as abstracts only
    empty = []
    black_boxes = []
    for name, count in sorted(masters.items()):
        cell = layout.cell(name)
        if cell is None or counts.get(name, 0) != count:
            fail(f"{name}: {counts.get(name, 0)} of {count} placed in the DEF read")
        if cell.is_ghost_cell() or cell.is_empty():
            if name in SRAMS:
                black_boxes.append(name)
                cell.ghost_cell = False
            else:
                empty.append(name)
    if empty:
        fail("cells without a GDS: " + ", ".join(empty))
    if black_boxes:
        print("gds: kit SRAMs left empty as black boxes: " + ", ".join(black_boxes))

    # Drop library cells that nothing places
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Write, then read the GDS back for its cells and vias
    os.makedirs(os.path.dirname(os.path.abspath(arguments.gds_file)), exist_ok=True)
    partial = arguments.gds_file + ".partial"
    stream = db.SaveLayoutOptions()
    stream.format = "GDS2"
    layout.write(partial, stream)
    written = db.Layout()
    written.read(partial)
    if len(written.top_cells()) != 1 or written.top_cell().name != design:
        fail("the written GDS has top cells " + ", ".join(cell.name for cell in written.top_cells()))
    written_counts = placed_counts(written.top_cell())
    compare_vias("GDS", via_prefix, vias, written_counts)
    for name, count in masters.items():
        if written_counts.get(name, 0) != count:
            fail(f"the written GDS places {written_counts.get(name, 0)} {name} of {count}")
    os.replace(partial, arguments.gds_file)
    print(f"gds: wrote {arguments.gds_file}, {written.cells()} cells")


if __name__ == "__main__":
    main()
