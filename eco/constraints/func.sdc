# Functional mode, qualification stepping
source constraints/func.sdc
source eco/constraints/qualification.sdc
