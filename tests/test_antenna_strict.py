"""The strict antenna deck of scripts/antenna_strict.sh and its reader scripts/antenna_strict.py on small layouts.

Each case is one gate of 0.2 um2 under a Metal1 plate. The plate of the bare gate and of the gate whose diode a Metal2
strap joins is 300 times the gate area, and both must be listed as failing, because no diode joins them through
Metal1. The same plate with a diode on Metal1 passes, and a bare plate of 210 times the gate area stands.
"""
import os
import shutil
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
LAYERS = {"activ": (1, 0), "poly": (5, 0), "cont": (6, 0), "metal1": (8, 0), "via1": (19, 0), "metal2": (10, 0)}


def draw(path, cases):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_cases")
    index = {name: layout.layer(*pair) for name, pair in LAYERS.items()}

    def box(layer, x1, y1, x2, y2, offset):
        top.shapes(index[layer]).insert(db.DBox(x1 + offset, y1, x2 + offset, y2))

    for number, (plate_height, diode) in enumerate(cases):
        offset = 30.0 * number
        box("activ", 0, 0, 2, 1, offset)
        box("poly", 0.9, -0.3, 1.1, 1.7, offset)
        box("poly", 0.8, 1.3, 1.2, 1.7, offset)
        box("cont", 0.93, 1.43, 1.07, 1.57, offset)
        box("metal1", 0.8, 1.3, 1.2, 1.7, offset)
        box("metal1", 0.8, 1.7, 10.8, 1.7 + plate_height, offset)
        if diode:
            box("activ", 11.5, 2, 13.5, 4, offset)
            box("cont", 12.43, 2.93, 12.57, 3.07, offset)
        if diode == "metal1":
            box("metal1", 10.8, 2.8, 12.7, 3.2, offset)
        elif diode == "metal2":
            box("metal1", 12.3, 2.8, 12.7, 3.2, offset)
            box("via1", 12.41, 2.91, 12.59, 3.09, offset)
            box("via1", 10.41, 2.91, 10.59, 3.09, offset)
            box("metal2", 10.3, 2.8, 12.7, 3.2, offset)
    layout.write(str(path))


def run_deck(tmp_path, cases):
    assert os.environ.get("PDK_ROOT"), "PDK_ROOT is not set, so the kit's antenna deck cannot be read"
    assert shutil.which("klayout"), "klayout is not on PATH"
    gds = tmp_path / "cases.gds"
    draw(gds, cases)
    deck = subprocess.run([str(ROOT / "scripts" / "antenna_strict.sh"), str(gds), "antenna_cases",
                           str(tmp_path / "out"), "1"], capture_output=True, text=True)
    assert deck.returncode == 0, deck.stderr
    report = tmp_path / "report.txt"
    reader = subprocess.run([sys.executable, str(ROOT / "scripts" / "antenna_strict.py"),
                             str(tmp_path / "out" / "antenna.lyrdb"), str(report)], capture_output=True, text=True)
    rows = [line.split() for line in report.read_text().splitlines() if line.startswith(("FAIL", "STAND"))]
    return reader.returncode, rows


def gate_x(row):
    # the gate polygon's first x, which tells the case apart
    return float(row[2].split("(")[1].split(",")[0])


def test_unjoined_diodes_fail(tmp_path):
    # a 6 um tall plate is 300 times the gate; the diode joins the second case through Metal2 only
    code, rows = run_deck(tmp_path, [(6.0, None), (6.0, "metal2"), (6.0, "metal1")])
    assert code == 1
    assert sorted((row[0], gate_x(row)) for row in rows) == [("FAIL", 0.9), ("FAIL", 30.9)]
    assert all(row[3] == "Metal1" and abs(float(row[4]) - 300.8) < 0.5 for row in rows)


def test_protected_and_standing_pass(tmp_path):
    # a 4.2 um tall plate is 210 times the gate, within the ratio that may stand
    code, rows = run_deck(tmp_path, [(6.0, "metal1"), (4.2, None)])
    assert code == 0
    assert [(row[0], gate_x(row)) for row in rows] == [("STAND", 30.9)]
