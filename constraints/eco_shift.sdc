# Scan shift mode of the I/O ECO revision, in ps and fF

# The base file's 3000 ps on every port already exceeds the ECO's stream
# budgets of 647 and 588 ps, so shift mode takes it unchanged.
source constraints/shift.sdc
