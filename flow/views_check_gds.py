# ----------------------------------------------------------------------------
# views_check_gds.py : streamed layout loaded in KLayout
# ----------------------------------------------------------------------------

import sys

import klayout.db as db

DESIGN = "rocroi_ffd"
METALS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0)}

# The SRAM views are abstracts without layout, so their cells are empty in the stream.
EMPTY_ALLOWED = ("fakeram", "fakeregfile")


def main(gds_file, pins_file):
    failures = []

    # Database figures
    ports = set()
    for line in open(pins_file):
        fields = line.split()
        if fields[0] == "die":
            die = [float(value) for value in fields[1:5]]
        elif fields[0] == "instances":
            instances = int(fields[1])
        elif fields[0] == "pin" and fields[2] not in ("POWER", "GROUND"):
            ports.add(fields[1])

    # Layout
    layout = db.Layout()
    try:
        layout.read(gds_file)
    except RuntimeError as error:
        print(f"FAIL gds: {gds_file} does not load: {error}")
        print("VIEW CHECK FAIL: the GDS does not load")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        print(f"FAIL gds: top cells {tops}, expected {DESIGN} alone")
        print("VIEW CHECK FAIL: the GDS has no single top cell")
        return 1
    top = layout.cell(DESIGN)

    box = top.dbbox()
    if box.left < die[0] - 0.001 or box.bottom < die[1] - 0.001 or box.right > die[2] + 0.001 or box.top > die[3] + 0.001:
        failures.append(f"layout extends to {box}, beyond the die {die}")

    # Vias are streamed as cells of their own, so only cell and macro instances are counted.
    placed = sum(1 for inst in top.each_inst() if not layout.cell(inst.cell_index).name.startswith("VIA_"))
    if placed != instances:
        failures.append(f"{placed} instances in the top cell against {instances} in the database")

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith(EMPTY_ALLOWED))
    if empty:
        failures.append(f"{len(empty)} cells without layout, first {empty[0]}")

    shapes = {}
    for name, (number, datatype) in METALS.items():
        index = layout.find_layer(number, datatype)
        shapes[name] = 0 if index is None else top.shapes(index).size()
        if shapes[name] == 0:
            failures.append(f"no {name} shapes in the top cell")

    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    unlabelled = sorted(ports - labels)
    if unlabelled:
        failures.append(f"{len(unlabelled)} ports without a label, first {unlabelled[0]}")

    for failure in failures:
        print(f"FAIL gds: {failure}")
    if failures:
        print(f"VIEW CHECK FAIL: {len(failures)} items in {gds_file}")
        return 1
    print(f"gds: top {DESIGN}, {placed} instances, {len(ports)} port labels, "
          + ", ".join(f"{name} {count}" for name, count in shapes.items()))
    print(f"VIEW CHECK ok: {gds_file} loads in KLayout")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
