#!/usr/bin/env python3
"""Broken LEF abstract"""

import re
import sys

# Spoil one rule of a good abstract: size, pins, clocks, supply or tracks
rule, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

if rule == "size":
    # Widen the macro by one site
    text, count = re.subn(r"SIZE ([\d.]+) BY", lambda match: f"SIZE {float(match.group(1)) + 0.054:.3f} BY", text)
elif rule == "pins":
    # Move tex_ready half a micron east along the south edge
    head, pin, tail = re.split(r"(  PIN tex_ready\n.*?  END tex_ready\n)", text, flags=re.S)
    def move(match):
        left, bottom, right, top = match.groups()
        return f"RECT  {float(left) + 0.5:.3f} {bottom} {float(right) + 0.5:.3f} {top}"
    pin, count = re.subn(r"RECT +([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", move, pin)
    text = head + pin + tail
elif rule == "clocks":
    # Declare clk_core a plain signal again
    head, pin, tail = re.split(r"(  PIN clk_core\n.*?  END clk_core\n)", text, flags=re.S)
    pin, count = re.subn(r"USE CLOCK ;", "USE SIGNAL ;", pin)
    text = head + pin + tail
elif rule == "supply":
    # Put the VDD straps on M8
    head, pin, tail = re.split(r"(  PIN VDD\n.*?  END VDD\n)", text, flags=re.S)
    pin, count = re.subn(r"LAYER M9 ;", "LAYER M8 ;", pin)
    text = head + pin + tail
elif rule == "tracks":
    # Lay an M7 obstruction across the reserved track at 10.000 um
    text, count = re.subn(r"(\n  OBS\n(?:.*\n)*?    LAYER M7 ;\n)", r"\1     RECT  9.9 20.0 10.1 30.0 ;\n", text)
else:
    sys.exit(f"break_lef: unknown rule {rule}")

if count == 0:
    sys.exit(f"break_lef: nothing to change for {rule} in {source}")
open(target, "w").write(text)
print(f"break_lef: {rule} spoiled in {target}")
