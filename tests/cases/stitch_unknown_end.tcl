# No register may stand behind a chain end, so a flop fed by another register never qualifies and the scan
# stitch must stop the place stage.
set reset_cone_limit 0
