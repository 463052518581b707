include = ["signoff/aou.limits.toml", "signoff/aou.sources.toml", "signoff/aou.common.toml"]
name = "aou-eco1"
design = "build/eco1/aou.json"

# the mutant check proves some mutants equivalent before it counts them. On the patched top it leaves
# u_control.bias_done_seen_low stuck at 1 unproved, which it proved in 11 s on release 1.2, so the tools
# get twice their time-outs; that mutant still counted as a survivor in CI and in the release run
patience = 2

[files]
synth = "build/eco1/src/build/synth/aou/aou.v"
def = "build/aou_eco1/final.def"
gds = "build/aou_eco1/final.gds"

# the released top's layout, of which the ECO keeps ports, pins, pin order, outline and every placed cell
[frozen]
start = "build/aou/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the gates of the old fan-in cones of the changed u_ahb_regs registers drive nothing once the patched cones replace them, so the ECO stage removes them; build/aou_eco1/eco_removed.txt lists them as this list does"
except = [
  "_43382_", "_43384_", "_43385_", "_43386_", "_43387_", "_43388_", "_43389_", "_43390_",
  "_43391_", "_43392_", "_43394_", "_43395_", "_43396_", "_43397_", "_43398_", "_43399_",
  "_43400_", "_43401_", "_43402_", "_43403_", "_43404_", "_43405_", "_43406_", "_43407_",
  "_43408_", "_43409_", "_43410_", "_43411_", "_43412_", "_43413_", "_43414_", "_43415_",
  "_43416_", "_43417_", "_43418_", "_43419_", "_43420_", "_43421_", "_43422_", "_43423_",
  "_43424_", "_43425_", "_43426_", "_43427_", "_43428_", "_43429_", "_43430_", "_43431_",
  "_43432_", "_43433_", "_43434_", "_43435_", "_43436_", "_43437_", "_43438_", "_43439_",
  "_43440_", "_43441_", "_43442_", "_43443_", "_43444_", "_43445_", "_43446_", "_43447_",
  "_43448_", "_43449_", "_43450_", "_43451_", "_43452_", "_43453_", "_43454_", "_43455_",
  "_43456_", "_43457_", "_43458_", "_43459_", "_43460_", "_50023_", "_50024_", "_50025_",
  "_50026_", "_50027_", "_50028_", "_50029_", "_50030_", "_50031_", "_50032_", "_50033_",
  "_50034_", "_50035_", "_50036_", "_50037_", "_50038_", "_51026_", "_52106_", "_52107_",
  "_52108_", "_52109_", "_52110_", "_52111_"
]

# the ECO's own goals: no start cell moved, and cells and nets within twice the change's own estimate
# (the ECO record derives each bound)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 312

[[goal]]
figure = "cells_removed"
max = 278

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 570
