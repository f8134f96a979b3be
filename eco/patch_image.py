import pya

# Arguments come from klayout -rd: def_file, lef_files (space separated),
# added (the ECO's list of added cells, one name a line), image

# CELL SIZES
sizes = {}
for path in lef_files.split():
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

# PLACEMENT
# One component a statement: - name master + PLACED ( x y ) orient ;
with open(added) as handle:
    patch = set(line.strip() for line in handle if line.strip())
components = []
die = None
units = 1000.0
with open(def_file) as handle:
    text = handle.read()
for line in text.splitlines():
    words = line.split()
    if words[:2] == ["UNITS", "DISTANCE"]:
        units = float(words[3])
    if words[:1] == ["DIEAREA"]:
        die = [float(word) / units for word in words if word.lstrip("-").isdigit()]
section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
for statement in section.split(";"):
    words = statement.split()
    if len(words) < 8 or words[0] != "-" or "(" not in words:
        continue
    at = words.index("(")
    name, master = words[1], words[2]
    x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
    components.append((name, master, x, y))

# DRAWING
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("sva")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["die", "macro", "base", "patch"])}
top.shapes(layers["die"]).insert(pya.DBox(die[0], die[1], die[2], die[3]))
counts = {"macro": 0, "base": 0, "patch": 0}
for name, master, x, y in components:
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    width, height = sizes[master]
    kind = "patch" if name in patch else "macro" if master.startswith("fakeram") else "base"
    top.shapes(layers[kind]).insert(pya.DBox(x, y, x + width, y + height))
    counts[kind] += 1

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
colours = {"die": (0x000000, 1), "macro": (0x3060c0, 5), "base": (0xc8c8c8, 0), "patch": (0xd02020, 0)}
for kind, (colour, dither) in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(kind)}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(image, 1600, 800)
print(f"patch_image: {counts['patch']} patch cells of {len(patch)} listed, {counts['base']} base cells, {counts['macro']} macros")
