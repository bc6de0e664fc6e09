# Timing for the ECO's repair: the layout flow's constraints with the qualification stepping
source constraints/flow.sdc
source eco/constraints/qualification.sdc
