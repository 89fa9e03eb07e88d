#!/usr/bin/env python3
# Small layouts that the own checks must reject

import argparse

SITE_NM = 54
ROW_SITES = 40
INVERTER_SITES = 3

parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["crowded", "slvt"])
parser.add_argument("output")
arguments = parser.parse_args()

# crowded: twelve inverters fill 90% of one row; slvt: four of six inverters are SLVT
if arguments.kind == "crowded":
    masters = ["INVx1_ASAP7_75t_R"] * 12
else:
    masters = ["INVx1_ASAP7_75t_SL"] * 4 + ["INVx1_ASAP7_75t_R"] * 2

# one row at the core origin, one site of margin around it
origin = 1080
row_width = ROW_SITES * SITE_NM
lines = [
    "VERSION 5.8 ;",
    'DIVIDERCHAR "/" ;',
    'BUSBITCHARS "[]" ;',
    f"DESIGN {arguments.kind} ;",
    "UNITS DISTANCE MICRONS 1000 ;",
    f"DIEAREA ( 0 0 ) ( {2 * origin + row_width} {2 * origin + 270} ) ;",
    f"ROW ROW_0 asap7sc7p5t {origin} {origin} N DO {ROW_SITES} BY 1 STEP {SITE_NM} 0 ;",
    f"COMPONENTS {len(masters)} ;",
]
for index, master in enumerate(masters):
    x = origin + index * INVERTER_SITES * SITE_NM
    lines.append(f"    - cell_{index} {master} + PLACED ( {x} {origin} ) N ;")
lines += ["END COMPONENTS", "END DESIGN"]

with open(arguments.output, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"bad_layout: {arguments.kind}, {len(masters)} cells in {arguments.output}")
