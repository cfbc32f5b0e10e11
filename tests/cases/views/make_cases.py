#!/usr/bin/env python3
"""Damaged views for the views check"""

# Writes the text cases beside this file. With --gds PATH it also writes the damaged GDS, which is not committed,
# and needs the klayout module.

import argparse
import os

HERE = os.path.dirname(os.path.abspath(__file__))

# A 20 x 10 um block with three signal pins and a routed wire on M1 to M3
DEF_TEXT = """# Written by tests/cases/views/make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN views_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 3 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 84 )
        + PLACED ( 2000 0 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 84 )
        + PLACED ( 4000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -84 ) ( 12 0 )
        + PLACED ( 10000 10000 ) N ;
END PINS
NETS 1 ;
    - data_in ( PIN data_in ) + USE SIGNAL
      + ROUTED M1 ( 2000 500 ) ( 3000 * )
      NEW M2 ( 2000 500 ) ( * 900 )
      NEW M3 ( 2000 900 ) ( 2500 * ) ;
END NETS
END DESIGN
"""


def lef(size, pins, obstructions):
    lines = ["# Written by tests/cases/views/make_cases.py", "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", "MACRO views_case", "  CLASS BLOCK ;", "  SIZE %s BY %s ;" % size]
    for name, direction, layer, rect in pins:
        lines += ["  PIN %s" % name, "    DIRECTION %s ;" % direction, "    USE SIGNAL ;", "    PORT",
                  "      LAYER %s ;" % layer, "        RECT  %s %s %s %s ;" % rect, "    END", "  END %s" % name]
    lines.append("  OBS")
    for layer, rect in obstructions:
        lines += ["    LAYER %s ;" % layer, "     RECT  %s %s %s %s ;" % rect]
    lines += ["  END", "END views_case", "END LIBRARY", ""]
    return "\n".join(lines)


def residual_lefs():
    # Front-end pins on M7 tracks x = 0.016 + 0.064 t, one every sixth track, as the top has them
    def x(track):
        return 0.016 + 0.064 * track

    def pin(name, track):
        return (name, "OUTPUT" if name.startswith("fe_res") else "INPUT", "M7",
                ("%.3f" % (x(track) - 0.032), "0", "%.3f" % (x(track) + 0.032), "0.128"))

    residual = ["fe_res_data[%d]" % bit for bit in range(128)] + ["fe_res_valid"]
    reference = ["fe_ref_data[%d]" % bit for bit in range(128)] + ["fe_ref_valid"]
    base = [pin(name, 312 + 6 * slot) for slot, name in enumerate(reference)]
    base += [pin(name, 3125 + 6 * slot) for slot, name in enumerate(residual)]

    # ECO revision as it should be, then with chains 1 and 0 swapped and one reference pin a track east
    def eco_pins(order, moved):
        pins = [pin(name, 312 + 6 * slot + (1 if name == moved else 0)) for slot, name in enumerate(reference)]
        names = []
        for chain in order:
            names += ["fe_res_data[%d]" % (32 * chain + bit) for bit in range(32)]
        names.append("fe_res_valid")
        pins += [pin(name, 4375 + 6 * slot) for slot, name in enumerate(names)]
        return pins

    outline = [("M7", ("0", "0", "457.92", "267.84"))]
    size = ("457.92", "267.84")
    return (lef(size, base, outline), lef(size, eco_pins((3, 2, 1, 0), None), outline),
            lef(size, eco_pins((3, 2, 0, 1), "fe_ref_data[5]"), outline))


LIBERTY_HEAD = """/* Written by tests/cases/views/make_cases.py */
library (views_case) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,20");
    index_2("0,20");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20");
    index_2("0.1,2.88,11.52");
  }
  cell (views_case) {
    pin(clk) {
      direction : input;
      clock : true;
    }
"""


def liberty(setup_shift, output_shift, hold_arc):
    # data_in: setup -120 and hold 230 ps; data_out: 470 to 490 ps late, 450 to 470 ps early, at 2.88 and 11.52 fF
    text = LIBERTY_HEAD
    text += """    pin(data_in) {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
 values("%.2f,-118", "-110,-108");
        }
        fall_constraint(constraint) {
 values("-130,-128", "-120,-118");
        }
      }
""" % (-120 + setup_shift)
    if hold_arc:
        text += """      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
 values("230,228", "240,238");
        }
      }
"""
    text += """    }
    pin(data_out) {
      direction : output;
      capacitance : 2.12;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
 values("440,450,470", "450,460,480");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
 values("%.2f,%.2f,%.2f", "470,480,500");
        }
      }
    }
  }
}
""" % (460 + output_shift, 470 + output_shift, 490 + output_shift)
    return text


# Figures as the timer reports them for the undamaged model, with 5 fF on the output (7.12 fF in all)
MEASURED = """# Written by tests/cases/views/make_cases.py
data_in clk setup -120.000
data_in clk hold 230.000
data_out clk output_min 460.000
data_out clk output_max 480.000
measured 4
"""


def write(name, text):
    with open(os.path.join(HERE, name), "w") as stream:
        stream.write(text)
    print("cases: wrote %s" % name)


def write_gds(path):
    import klayout.db as db

    # The case block's stream with its top cell renamed, 0.2 um too wide and data_out's label off its pin
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("views_case_old")
    boundary = layout.layer(235, 5)
    top.shapes(boundary).insert(db.Box(0, 0, 20200, 10000))
    labels = layout.layer(40, 2)
    top.shapes(labels).insert(db.Text("data_in", db.Trans(db.Point(2000, 40))))
    top.shapes(labels).insert(db.Text("data_out", db.Trans(db.Point(4500, 40))))
    top.shapes(labels).insert(db.Text("clk", db.Trans(db.Point(10000, 9960))))
    layout.write(path)
    print("cases: wrote %s" % path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", help="write the damaged GDS here")
    arguments = parser.parse_args()
    if arguments.gds:
        write_gds(arguments.gds)
        return

    write("case.def", DEF_TEXT)

    # data_out one track east, the block 0.2 um wider, M2 blocked over half the outline, M3 not blocked
    pins = [("data_in", "INPUT", "M4", ("1.988", "0", "2.012", "0.084")),
            ("data_out", "OUTPUT", "M4", ("4.052", "0", "4.076", "0.084")),
            ("clk", "INPUT", "M4", ("9.988", "9.916", "10.012", "10"))]
    write("case_bad.lef", lef(("20.2", "10"), pins, [("M1", ("0", "0", "20", "10")), ("M2", ("0", "0", "10", "10"))]))

    base, eco, eco_bad = residual_lefs()
    write("residual_base.lef", base)
    write("residual_eco.lef", eco)
    write("residual_eco_bad.lef", eco_bad)

    # setup arc 3 ps early, clock to output 4 ps late, hold arc gone; and a report that ends early
    write("case_bad.lib", liberty(-3.0, 4.0, False))
    write("case_good.lib", liberty(0.0, 0.0, True))
    write("case_measured.txt", MEASURED)
    write("case_measured_short.txt", MEASURED.replace("measured 4", "measured 5"))


if __name__ == "__main__":
    main()
