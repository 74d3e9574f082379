# placement
# A later ECO needs a scan enable within reach of a spare flop, so each leaf of the scan enable's
# tree keeps room for one load under the fanout limit of 32.
set scan_enable_fanout 31
