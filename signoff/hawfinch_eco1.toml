include = ["signoff/hawfinch.limits.toml", "signoff/hawfinch.common.toml"]
name = "hawfinch_eco1"
design = "$build/eco/design.json"

# Release 1.1: the first functional ECO on release 1.0's routed top. The
# design is the patched copy that make writes, and the lanes stay release
# 1.0's views and GDS.
[vars]
build = "build"
lane_views = "$build/lane/views"

[files]
synth = "$build/eco/synth/hawfinch.v"
def = "$build/eco/results/6_final.def"
gds = "$build/eco/results/6_final.gds"

# FROZEN
[frozen]
start = "$build/top/results/asap7/hawfinch/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The stage writes this list as frozen_except.txt in its results, named as
# the check prints them: the 204 cells that the sweep removed, whose outputs
# drove nothing once the cones were in, and the two new scan flops
# gap[5] and gap[6], which join the lane clock's tree. The cones' other new
# cells are no change to the kept views, and the check refuses a name that
# matches none. Each cell's reason is in the stage's cells.txt and in the run
# record.
reason = "cells that the ECO stage swept because they drove nothing after the change, and the two new scan flops of the widened gap counter on the lane clock's tree"
except = [
  "_33361_", "_33364_", "_33366_", "_33367_", "_33368_", "_33369_", "_33372_", "_33373_",
  "_33375_", "_33377_", "_33378_", "_33387_", "_33388_", "_33395_", "_33396_", "_33403_",
  "_33404_", "_33411_", "_33412_", "_33413_", "_33420_", "_33421_", "_33428_", "_33429_",
  "_33436_", "_33437_", "_38399_", "_38403_", "_38406_", "_38407_", "_38408_", "_38410_",
  "_38411_", "_38988_", "_38989_", "_38990_", "_38991_", "_38992_", "_38993_", "_38994_",
  "_38995_", "_38996_", "_41495_", "_54329_", "_54330_", "_54331_", "_54332_", "_54333_",
  "_54334_", "_54335_", "_54336_", "_54337_", "_54338_", "_54339_", "_54340_", "_54341_",
  "_54342_", "_54343_", "_54344_", "_54345_", "_54346_", "_54347_", "_54348_", "_54349_",
  "_54350_", "_54351_", "_54352_", "_54353_", "_54354_", "_54355_", "_54356_", "_54357_",
  "_54358_", "_54359_", "_54360_", "_54361_", "_54362_", "_54363_", "_54365_", "_54366_",
  "_54367_", "_54368_", "_54369_", "_54370_", "_54374_", "_54376_", "_54379_", "_54380_",
  "_54381_", "_54382_", "_54385_", "_54386_", "_54387_", "_54388_", "_54389_", "_54390_",
  "_54393_", "_54394_", "_54396_", "_54398_", "_54400_", "_54402_", "_54404_", "_54405_",
  "_54408_", "_54410_", "_54412_", "_54415_", "_54418_", "_54421_", "_54424_", "_54427_",
  "_54430_", "_54433_", "_54436_", "_54439_", "_54442_", "_54445_", "_54448_", "_54449_",
  "_54450_", "_54452_", "_54453_", "_54455_", "_54456_", "_54457_", "_54458_", "_54459_",
  "_54460_", "_54462_", "_54464_", "_54465_", "_54466_", "_54468_", "_54469_", "_54470_",
  "_57283_", "_57284_", "_57285_", "_57286_", "_57287_", "_57288_", "_57289_", "_57290_",
  "_57291_", "_57292_", "_57293_", "_57294_", "_57295_", "_57296_", "_57297_", "_57298_",
  "_57299_", "_57301_", "_57302_", "_57303_", "_57304_", "_57400_", "_57655_", "_57707_",
  "_57708_", "_57764_", "load_slew12091", "load_slew12092", "load_slew12093", "load_slew14185", "load_slew15019", "load_slew15618",
  "load_slew16147", "load_slew16809", "load_slew16837", "load_slew16977", "load_slew17081", "load_slew17082", "load_slew17083", "load_slew17084",
  "load_slew17085", "load_slew17086", "load_slew17087", "load_slew17233", "load_slew17234", "load_slew17481", "load_slew19101", "rebuffer5437",
  "rebuffer5438", "rebuffer5439", "rebuffer5656", "rebuffer5891", "rebuffer5892", "rebuffer5893", "rebuffer5894", "rebuffer5895",
  "rebuffer5896", "rebuffer5897", "rebuffer6195", "rebuffer6287", "rebuffer6329", "rebuffer6330", "rebuffer6331", "rebuffer7977",
  "rebuffer8022", "rebuffer8134", "remap9896", "remap9934", "u_decoder.gap[5]$_DFFE_PP_", "u_decoder.gap[6]$_DFFE_PP_",
]

# GOALS
# Ceilings from the cones, counted by the stage before placement: 356 cells
# in the cones (354 gates and the two flops) and 204 swept. The allowance is
# 10% of each for repair buffers and antenna diodes, and for cells that
# repair takes out again. No unchanged cell may move, since every one is
# locked and the stage frees none. Cells resized and nets rerouted are
# computed and recorded without a bound.
[[goal]]
figure = "cells_added"
max = 392

[[goal]]
figure = "cells_removed"
max = 224

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
