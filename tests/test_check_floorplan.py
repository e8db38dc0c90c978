"""scripts/check_floorplan.py against a small tile and a small top, clean and with one fault at a time, with pin
tables written by scripts/pin_positions.py."""
import os
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
PIN_POSITIONS = os.path.join(ROOT, "scripts", "pin_positions.py")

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
        names = [f"u_flop_{chain}_{index}" for index in range(FLOPS_PER_CHAIN)]
        # a flop named as a spare at the end of chain 0, which then ends on an inverter
        if fault == "spare_in_chain" and chain == 0:
            names.append("spare_r1c1_flop_0")
        for index, name in enumerate(names):
            slot = len(flops)
            flops.append((name, MARGIN + 1350 * (slot % per_row), MARGIN + 270 * (slot // per_row)))
            if not (fault == "broken_chain" and chain == 2 and index == 30):
                nets[-1][1].append((name, "SI"))
            previous = f"{name}_q"
            nets.append((previous, [(name, "QN")]))
        # an even chain ends on a buffer, so data come out true
        odd = (fault == "inverted_chain" and chain == 1) or (fault == "spare_in_chain" and chain == 0)
        ends.append((f"u_end_{chain}", "INVx2" if odd else "BUFx2"))
        nets[-1][1].append((f"u_end_{chain}", "A"))
        nets.append((f"scan_out[{chain}]", [(f"u_end_{chain}", "Y"), ("PIN", f"scan_out[{chain}]")]))

    # A flop on no chain: a spare, with CLK, D, SE and SI on its tie cell's
    # net, whatever its name, or a flop that is no spare, whatever its name,
    # because it has no tie or its clock is off the tie.
    loose = {"spare_flop": "spare_r1c1_flop_0", "renamed_spare": "u_fix_flop", "untied_spare": "spare_r1c1_flop_0",
             "clocked_spare": "spare_r1c1_flop_0", "loose_flop": "u_loose_flop"}.get(fault)
    tied = {"spare_flop": "CLK D SE SI", "renamed_spare": "CLK D SE SI", "clocked_spare": "D SE SI"}.get(fault, "")
    lines.append(f"COMPONENTS {len(flops) + len(ends) + bool(loose) + bool(tied)} ;")
    for name, x, y in flops:
        lines.append(f"    - {name} SDFHx1_ASAP7_75t_L + PLACED ( {x} {y} ) N ;")
    if loose:
        lines.append(f"    - {loose} SDFHx1_ASAP7_75t_L + PLACED ( {MARGIN} {DIE_Y - MARGIN - 540} ) N ;")
    if tied:
        lines.append(f"    - spare_r1c1_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( {MARGIN + 1404} {DIE_Y - MARGIN - 540} ) "
                     "N ;")
        nets.append(("spare_r1c1_low_0", [("spare_r1c1_tie_0", "L")] + [(loose, pin) for pin in tied.split()]))
    if fault == "clocked_spare":
        nets.append(("clk", [("PIN", "clk"), (loose, "CLK")]))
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


def pin_table(text):
    """The pin table that scripts/pin_positions.py writes from a DEF text."""
    with tempfile.TemporaryDirectory() as folder:
        with open(os.path.join(folder, "clean.def"), "w") as handle:
            handle.write(text)
        output = os.path.join(folder, "pins.tcl")
        subprocess.run([sys.executable, PIN_POSITIONS, os.path.join(folder, "clean.def"), "--release", "1.1",
                        "--run", "small", "--commit", "0000000", "-o", output], check=True, capture_output=True)
        return open(output).read()


def shift_pin(text, name, dx, dy):
    """A copy of a DEF text with one pin's placement moved by (dx, dy) database units."""
    pattern = re.compile(r"(- %s \+ NET .*?\+ PLACED \( )(-?\d+) (-?\d+)" % re.escape(name), re.S)
    moved, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + dx} {int(m.group(3)) + dy}", text, 1)
    assert count == 1, name
    return moved


def run_check(text, level="sad_tile", files=None, args=()):
    """Runs the check on a DEF text, with further files (name: text) written beside it; {folder} in args
    stands for their folder."""
    with tempfile.TemporaryDirectory() as folder:
        for name, content in dict(files or {}, **{"small.def": text}).items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(content.replace("{folder}", folder))
        return subprocess.run([sys.executable, CHECK, "--level", level, "--def", os.path.join(folder, "small.def"),
                               *(arg.format(folder=folder) for arg in args)],
                              cwd=ROOT, capture_output=True, text=True)


# The small tile takes the tile's own settings with a pin table of its own pins in place of the tile's.
TILE_SETTINGS = """source %s
set pin_positions {folder}/sad_tile_pins.tcl
""" % os.path.join(ROOT, "flow", "sad_tile.tcl")


def run_tile(text, table=None):
    table = pin_table(small_tile()) if table is None else table
    return run_check(text, "sad_tile", {"sad_tile.tcl": TILE_SETTINGS, "sad_tile_pins.tcl": table},
                     ["--flow-dir", "{folder}"])


# A small top: two tiles of 20 x 30 um in one west column with their pin edge facing east, strips of
# 5 um along the north and south edges, and one scan chain of the top's own flops. The tiles stand on
# the 48 nm grid of M4 and M5, and so do their pins.
TOP_X, TOP_Y = 60000, 100000
STRIP = 5000
TILE_W, TILE_H = 20000, 30000
TILE_GAP = 4032
TOP_SETTINGS = """
set die_area {0 0 60 100}
set tile_channel_max 10.0
set macro_columns {{tiles_west sad_tile {u_tile_[0-1]} 1.0 95.0 down 4.0 R0}}
set pin_plan {{{s_axis_*} left 45 55} {{m_axis_*} right 45 55}}
set pin_hor_layers M6
set pin_ver_layers M5
set signal_layers M2-M7
set scan_chain_count auto
set m6_keepout_um {{0 5} {95 100}}
set pin_positions {folder}/mitosis_hdr_pins.tcl
proc feed_points {net} {
    expr {$net eq "VDD" ? {{30.0 20.0} {30.0 70.0}} : {{40.0 45.0}}}
}
"""
TILE_LEF = """VERSION 5.8 ;
MACRO sad_tile
  CLASS BLOCK ;
  SIZE 20 BY 30 ;
  PIN win_row[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.976 9.6 20.0 9.624 ;
    END
  END win_row[0]
  PIN ref_in_row[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.6 29.976 9.624 30.0 ;
    END
  END ref_in_row[0]
END sad_tile
END LIBRARY
"""
SOURCES = """[power]
sources.VDD = [["M9", 30.0, 20.0], ["M9", 30.0, 70.0]]
sources.VSS = [["M9", 40.0, 45.0]]
"""


def small_top(fault=None):
    """DEF text of a small placed top; fault names the one thing to break."""
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "DESIGN mitosis_hdr ;", f"UNITS DISTANCE MICRONS {DBU} ;",
             f"DIEAREA ( 0 0 ) ( {TOP_X} {TOP_Y} ) ;"]
    for row in range((TOP_Y - 2 * STRIP) // 270):
        lines.append(f"ROW ROW_{row} asap7sc7p5t 24000 {STRIP + 270 * row} N DO 600 BY 1 STEP 54 0 ;")
    lines += ["TRACKS Y 12 DO 2083 STEP 48 LAYER M4 ;", "TRACKS X 12 DO 1250 STEP 48 LAYER M5 ;"]

    # tiles from the north down, with one plain channel between them
    gap = 14000 if fault == "wide_channel" else TILE_GAP
    upper = TOP_Y - STRIP - TILE_H - 8
    tiles = [("u_tile_0", 1008, upper, "N"),
             ("u_tile_1", 1008 + (6 if fault == "off_track" else 0), upper - gap - TILE_H,
              "S" if fault == "turned_tile" else "N")]
    flops = [(f"u_flop_{index}", 30000 + 1350 * index, 40000) for index in range(6)]
    lines.append(f"COMPONENTS {len(tiles) + len(flops) + 1} ;")
    for name, x, y, orient in tiles:
        lines.append(f"    - {name} sad_tile + FIXED ( {x} {y} ) {orient} ;")
    for name, x, y in flops:
        lines.append(f"    - {name} SDFHx1_ASAP7_75t_L + PLACED ( {x} {y} ) N ;")
    lines.append(f"    - u_end SDFHx1_ASAP7_75t_L + PLACED ( 40000 40270 ) N ;".replace("SDFHx1", "BUFx2"))
    lines.append("END COMPONENTS")

    # pins 69 nm long from the die's edge, with the placement point half a unit off their centre
    pins = [(f"s_axis_tdata[{i}]", "M6", 34, 48000 + 128 * i) for i in range(4)]
    pins += [(f"m_axis_tdata[{i}]", "M6", TOP_X - 35, 48000 + 128 * i) for i in range(4)]
    pins += [("scan_in[0]", "M6", 34, 52000), ("scan_out[0]", "M6", TOP_X - 35, 52000)]
    lines.append(f"PINS {len(pins) + 1} ;")
    lines += ["    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER",
              f"      + PORT + LAYER M9 ( -800 -45000 ) ( 800 45000 ) + FIXED ( 30000 50000 ) N ;"]
    for name, layer, x, y in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL")
        lines.append(f"      + PORT + LAYER {layer} ( -34 -16 ) ( 35 16 ) + PLACED ( {x} {y} ) N ;")
    lines.append("END PINS")

    # supply: M9 straps across the core, M7 straps that stop at the strips
    lines += ["SPECIALNETS 2 ;", "    - VDD ( * VDD ) + USE POWER",
              f"      + ROUTED M9 1600 + SHAPE STRIPE ( 30000 {STRIP} ) ( 30000 {TOP_Y - STRIP} )",
              f"      NEW M7 544 + SHAPE STRIPE ( 20000 {STRIP} ) ( 20000 {TOP_Y - STRIP} )"]
    if fault == "strap_in_strip":
        lines.append(f"      NEW M6 288 + SHAPE STRIPE ( 24000 2000 ) ( 50000 2000 )")
    lines += ["    ;", "    - VSS ( * VSS ) + USE GROUND",
              f"      + ROUTED M9 1600 + SHAPE STRIPE ( {36000 if fault == 'loose_feed' else 40000} {STRIP} ) "
              f"( {36000 if fault == 'loose_feed' else 40000} {TOP_Y - STRIP} )", "    ;", "END SPECIALNETS"]

    nets = [("scan_in[0]", [("PIN", "scan_in[0]"), ("u_flop_0", "SI")])]
    for index in range(5):
        nets.append((f"q{index}", [(f"u_flop_{index}", "QN"), (f"u_flop_{index + 1}", "SI")]))
    if fault == "through_tile":
        nets[2] = ("q1", [("u_flop_1", "QN"), ("u_tile_0", "scan_in[0]")])
        nets.append(("tile_out", [("u_tile_0", "scan_out[0]"), ("u_flop_2", "SI")]))
    nets += [("q5", [("u_flop_5", "QN"), ("u_end", "A")]), ("scan_out[0]", [("u_end", "Y"), ("PIN", "scan_out[0]")])]
    lines.append(f"NETS {len(nets)} ;")
    for name, members in nets:
        lines.append(f"    - {name} " + " ".join(f"( {c} {p} )" for c, p in members) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


# the tile's scan report: one chain of three flops that ends on an inverter, so it passes data true
TILE_CHAINS = """chain 0 scan_in[0] scan_out[0] flops 3 crossings 0
  u_a clk
  u_b clk
  u_c clk
  end INVx2_ASAP7_75t_L
"""


def run_top(fault=None, text=None, settings="", tile_chains=TILE_CHAINS):
    return run_check(small_top(fault) if text is None else text, "mitosis_hdr",
                     {"mitosis_hdr.tcl": TOP_SETTINGS + settings, "mitosis_hdr_pins.tcl": pin_table(small_top()),
                      "sad_tile.lef": TILE_LEF, "top.toml": SOURCES, "tile_chains.txt": tile_chains},
                     ["--flow-dir", "{folder}", "--lef", "{folder}/sad_tile.lef", "--signoff", "{folder}/top.toml",
                      "--block-chains", "{folder}/tile_chains.txt"])


class CheckFloorplan(unittest.TestCase):
    def test_clean_tile_passes(self):
        result = run_tile(small_tile())
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("pass  scan chains: 4 chains hold all 240 flops", result.stdout)
        self.assertIn("pins.tcl: 0 of 704 signal pins differ, each on its row's layer and box", result.stdout)

    def assert_fails(self, fault, message, text=None, table=None):
        result = run_tile(small_tile(fault) if text is None else text, table)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn(message, result.stdout)
        return result.stdout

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

    def test_moved_pin(self):
        output = self.assert_fails(None, "pins.tcl: 1 of 704 signal pins differ, such as stage_en M4 "
                                   "(10.746 13.580 10.770 13.604) against M4 (10.746 13.532 10.770 13.556) in the table",
                                   text=shift_pin(small_tile(), "stage_en", 0, 48))
        self.assertEqual(output.count("FAIL"), 1, output)

    def test_pin_on_another_layer(self):
        self.assert_fails("east_pin_layer", "pins.tcl: 1 of 704 signal pins differ, such as stage_en M5")

    def test_resized_pin(self):
        text = small_tile().replace("( -12 -12 ) ( 12 12 ) + PLACED ( 10758 13544 )",
                                    "( -12 -24 ) ( 12 24 ) + PLACED ( 10758 13544 )")
        self.assert_fails(None, "1 of 704 signal pins differ, such as stage_en M4 (10.746 13.520 10.770 13.568)",
                          text=text)

    def test_pin_without_row(self):
        table = "".join(line for line in pin_table(small_tile()).splitlines(True) if "{scan_en}" not in line)
        self.assert_fails(None, "1 of 704 signal pins differ, such as scan_en M4 (10.746 14.828 10.770 14.852) "
                          "has no row", text=small_tile(), table=table)

    def test_row_without_pin(self):
        text = re.sub(r"    - win_valid \+ NET.*?;\n", "", small_tile(), flags=re.S)
        self.assert_fails(None, "1 of 704 signal pins differ, such as win_valid has a row but no pin in the layout",
                          text=text)

    def test_unreadable_table(self):
        table = pin_table(small_tile()).replace("pin_box {clk}", "pin_bx {clk}")
        self.assert_fails(None, "pins.tcl: does not source: invalid command name \"pin_bx\"", text=small_tile(),
                          table=table)
        table = pin_table(small_tile()).replace("pin_box {clk} M4 10.746", "pin_box {clk} M4 ten")
        self.assert_fails(None, "pins.tcl: cannot read the row 'clk M4 ten", text=small_tile(), table=table)

    def test_missing_table(self):
        result = run_check(small_tile(), "sad_tile", {"sad_tile.tcl": TILE_SETTINGS}, ["--flow-dir", "{folder}"])
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("sad_tile_pins.tcl: no such file", result.stdout)

    def test_spare_flop_off_chains(self):
        result = run_tile(small_tile("spare_flop"))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("pass  scan chains: 4 chains hold all 240 flops, 1 spare flops apart", result.stdout)

    def test_renamed_spare_flop_is_a_spare(self):
        result = run_tile(small_tile("renamed_spare"))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("pass  scan chains: 4 chains hold all 240 flops, 1 spare flops apart", result.stdout)

    def test_untied_spare_name_is_no_spare(self):
        self.assert_fails("untied_spare", "FAIL  scan chains: 1 flops on no chain")

    def test_clocked_spare_is_no_spare(self):
        self.assert_fails("clocked_spare", "FAIL  scan chains: 1 flops on no chain")

    def test_spare_name_in_chain_is_a_chain_flop(self):
        result = run_tile(small_tile("spare_in_chain"))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("pass  scan chains: 4 chains hold all 241 flops\n", result.stdout)
        self.assertIn("pass  scan flops: 241 SDFH", result.stdout)

    def test_loose_flop(self):
        self.assert_fails("loose_flop", "FAIL  scan chains: 1 flops on no chain")


class CheckTopFloorplan(unittest.TestCase):
    def test_clean_top_passes(self):
        result = run_top()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        for line in ("pass  macro column tiles_west channels: 1 channels of 4.03 to 4.03 um, at most 10",
                     "pass  macro pins on tracks: 4 pins", "pass  feed points VSS on straps",
                     "pass  strip 95.00-100.00: free of M4 and M6 supply"):
            self.assertIn(line, result.stdout)

    def assert_fails(self, fault, message):
        result = run_top(fault)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn(message, result.stdout)

    def test_wide_channel(self):
        self.assert_fails("wide_channel", "FAIL  macro column tiles_west channels: 1 channels out of 0 to 10 um, "
                                          "such as u_tile_1 to u_tile_0 14.00 um")

    def test_turned_tile(self):
        self.assert_fails("turned_tile", "FAIL  macro column tiles_west: 1 not in R0, such as u_tile_1")

    def test_strap_in_strip(self):
        self.assert_fails("strap_in_strip", "FAIL  strip 0.00-5.00: 1 shapes, such as supply M6 at y 2.000")

    def test_off_track(self):
        self.assert_fails("off_track", "FAIL  macro column tiles_west channels: x differs")
        self.assert_fails("off_track", "FAIL  macro pins on tracks: 1 of 4 off their tracks, such as u_tile_1/ref_in_row[0] on M5")

    def test_chain_through_tile(self):
        result = run_top("through_tile", settings="set scan_chain_max 9\n")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("pass  scan chains: 1 chains hold all 6 flops", result.stdout)
        self.assertIn("pass  scan balance: 9 to 9 flops a chain, at most 9 wanted", result.stdout)
        self.assertIn("pass  scan polarity: every chain passes data true", result.stdout)

    def test_chain_too_long(self):
        result = run_top("through_tile", settings="set scan_chain_max 8\n")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL  scan balance: 9 to 9 flops a chain, at most 8 wanted", result.stdout)

    def test_chain_into_unknown_tile_chain(self):
        result = run_top("through_tile", tile_chains=TILE_CHAINS.replace("scan_in[0]", "scan_in[1]"))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL  scan chains: scan_in[0] runs into u_tile_0/scan_in[0], a chain that the block's scan "
                      "report lacks", result.stdout)

    def test_loose_feed(self):
        self.assert_fails("loose_feed", "FAIL  feed points VSS on straps: 1 of 1 on no M9 strap of VSS")

    def test_odd_pins_in_table(self):
        table = pin_table(small_top())
        self.assertIn("pin_box {s_axis_tdata[0]} M6 0.000 47.984 0.069 48.016\n", table)
        self.assertIn("pin_box {m_axis_tdata[3]} M6 59.931 48.368 60.000 48.400\n", table)
        self.assertNotIn("VDD", table)
        self.assertIn("from clean.def of mitosis_hdr, release 1.1\n# (run small, commit 0000000)", table)
        result = run_top()
        self.assertIn("pins.tcl: 0 of 10 signal pins differ", result.stdout)

    def test_moved_top_pin(self):
        result = run_top(text=shift_pin(small_top(), "m_axis_tdata[2]", 0, -128))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("pins.tcl: 1 of 10 signal pins differ, such as m_axis_tdata[2] M6 (59.931 48.112 60.000 48.144) "
                      "against M6 (59.931 48.240 60.000 48.272) in the table", result.stdout)


class PinPositions(unittest.TestCase):
    def run_generator(self, text):
        with tempfile.TemporaryDirectory() as folder:
            with open(os.path.join(folder, "bad.def"), "w") as handle:
                handle.write(text)
            return subprocess.run([sys.executable, PIN_POSITIONS, os.path.join(folder, "bad.def"), "--release", "1.1",
                                   "--run", "small", "--commit", "0000000", "-o", os.path.join(folder, "pins.tcl")],
                                  capture_output=True, text=True)

    def test_two_shapes(self):
        text = small_top().replace("+ LAYER M6 ( -34 -16 ) ( 35 16 ) + PLACED ( 34 52000 )",
                                   "+ LAYER M6 ( -34 -16 ) ( 35 16 ) + LAYER M5 ( -16 -16 ) ( 16 16 ) + PLACED ( 34 52000 )")
        result = self.run_generator(text)
        self.assertEqual(result.returncode, 1)
        self.assertIn("pin scan_in[0] has 2 rectangles and 1 placements", result.stderr)

    def test_no_pins(self):
        result = self.run_generator(re.sub(r"PINS \d+ ;.*END PINS\n", "", small_top(), flags=re.S))
        self.assertEqual(result.returncode, 1)
        self.assertIn("has no DESIGN, UNITS or PINS section", result.stderr)


if __name__ == "__main__":
    unittest.main()
