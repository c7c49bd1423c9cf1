# Trunk nets after the detailed router and its antenna repair
report_trunk_layers route
