"""A made-up top of a few cells, one SRAM and one tile, written as LEF, DEF and activity files."""
import os

LEF = """VERSION 5.8 ;
MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_L
MACRO AND2x2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END AND2x2_ASAP7_75t_R
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.27 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_R
MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INVx1_ASAP7_75t_R
MACRO FILLER_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.27 ;
END FILLER_ASAP7_75t_R
MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 10 BY 20 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN w_in
    DIRECTION INPUT ;
  END w_in
  PIN rd_out
    DIRECTION OUTPUT ;
  END rd_out
END fakeram_256x64
MACRO sad_tile
  CLASS BLOCK ;
  SIZE 20 BY 30 ;
  PIN win_row
    DIRECTION INPUT ;
  END win_row
  PIN ref_in
    DIRECTION INPUT ;
  END ref_in
  PIN result_valid
    DIRECTION OUTPUT ;
  END result_valid
END sad_tile
END LIBRARY
"""

FIFO_0 = r"u_output_fifo.beat\[0\]$_DFF_P_"
FIFO_1 = r"u_output_fifo.beat\[1\]$_DFF_P_"
STAGE = r"u_output_stage.m_axis_tdata\[0\]$_DFF_P_"
SRAM = r"u_input_side.u_linebuf_ref.bank\[0\].u_sram.u_macro"

# name, master, x and y of the lower left corner (um)
COMPONENTS = [
    (FIFO_0, "SDFHx1_ASAP7_75t_L", 10.0, 10.0),
    (FIFO_1, "SDFHx1_ASAP7_75t_L", 12.0, 10.0),
    (STAGE, "SDFHx1_ASAP7_75t_L", 60.0, 60.0),
    ("_001_", "AND2x2_ASAP7_75t_R", 14.0, 12.0),
    ("rebuffer1", "BUFx2_ASAP7_75t_R", 40.0, 40.0),
    ("clkbuf_0_clk", "BUFx2_ASAP7_75t_R", 30.0, 30.0),
    ("spare_output_stage_inv_0", "INVx1_ASAP7_75t_R", 50.0, 50.0),
    ("FILLER_0_1", "FILLER_ASAP7_75t_R", 50.0, 52.0),
    (SRAM, "fakeram_256x64", 70.0, 5.0),
    ("u_tile_4", "sad_tile", 75.0, 60.0),
]

# name, direction, x, y
PINS = [("clk", "INPUT", 0.0, 50.0), ("s_data", "INPUT", 0.0, 12.0), ("m_data", "OUTPUT", 100.0, 61.0)]

# name, use, connections
NETS = [
    ("clk", "CLOCK", [("PIN", "clk"), ("clkbuf_0_clk", "A")]),
    ("clk_leaf", "CLOCK", [("clkbuf_0_clk", "Y"), (FIFO_0, "CLK"), (FIFO_1, "CLK"), (STAGE, "CLK"), (SRAM, "clk")]),
    ("s_data", "SIGNAL", [("PIN", "s_data"), (FIFO_0, "D")]),
    ("fifo_0", "SIGNAL", [(FIFO_0, "QN"), ("_001_", "A"), (FIFO_1, "SI")]),
    ("fifo_1", "SIGNAL", [(FIFO_1, "QN"), ("_001_", "B"), (SRAM, "w_in")]),
    ("beat", "SIGNAL", [("_001_", "Y"), ("rebuffer1", "A")]),
    ("beat_far", "SIGNAL", [("rebuffer1", "Y"), (STAGE, "D"), ("u_tile_4", "win_row")]),
    ("m_data", "SIGNAL", [(STAGE, "QN"), ("PIN", "m_data")]),
    ("word", "SIGNAL", [(SRAM, "rd_out"), (FIFO_1, "D")]),
    ("valid", "SIGNAL", [("u_tile_4", "result_valid"), (STAGE, "SI")]),
]

# toggles a second by pin; the clock's 2.1978e9 makes 1.0989e9 cycles a second
ACTIVITY = {
    "clk": 2.1978e9,
    r"u_output_fifo.beat\[0\]\$_DFF_P_.QN": 1.0989e8,
    r"u_output_fifo.beat\[1\]\$_DFF_P_.QN": 2.1978e8,
    "_001_.Y": 5.4945e7,
    r"u_output_stage.m_axis_tdata\[0\]\$_DFF_P_.QN": 5.4945e7,
    "s_data": 3.2967e8,
}


def def_text(components=COMPONENTS, pins=PINS, nets=NETS, die=(100.0, 100.0)):
    lines = ["VERSION 5.8 ;", "DESIGN mitosis_hdr ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( %d %d ) ;" % (die[0] * 1000, die[1] * 1000), "COMPONENTS %d ;" % len(components)]
    for name, master, x, y in components:
        status = "FIXED" if master in ("fakeram_256x64", "sad_tile") else "PLACED"
        lines.append("    - %s %s + %s ( %d %d ) N ;" % (name, master, status, x * 1000, y * 1000))
    lines += ["END COMPONENTS", "PINS %d ;" % len(pins)]
    for name, direction, x, y in pins:
        lines += ["    - %s + NET %s + DIRECTION %s + USE SIGNAL" % (name, name, direction),
                  "      + PORT", "        + LAYER M6 ( -34 -16 ) ( 35 16 )",
                  "        + FIXED ( %d %d ) N ;" % (x * 1000, y * 1000)]
    lines += ["END PINS", "NETS %d ;" % len(nets)]
    for name, use, terms in nets:
        lines.append("    - %s %s + USE %s" % (name, " ".join("( %s %s )" % term for term in terms), use))
        lines.append("      + ROUTED M2 ( 1000 2000 ) ( 3000 * ) ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def activity_text(rates=ACTIVITY):
    return "".join('set "::so::activity(%s)" {%g 0.5}\n' % item for item in rates.items())


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path
