# Trunk nets after the ECO round
report_trunk_layers eco
