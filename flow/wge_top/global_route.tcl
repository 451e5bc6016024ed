# Hook ahead of the top's global route stage (PRE_GLOBAL_ROUTE_TCL): the stage's
# timing repair mends setup alone. Hold is repaired in the clock stage, on
# placement estimates, and again in the ECO stage, at FF on the routed and
# extracted wires. The repair in between, on global-route parasitics with the
# 10 ps margin, took 53 to 66 minutes of the release build, ended at -13.6 ps,
# and put 2,292 hold buffers that the ECO then judged again; left out in a
# probe from the same clock-stage database, the ECO put 545 fewer hold
# buffers in all (record top_grt_hold). A margin of -1000 ps leaves no hold
# endpoint under it, so repair_timing inserts no hold buffer here. The hook
# runs inside the stage's own process, so the other stages keep the margin
# of the design's configuration.
set ::env(HOLD_SLACK_MARGIN) -1000
