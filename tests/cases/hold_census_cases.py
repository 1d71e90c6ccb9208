# writes the census test cases
import sys
comps = [
 ("f1","DFFHQNx1_ASAP7_75t_L"),("f2","SDFHx1_ASAP7_75t_L"),("f3","DFFHQNx1_ASAP7_75t_L"),
 ("f4","DFFHQNx1_ASAP7_75t_L"),("f5","DFFHQNx1_ASAP7_75t_L"),("icg","ICGx1_ASAP7_75t_L"),
 ("ram","fakeram7_64x28"),
] + [("hold%d"%i,"BUFx2_ASAP7_75t_L") for i in range(1,8)] + [("tree1","BUFx2_ASAP7_75t_L")]
nets = {
 "clk": ["PIN clk","tree1 A"], "clk_leaf":["tree1 Y","f1 CLK","f2 CLK","f4 CLK","f5 CLK","icg CLK","ram clk"],
 "gclk":["icg GCLK","f3 CLK"],
 "in0":["PIN in0","hold1 A"], "h1":["hold1 Y","f1 D"],
 "q1":["f1 QN","hold2 A","hold3 A"], "h2":["hold2 Y","f2 SI"], "h3":["hold3 Y","f3 D"],
 "q2":["f2 QN","hold4 A"], "h4":["hold4 Y","f4 D"],
 "q4":["f4 QN","hold5 A"], "h5":["hold5 Y","ram wd_in[0]"],
 "q3":["f3 QN","hold6 A"], "out0":["hold6 Y","PIN out0"],
 "rd0":["ram rd_out[0]","hold7 A"], "h7":["hold7 Y","f5 D"],
}
bad = len(sys.argv) > 1
if bad:
    comps.append(("hold8","BUFx2_ASAP7_75t_L"))
    nets["q2"].append("hold8 A")
pins = [("clk","INPUT"),("in0","INPUT"),("out0","OUTPUT")]
title = "hold_census_dangling.def  A hold cell (hold8) that drives nothing" if bad else \
        "hold_census_classes.def  One hold cell of each class"
out = ["# " + "-"*76, "# " + title, "# Written by tests/cases/hold_census_cases.py", "# " + "-"*76,
       "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN census ;", "UNITS DISTANCE MICRONS 1000 ;",
       "DIEAREA ( 0 0 ) ( 100000 100000 ) ;", "COMPONENTS %d ;" % len(comps)]
for name, master in comps:
    out.append("- %s %s ;" % (name, master))
out += ["END COMPONENTS", "PINS %d ;" % len(pins)]
for name, direction in pins:
    out.append("- %s + NET %s + DIRECTION %s + USE SIGNAL ;" % (name, name, direction))
out += ["END PINS", "NETS %d ;" % len(nets)]
for name, conns in nets.items():
    parts = []
    for c in conns:
        a, b = c.split(" ", 1)
        parts.append("( %s %s )" % (a, b))
    out.append("- %s %s ;" % (name, " ".join(parts)))
out += ["END NETS", "END DESIGN", ""]
sys.stdout.write("\n".join(out))
