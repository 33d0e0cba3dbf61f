# Top-level global routing end hook

# Bridge long wires into the lanes' pins with a margin on the antenna ratio
# A diode beside a lane input does not raise the limit of the lane's gate, so a long
# Metal3 run there can only be cut by a jumper, which the repair places only with a margin.
repair_antennas -ratio_margin $::env(LANE_ANTENNA_MARGIN)
check_antennas
