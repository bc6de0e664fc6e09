# Scan shift, qualification stepping
source constraints/shift.sdc
source eco/constraints/qualification.sdc
