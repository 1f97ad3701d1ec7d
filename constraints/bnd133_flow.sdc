source constraints/bnd133_grade.sdc
source constraints/bnd_flow.sdc
