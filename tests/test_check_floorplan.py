"""scripts/check_floorplan.py against a small tile DEF, clean and with one fault at a time."""
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")

DBU = 1000
DIE_X, DIE_Y = 10800, 16200            # 2:3, on the site and row grid
MARGIN = 540
FLOPS_PER_CHAIN = 60                   # 4 chains of SDFHx1 fill about 60% of the core


def small_tile(fault=None):
    """DEF text of a small placed sad_tile; fault names the one thing to break."""
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "DESIGN sad_tile ;", f"UNITS DISTANCE MICRONS {DBU} ;",
             f"DIEAREA ( 0 0 ) ( {DIE_X} {DIE_Y} ) ;"]
    rows = (DIE_Y - 2 * MARGIN) // 270
    sites = (DIE_X - 2 * MARGIN) // 54
    for row in range(rows):
        lines.append(f"ROW ROW_{row} asap7sc7p5t {MARGIN} {MARGIN + 270 * row} N DO {sites} BY 1 STEP 54 0 ;")

    flops, nets, ends = [], [], []
    per_row = (DIE_X - 2 * MARGIN) // 1350
    for chain in range(4):
        previous = f"scan_in[{chain}]"
        nets.append((previous, [("PIN", previous)]))
        for index in range(FLOPS_PER_CHAIN):
            name = f"u_flop_{chain}_{index}"
            slot = len(flops)
            flops.append((name, MARGIN + 1350 * (slot % per_row), MARGIN + 270 * (slot // per_row)))
            if not (fault == "broken_chain" and chain == 2 and index == 30):
                nets[-1][1].append((name, "SI"))
            previous = f"{name}_q"
            nets.append((previous, [(name, "QN")]))
        # an even chain ends on a buffer, so data come out true
        ends.append((f"u_end_{chain}", "INVx2" if fault == "inverted_chain" and chain == 1 else "BUFx2"))
        nets[-1][1].append((f"u_end_{chain}", "A"))
        nets.append((f"scan_out[{chain}]", [(f"u_end_{chain}", "Y"), ("PIN", f"scan_out[{chain}]")]))

    lines.append(f"COMPONENTS {len(flops) + len(ends)} ;")
    for name, x, y in flops:
        lines.append(f"    - {name} SDFHx1_ASAP7_75t_L + PLACED ( {x} {y} ) N ;")
    for index, (name, cell) in enumerate(ends):
        lines.append(f"    - {name} {cell}_ASAP7_75t_L + PLACED ( {MARGIN + 324 * index} {DIE_Y - MARGIN - 270} ) N ;")
    lines.append("END COMPONENTS")

    pins = []
    east = [f"win_row[{i}]" for i in range(276)] + ["clk", "rst_n", "stage_en", "win_valid", "result_valid"] + \
           [f"result_sad[{i}]" for i in range(20)] + [f"result_offset[{i}]" for i in range(4)] + ["scan_en"] + \
           [f"scan_in[{i}]" for i in range(4)] + [f"scan_out[{i}]" for i in range(4)]
    for index, name in enumerate(east):
        layer = "M5" if fault == "east_pin_layer" and name == "stage_en" else "M4"
        pins.append((name, layer, DIE_X - 42, 200 + 48 * index))
    chain = [f"row[{i}]" for i in range(192)] + ["valid", "first", "last"]
    for index, name in enumerate(chain):
        x = 400 + 48 * index
        pins.append((f"ref_in_{name}", "M5", x, DIE_Y - 250))
        shifted = 48 if fault == "chain_pin_x" and name == "row[17]" else 0
        pins.append((f"ref_out_{name}", "M5", x + shifted, 250))
    lines.append(f"PINS {len(pins)} ;")
    for name, layer, x, y in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} ( -12 -12 ) ( 12 12 ) + PLACED ( {x} {y} ) N ;")
    lines.append("END PINS")

    lines += ["BLOCKAGES 1 ;", f"    - LAYER M6 RECT ( 0 {DIE_Y // 3} ) ( {DIE_X} {2 * DIE_Y // 3} ) ;",
              "END BLOCKAGES"]

    straps = [1000, 3000, 13000, 15000]
    if fault == "strap_in_band":
        straps.append(DIE_Y // 2)
    lines += ["SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER"]
    for index, y in enumerate(straps):
        lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} M6 288 + SHAPE STRIPE ( {MARGIN} {y} ) "
                     f"( {DIE_X - MARGIN} {y} )")
    lines += ["    ;", "END SPECIALNETS"]

    lines.append(f"NETS {len(nets)} ;")
    for name, members in nets:
        lines.append(f"    - {name} " + " ".join(f"( {c} {p} )" for c, p in members) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def run_check(text):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "small.def")
        with open(path, "w") as handle:
            handle.write(text)
        return subprocess.run([sys.executable, CHECK, "--level", "sad_tile", "--def", path], cwd=ROOT,
                              capture_output=True, text=True)


class CheckFloorplan(unittest.TestCase):
    def test_clean_tile_passes(self):
        result = run_check(small_tile())
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("pass  scan chains: 4 chains hold all 240 flops", result.stdout)

    def assert_fails(self, fault, message):
        result = run_check(small_tile(fault))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn(message, result.stdout)

    def test_strap_in_band(self):
        self.assert_fails("strap_in_band", "FAIL  M6 band 5.40-10.80: 1 shapes, such as supply M6 at y 8.100")

    def test_chain_pin_x(self):
        self.assert_fails("chain_pin_x", "FAIL  reference chain pins: 1 of 195 pairs wrong, such as ref_in_row[17]")

    def test_east_pin_layer(self):
        self.assert_fails("east_pin_layer", "misplaced, such as stage_en on M5")

    def test_broken_chain(self):
        self.assert_fails("broken_chain", "FAIL  scan chains: scan_in[2] stops after 30 flops")

    def test_inverted_chain(self):
        self.assert_fails("inverted_chain", "FAIL  scan polarity: scan_in[1] to scan_out[1] inverts")


if __name__ == "__main__":
    unittest.main()
