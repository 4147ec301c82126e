# ============================================================================
# eco1_picture.py  Picture of the ECO cells beside the burst controller
# ============================================================================
# Usage: $PYTHON_EXE eco/eco1_picture.py DATABASE.odb PICTURE.png
# OpenROAD lists the cells around the ECO's cells; KLayout draws the ECO's
# cells in red, the burst controller's in blue and the rest in grey.
import os
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

database, picture = sys.argv[1], sys.argv[2]
listing = os.path.splitext(picture)[0] + ".txt"
script = os.path.splitext(picture)[0] + ".tcl"

# Cells within 12 um of the ECO's cells
with open(script, "w") as tcl:
    tcl.write(f"""read_db {database}
set block [ord::get_db_block]
set x0 1e9
set y0 1e9
set x1 0
set y1 0
foreach inst [$block getInsts] {{
    if {{![string match eco1_* [$inst getName]] && ![string match *cancel* [$inst getName]]}} continue
    set box [$inst getBBox]
    set x0 [expr {{min($x0, [$box xMin])}}]
    set y0 [expr {{min($y0, [$box yMin])}}]
    set x1 [expr {{max($x1, [$box xMax])}}]
    set y1 [expr {{max($y1, [$box yMax])}}]
}}
set margin [expr {{12 * [$block getDbUnitsPerMicron]}}]
set out [open {listing} w]
puts $out "window [expr {{$x0 - $margin}}] [expr {{$y0 - $margin}}] [expr {{$x1 + $margin}}] [expr {{$y1 + $margin}}]"
foreach inst [$block getInsts] {{
    set box [$inst getBBox]
    if {{[$box xMax] < $x0 - $margin || [$box xMin] > $x1 + $margin || [$box yMax] < $y0 - $margin || [$box yMin] > $y1 + $margin}} continue
    if {{[[$inst getMaster] getType] ne "CORE"}} continue
    set name [$inst getName]
    if {{[string match eco1_* $name] || [string match *cancel* $name]}} {{
        set kind new
    }} elseif {{[string match u_burst.* $name]}} {{
        set kind burst
    }} else {{
        set kind other
    }}
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
close $out
""")
subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], check=True,
               stdout=subprocess.DEVNULL)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco1")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("other", "burst", "new"), 1)}
window = None
counts = {"other": 0, "burst": 0, "new": 0}
with open(listing) as cells:
    for line in cells:
        fields = line.split()
        values = [int(float(value)) for value in fields[1:]]
        if fields[0] == "window":
            window = db.DBox(*[value / 1000.0 for value in values])
            continue
        top.shapes(layers[fields[0]]).insert(db.Box(*values))
        counts[fields[0]] += 1
if window is None or counts["new"] == 0:
    sys.exit(f"eco1_picture: no window or no ECO cell in {listing}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
drawing = os.path.splitext(picture)[0] + ".oas"
layout.write(drawing)
index = view.load_layout(drawing, True)
view.max_hier()
for kind, color in (("other", 0xc8c8c8), ("burst", 0x3060c0), ("new", 0xe02020)):
    node = lay.LayerProperties()
    node.source = f"{layout.get_info(layers[kind]).layer}/0@{index + 1}"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.zoom_box(window)
view.save_image(picture, 600, 600)
print(f"eco1_picture: {counts['new']} ECO cells, {counts['burst']} burst controller cells, "
      f"{counts['other']} others in {picture}")
