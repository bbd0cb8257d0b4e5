# Memory BIST mode

# MBIST runs at the core clock with the functional clocking. The collars are
# switched by a register in u_mbist, not by a port, so no case analysis sets
# them apart, and this mode times the same paths as func. It is kept as a mode
# of its own because the power analysis runs the MBIST workload.
source flow/sdc/func.sdc
